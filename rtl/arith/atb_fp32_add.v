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

wire sign = inf ? (max_a ? a[31] : b[31])
          : both_zero ? (a[31] & b[31])
          : larger[31];

// alignment
// each operand is aligned as if it were the smaller one, in parallel with the
// magnitude compare, which then picks one. A subnormal operand reads as zero,
// so its significand is cleared.
wire [61:0] operand = {b[30:0], a[30:0]};
wire [15:0] shift = {exp_a - exp_b, exp_b - exp_a};
wire [51:0] aligned_both;
wire [1:0]  sticky_both;

genvar k;
generate
  for (k = 0; k < 2; k = k + 1) begin : g_align
    wire [7:0] diff = shift[8*k +: 8];
    wire normal = (operand[31*k+23 +: 8] != 8'd0);
    wire [23:0] mantissa = {normal, operand[31*k +: 23] & {23{normal}}};
    wire far = (diff[7:5] != 3'd0) | (diff[4:0] >= 5'd26);

    assign aligned_both[26*k +: 26] = far ? 26'd0 : ({mantissa, 2'd0} >> diff[4:0]);

    // bits below the round position are lost when the exponent difference
    // exceeds the trailing zero count by three or more, so the sticky bit
    // comes from a trailing zero count instead of a wider shifter
    wire [4:0] trailing;
    wire no_bits;

    atb_lzc32 u_tzc (
      .value({mantissa[0], mantissa[1], mantissa[2], mantissa[3], mantissa[4], mantissa[5],
              mantissa[6], mantissa[7], mantissa[8], mantissa[9], mantissa[10], mantissa[11],
              mantissa[12], mantissa[13], mantissa[14], mantissa[15], mantissa[16], mantissa[17],
              mantissa[18], mantissa[19], mantissa[20], mantissa[21], mantissa[22], mantissa[23],
              8'd0}),
      .count(trailing),
      .zero(no_bits)
    );

    assign sticky_both[k] = ~no_bits & ({1'b0, diff} >= {4'd0, trailing} + 9'd3);
  end
endgenerate

wire [25:0] aligned = a_larger ? aligned_both[51:26] : aligned_both[25:0];
wire sticky = a_larger ? sticky_both[1] : sticky_both[0];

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
// A sum of 2^25 or more takes a left shift of at most two and is rounded.
// A smaller one comes only from a difference of operands at most one binade
// apart, which is exact, so it is shifted by the leading zero count and
// never rounded. The two run in parallel.
wire near = ~(total_q[27] | total_q[26] | total_q[25]);

// far result: shift by zero, one or two, then round
wire [27:0] normal_far = total_q[27] ? total_q
                       : total_q[26] ? {total_q[26:0], 1'b0}
                       : {total_q[25:0], 2'b0};
wire [23:0] mantissa = normal_far[27:4];
wire guard = normal_far[3];
wire rest = (normal_far[2:0] != 3'd0);
wire round_up = guard & (rest | mantissa[0]);
wire [24:0] rounded = {1'b0, mantissa} + {24'd0, round_up};

// exponent before rounding, exp_q + 1 - shift, and the same plus one
wire [9:0] exp_wide = {2'd0, exp_q};
wire [9:0] exp_far = total_q[27] ? exp_wide + 10'd1 : total_q[26] ? exp_wide : exp_wide - 10'd1;
wire [9:0] exp_far_up = total_q[27] ? exp_wide + 10'd2 : total_q[26] ? exp_wide + 10'd1 : exp_wide;

// the exponent before rounding decides the flush to zero, so a result just
// below the normal range never rounds up into it
wire tiny_far = exp_far[9] | (exp_far == 10'd0);
wire overflow_base = ~exp_far[9] & (exp_far[8] | (exp_far[7:0] == 8'hff));
wire overflow_up = ~exp_far_up[9] & (exp_far_up[8] | (exp_far_up[7:0] == 8'hff));
wire overflow = rounded[24] ? overflow_up : overflow_base;
wire [7:0] exp_round = rounded[24] ? exp_far_up[7:0] : exp_far[7:0];

// near result
wire [4:0] lead;
wire cancel;

atb_lzc32 u_lzc (
  .value({total_q, 4'd0}),
  .count(lead),
  .zero(cancel)
);

wire [27:0] normal_near = total_q << lead;
wire [9:0] exp_near = exp_wide + 10'd1 - {5'd0, lead};
wire tiny_near = exp_near[9] | (exp_near == 10'd0);

wire [31:0] result = nan_q ? 32'h7fc00000
                   : inf_q ? {sign_q, 8'hff, 23'd0}
                   : zero_q ? {sign_q, 31'd0}
                   : near ? (cancel ? 32'd0
                             : tiny_near ? {sign_q, 31'd0}
                             : {sign_q, exp_near[7:0], normal_near[26:4]})
                   : tiny_far ? {sign_q, 31'd0}
                   : overflow ? {sign_q, 8'hff, 23'd0}
                   : {sign_q, exp_round, rounded[22:0]};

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
