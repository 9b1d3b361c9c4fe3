module atb_dot_array #(
  parameter LANES = 16,
  parameter TAG_W = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    in_valid,
  input  wire [TAG_W-1:0]        in_tag,
  input  wire [16*LANES-1:0]     in_a,
  input  wire [16*LANES-1:0]     in_b,
  output wire                    mid_valid,
  output wire [TAG_W-1:0]        mid_tag,
  output wire [32*(LANES/4)-1:0] mid_sum,
  output wire                    top_valid,
  output wire [TAG_W-1:0]        top_tag,
  output wire [31:0]             top_sum,
  output wire                    mid_next_valid,
  output wire [TAG_W-1:0]        mid_next_tag,
  output wire                    top_next_valid,
  output wire [TAG_W-1:0]        top_next_tag
);

localparam LEVELS = (LANES == 16) ? 4 : 3;
localparam MID_LATENCY = 9;
localparam TOP_LATENCY = 3 + 3 * LEVELS;

// operands registered ahead of the multipliers, because the lane select in
// front of the array leaves too little of the cycle for a whole multiply
reg [16*LANES-1:0] a_q;
reg [16*LANES-1:0] b_q;
reg                operand_valid_q;

always @(posedge clk) begin
  a_q <= in_a;
  b_q <= in_b;
end

// products
// a product of two bf16 values has at most 16 significant bits, so the low
// eight fraction bits are not stored
reg [24*LANES-1:0] product_q;
reg                product_valid_q;

genvar l;
generate
  for (l = 0; l < LANES; l = l + 1) begin : lane
    wire [31:0] product;

    atb_bf16_mul u_mul (
      .a(a_q[16*l+15:16*l]),
      .b(b_q[16*l+15:16*l]),
      .product(product)
    );

    always @(posedge clk) begin
      product_q[24*l+23:24*l] <= product[31:8];
    end
  end
endgenerate

always @(posedge clk) begin
  if (!rst_n) begin
    operand_valid_q <= 1'b0;
    product_valid_q <= 1'b0;
  end else begin
    operand_valid_q <= in_valid;
    product_valid_q <= operand_valid_q;
  end
end

// adder tree
// level k holds LANES >> k sums, lane 0 first. The valid bit travels with
// the first adder of each level, and the other valid outputs are left open.
wire [32*LANES-1:0] level_0;
wire [16*LANES-1:0] level_1;
wire [8*LANES-1:0]  level_2;
wire [4*LANES-1:0]  level_3;
wire [3:0]          level_valid;
wire [31:0]         top_result;
wire                top_result_valid;

assign level_valid[0] = product_valid_q;

generate
  for (l = 0; l < LANES; l = l + 1) begin : unpack
    assign level_0[32*l+31:32*l] = {product_q[24*l+23:24*l], 8'd0};
  end

  for (l = 0; l < LANES / 2; l = l + 1) begin : add_1
    wire valid;

    atb_fp32_add3 u_add (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(level_valid[0]),
      .a(level_0[64*l+31:64*l]),
      .b(level_0[64*l+63:64*l+32]),
      .out_valid(valid),
      .sum(level_1[32*l+31:32*l])
    );

    if (l == 0) begin : first
      assign level_valid[1] = valid;
    end
  end

  for (l = 0; l < LANES / 4; l = l + 1) begin : add_2
    wire valid;

    atb_fp32_add3 u_add (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(level_valid[1]),
      .a(level_1[64*l+31:64*l]),
      .b(level_1[64*l+63:64*l+32]),
      .out_valid(valid),
      .sum(level_2[32*l+31:32*l])
    );

    if (l == 0) begin : first
      assign level_valid[2] = valid;
    end
  end

  for (l = 0; l < LANES / 8; l = l + 1) begin : add_3
    wire valid;

    atb_fp32_add3 u_add (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(level_valid[2]),
      .a(level_2[64*l+31:64*l]),
      .b(level_2[64*l+63:64*l+32]),
      .out_valid(valid),
      .sum(level_3[32*l+31:32*l])
    );

    if (l == 0) begin : first
      assign level_valid[3] = valid;
    end
  end

  if (LEVELS == 4) begin : add_4
    atb_fp32_add3 u_add (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(level_valid[3]),
      .a(level_3[31:0]),
      .b(level_3[63:32]),
      .out_valid(top_result_valid),
      .sum(top_result)
    );
  end else begin : top_3
    assign top_result = level_3[31:0];
    assign top_result_valid = level_valid[3];
  end
endgenerate

// sums registered once more before they leave the array, because the
// accumulator's adders sit a column away
reg [32*(LANES/4)-1:0] mid_sum_q;
reg [31:0]             top_sum_q;
reg                    mid_valid_q;
reg                    top_valid_q;

always @(posedge clk) begin
  mid_sum_q <= level_2;
  top_sum_q <= top_result;
end

always @(posedge clk) begin
  if (!rst_n) begin
    mid_valid_q <= 1'b0;
    top_valid_q <= 1'b0;
  end else begin
    mid_valid_q <= level_valid[2];
    top_valid_q <= top_result_valid;
  end
end

assign mid_sum = mid_sum_q;
assign mid_valid = mid_valid_q;
assign top_sum = top_sum_q;
assign top_valid = top_valid_q;

// tags
reg [TAG_W*TOP_LATENCY-1:0] tag_q;

always @(posedge clk) begin
  tag_q <= {tag_q[TAG_W*(TOP_LATENCY-1)-1:0], in_tag};
end

assign mid_tag = tag_q[TAG_W*MID_LATENCY-1:TAG_W*(MID_LATENCY-1)];
assign top_tag = tag_q[TAG_W*TOP_LATENCY-1:TAG_W*(TOP_LATENCY-1)];
assign mid_next_tag = tag_q[TAG_W*(MID_LATENCY-1)-1:TAG_W*(MID_LATENCY-2)];
assign top_next_tag = tag_q[TAG_W*(TOP_LATENCY-1)-1:TAG_W*(TOP_LATENCY-2)];
assign mid_next_valid = level_valid[2];
assign top_next_valid = top_result_valid;

endmodule
