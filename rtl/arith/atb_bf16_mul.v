module atb_bf16_mul (
  input  wire [15:0] a,
  input  wire [15:0] b,
  output wire [31:0] product
);

// operand classes
wire [7:0] exp_a = a[14:7];
wire [7:0] exp_b = b[14:7];

wire zero_a = (exp_a == 8'd0);
wire zero_b = (exp_b == 8'd0);
wire max_a = (exp_a == 8'hff);
wire max_b = (exp_b == 8'hff);
wire nan_a = max_a & (a[6:0] != 7'd0);
wire nan_b = max_b & (b[6:0] != 7'd0);

wire sign = a[15] ^ b[15];
wire nan = nan_a | nan_b | (max_a & zero_b) | (zero_a & max_b);
wire inf = max_a | max_b;
wire zero = zero_a | zero_b;

// significands
wire [15:0] mantissa;

atb_booth8 u_booth (
  .a({1'b1, a[6:0]}),
  .b({1'b1, b[6:0]}),
  .product(mantissa)
);

// exponent
// the sum of biased exponents is 382 or more on overflow and 127 or less
// below the normal range, counting one more for a product in [2, 4)
// both cases are decided ahead of the significand's top bit
wire [8:0] exp_sum = {1'b0, exp_a} + {1'b0, exp_b};
wire normalize = mantissa[15];

wire overflow = normalize ? (exp_sum >= 9'd381) : (exp_sum >= 9'd382);
wire underflow = normalize ? (exp_sum <= 9'd126) : (exp_sum <= 9'd127);
wire [7:0] exp_out = normalize ? exp_sum[7:0] + 8'd130 : exp_sum[7:0] + 8'd129;

wire [14:0] fraction = normalize ? mantissa[14:0] : {mantissa[13:0], 1'b0};

// result
assign product = nan ? 32'h7fc00000
               : (inf | overflow) ? {sign, 8'hff, 23'd0}
               : (zero | underflow) ? {sign, 31'd0}
               : {sign, exp_out, fraction, 8'd0};

endmodule
