module atb_ds_mul #(
  parameter TAG_W = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  input  wire             in_mask,
  input  wire [31:0]      in_dp,
  input  wire [15:0]      in_d,
  input  wire [TAG_W-1:0] in_tag,
  output wire             out_valid,
  output wire [TAG_W-1:0] out_tag,
  output reg  [15:0]      out_ds
);

localparam LATENCY = 2;

// operand classes
wire [7:0] exp_p = in_dp[30:23];
wire [7:0] exp_d = in_d[14:7];

wire zero_p = (exp_p == 8'd0);
wire zero_d = (exp_d == 8'd0);
wire max_p = (exp_p == 8'hff);
wire max_d = (exp_d == 8'hff);
wire nan_p = max_p & (in_dp[22:0] != 23'd0);
wire nan_d = max_d & (in_d[6:0] != 7'd0);

// a masked pair gives +0 whatever the operands hold
wire nan = ~in_mask & (nan_p | nan_d | (max_p & zero_d) | (zero_p & max_d));
wire inf = ~in_mask & (max_p | max_d);
wire zero = in_mask | zero_p | zero_d;
wire sign = ~in_mask & (in_dp[31] ^ in_d[15]);

// significands
wire [31:0] sum;
wire [31:0] carry;

atb_booth_csa #(
  .A_WIDTH(24),
  .B_WIDTH(8),
  .WIDTH(32)
) u_booth (
  .a({1'b1, in_dp[22:0]}),
  .b({1'b1, in_d[6:0]}),
  .sum(sum),
  .carry(carry)
);

wire [9:0] exponent = {2'd0, exp_p} + {2'd0, exp_d} - 10'd127;

// stage 1 register
reg [31:0] product_q;
reg [9:0]  exponent_q;
reg        sign_q;
reg        nan_q;
reg        inf_q;
reg        zero_q;
reg [TAG_W-1:0] tag_q;
reg [TAG_W-1:0] tag_qq;
reg        valid_q;
reg        valid_qq;

always @(posedge clk) begin
  product_q <= sum + carry;
  exponent_q <= exponent;
  sign_q <= sign;
  nan_q <= nan;
  inf_q <= inf;
  zero_q <= zero;
  tag_q <= in_tag;
  tag_qq <= tag_q;
end

// rounding
wire [15:0] ds;

atb_bf16_round #(
  .WIDTH(32)
) u_round (
  .product(product_q),
  .exponent(exponent_q),
  .sign(sign_q),
  .nan(nan_q),
  .inf(inf_q),
  .zero(zero_q),
  .result(ds)
);

always @(posedge clk) begin
  out_ds <= ds;
end

always @(posedge clk) begin
  if (!rst_n) begin
    valid_q <= 1'b0;
    valid_qq <= 1'b0;
  end else begin
    valid_q <= in_valid;
    valid_qq <= valid_q;
  end
end

assign out_valid = valid_qq;
assign out_tag = tag_qq;

endmodule
