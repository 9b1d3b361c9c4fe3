module atb_fp32_add (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output reg         out_valid,
  output reg  [31:0] sum
);

// operand classes
wire [7:0] exp_a = a[30:23];
wire [7:0] exp_b = b[30:23];

wire max_a = (exp_a == 8'hff);
wire max_b = (exp_b == 8'hff);
wire nan_a = max_a & (a[22:0] != 23'd0);
wire nan_b = max_b & (b[22:0] != 23'd0);

wire nan = nan_a | nan_b | (max_a & max_b & (a[31] ^ b[31]));
wire inf = max_a | max_b;
wire both_zero = (exp_a == 8'd0) & (exp_b == 8'd0);

// order by magnitude
wire a_larger = (a[30:0] >= b[30:0]);
wire [31:0] larger = a_larger ? a : b;
wire [31:0] smaller = a_larger ? b : a;

wire [7:0] diff_ab = exp_a - exp_b;
wire [7:0] diff_ba = exp_b - exp_a;
wire [7:0] diff = a_larger ? diff_ab : diff_ba;

wire sign = inf ? (max_a ? a[31] : b[31])
          : both_zero ? (a[31] & b[31])
          : larger[31];

// alignment
// a subnormal operand reads as zero, so its significand is cleared
wire smaller_normal = (smaller[30:23] != 8'd0);
wire [23:0] smaller_mantissa = {smaller_normal, smaller[22:0] & {23{smaller_normal}}};
wire far = (diff[7:5] != 3'd0) | (diff[4:0] >= 5'd26);

wire [25:0] aligned = far ? 26'd0 : ({smaller_mantissa, 2'd0} >> diff[4:0]);

// bits below the round position are lost when the exponent difference
// exceeds the trailing zero count by three or more, so the sticky bit comes
// from a trailing zero count instead of a wider shifter
wire [4:0] trailing;
wire no_bits;

atb_lzc32 u_tzc (
  .value({smaller_mantissa[0], smaller_mantissa[1], smaller_mantissa[2], smaller_mantissa[3],
          smaller_mantissa[4], smaller_mantissa[5], smaller_mantissa[6], smaller_mantissa[7],
          smaller_mantissa[8], smaller_mantissa[9], smaller_mantissa[10], smaller_mantissa[11],
          smaller_mantissa[12], smaller_mantissa[13], smaller_mantissa[14], smaller_mantissa[15],
          smaller_mantissa[16], smaller_mantissa[17], smaller_mantissa[18], smaller_mantissa[19],
          smaller_mantissa[20], smaller_mantissa[21], smaller_mantissa[22], smaller_mantissa[23],
          8'd0}),
  .count(trailing),
  .zero(no_bits)
);

wire sticky = ~no_bits & ({1'b0, diff} >= {4'd0, trailing} + 9'd3);

// add or subtract with guard, round and sticky
// A three-operand add with a carry-in word maps to a ripple of full adders,
// so the sum and the difference are written as two-operand adds.
wire subtract = a[31] ^ b[31];
wire [27:0] large_term = {2'b01, larger[22:0], 3'd0};
wire [27:0] small_term = {1'b0, aligned, sticky};
wire [27:0] total = subtract ? large_term - small_term : large_term + small_term;

// stage 1 register
reg [27:0] total_q;
reg [7:0]  exp_q;
reg        sign_q;
reg        nan_q;
reg        inf_q;
reg        zero_q;
reg        valid_q;

always @(posedge clk) begin
  total_q <= total;
  exp_q <= larger[30:23];
  sign_q <= sign;
  nan_q <= nan;
  inf_q <= inf;
  zero_q <= both_zero;
end

// normalization
wire [4:0] lead;
wire cancel;

atb_lzc32 u_lzc (
  .value({total_q, 4'd0}),
  .count(lead),
  .zero(cancel)
);

wire [27:0] normal = total_q << lead;
wire [23:0] mantissa = normal[27:4];
wire guard = normal[3];
wire rest = (normal[2:0] != 3'd0);

// the exponent before rounding decides the flush to zero, so a result just
// below the normal range never rounds up into it
wire [9:0] exp_norm = {2'd0, exp_q} + 10'd1 - {5'd0, lead};
wire tiny = exp_norm[9] | (exp_norm == 10'd0);

// rounding
wire round_up = guard & (rest | mantissa[0]);
wire [24:0] rounded = {1'b0, mantissa} + {24'd0, round_up};
wire [9:0] exp_round = exp_norm + {9'd0, rounded[24]};
wire overflow = ~exp_round[9] & (exp_round[8] | (exp_round[7:0] == 8'hff));

wire [31:0] result = nan_q ? 32'h7fc00000
                   : inf_q ? {sign_q, 8'hff, 23'd0}
                   : zero_q ? {sign_q, 31'd0}
                   : cancel ? 32'd0
                   : tiny ? {sign_q, 31'd0}
                   : overflow ? {sign_q, 8'hff, 23'd0}
                   : {sign_q, exp_round[7:0], rounded[22:0]};

// stage 2 register
always @(posedge clk) begin
  sum <= result;
end

always @(posedge clk) begin
  if (!rst_n) begin
    valid_q <= 1'b0;
    out_valid <= 1'b0;
  end else begin
    valid_q <= in_valid;
    out_valid <= valid_q;
  end
end

endmodule
