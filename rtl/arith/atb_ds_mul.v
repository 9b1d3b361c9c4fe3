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

localparam LATENCY = 3;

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

// stage 1 register, ahead of the carry-propagate add
reg [31:0] sum_q;
reg [31:0] carry_q;
reg [9:0]  exponent_q;
reg        sign_q;
reg        nan_q;
reg        inf_q;
reg        zero_q;
reg [TAG_W-1:0] tag_q;
reg        valid_q;

always @(posedge clk) begin
  sum_q <= sum;
  carry_q <= carry;
  exponent_q <= exponent;
  sign_q <= sign;
  nan_q <= nan;
  inf_q <= inf;
  zero_q <= zero;
  tag_q <= in_tag;
end

// stage 2 register
reg [31:0] product_q;
reg [9:0]  exponent_qq;
reg        sign_qq;
reg        nan_qq;
reg        inf_qq;
reg        zero_qq;
reg [TAG_W-1:0] tag_qq;
reg [TAG_W-1:0] tag_qqq;
reg        valid_qq;
reg        valid_qqq;

always @(posedge clk) begin
  product_q <= sum_q + carry_q;
  exponent_qq <= exponent_q;
  sign_qq <= sign_q;
  nan_qq <= nan_q;
  inf_qq <= inf_q;
  zero_qq <= zero_q;
  tag_qq <= tag_q;
  tag_qqq <= tag_qq;
end

// rounding
wire [15:0] ds;

atb_bf16_round #(
  .WIDTH(32)
) u_round (
  .product(product_q),
  .exponent(exponent_qq),
  .sign(sign_qq),
  .nan(nan_qq),
  .inf(inf_qq),
  .zero(zero_qq),
  .result(ds)
);

always @(posedge clk) begin
  out_ds <= ds;
end

always @(posedge clk) begin
  if (!rst_n) begin
    valid_q <= 1'b0;
    valid_qq <= 1'b0;
    valid_qqq <= 1'b0;
  end else begin
    valid_q <= in_valid;
    valid_qq <= valid_q;
    valid_qqq <= valid_qq;
  end
end

assign out_valid = valid_qqq;
assign out_tag = tag_qqq;

endmodule
