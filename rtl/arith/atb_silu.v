module atb_silu #(
  parameter TAG_W = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  input  wire             in_mask,
  input  wire [31:0]      in_s,
  input  wire [31:0]      inv_n,
  input  wire [TAG_W-1:0] in_tag,
  output wire             out_valid,
  output wire [TAG_W-1:0] out_tag,
  output reg  [15:0]      out_p,
  output reg  [15:0]      out_d
);

localparam LATENCY = 12;

// a value enters at most every four cycles and every stage works in fixed
// cycles after the input cycle 0 (live[k] is high in cycle k + 1), so two
// values never meet on a shared multiplier. inv_n is read in cycles 5 to 9
// and must not change while a value is in flight.
reg [11:0] live;

always @(posedge clk) begin
  if (!rst_n) begin
    live <= 12'd0;
  end else begin
    live <= {live[10:0], in_valid};
  end
end

assign out_valid = live[11];

// round S to bf16
wire [7:0] exp_in = in_s[30:23];
wire max_in = (exp_in == 8'hff);
wire nan_in = max_in & (in_s[22:0] != 23'd0);
wire zero_in = (exp_in == 8'd0);

wire round_in = in_s[15] & ((in_s[14:0] != 15'd0) | in_s[16]);
wire [8:0] mantissa_in = {2'b01, in_s[22:16]} + {8'd0, round_in};
wire [8:0] exp_round_in = {1'b0, exp_in} + {8'd0, mantissa_in[8]};
wire [7:0] mantissa_s = mantissa_in[8] ? 8'h80 : mantissa_in[7:0];
wire [7:0] exp_s = exp_round_in[7:0];
wire inf_s = ~nan_in & (max_in | (exp_round_in[7:0] == 8'hff));

// range of s
// magnitudes of 8 and above have a biased exponent of 130 or more, and
// exactly -8 still takes the table
wire above_eight = inf_s | (exp_s >= 8'd130);
wire beyond_eight = inf_s | (exp_s > 8'd130) | ((exp_s == 8'd130) & (mantissa_s != 8'h80));
wire high_s = ~nan_in & ~zero_in & ~in_s[31] & above_eight;
wire low_s = ~nan_in & ~zero_in & in_s[31] & beyond_eight;

// fixed point index
// u = floor(s * 4096) + 32768. A right shift by 130 - exponent gives the
// integer part, and the bits shifted out round a negative value down.
wire [7:0] shift_fixed = 8'd130 - exp_s;
wire far_fixed = (shift_fixed > 8'd16);
wire [23:0] shifted_fixed = {mantissa_s, 16'd0} >> shift_fixed[4:0];
wire [15:0] scaled = (far_fixed | zero_in) ? 16'd0 : shifted_fixed[23:8];
wire lost = ~zero_in & (far_fixed | (shifted_fixed[7:0] != 8'd0));
// adding 32768 flips the top bit, and -scaled - lost is ~scaled + ~lost
wire [15:0] fixed = in_s[31] ? ((~scaled + {15'd0, ~lost}) ^ 16'h8000) : (scaled ^ 16'h8000);

// stage 1 register
reg [7:0]  mantissa_q;
reg [7:0]  exp_q;
reg        sign_q;
reg        nan_q;
reg        inf_q;
reg        zero_q;
reg        high_q;
reg        low_q;
reg        mask_q;
reg [15:0] fixed_q;
reg [TAG_W-1:0] tag_q;

always @(posedge clk) begin
  if (in_valid) begin
    mantissa_q <= mantissa_s;
    exp_q <= exp_s;
    sign_q <= in_s[31];
    nan_q <= nan_in;
    inf_q <= inf_s;
    zero_q <= zero_in;
    high_q <= high_s;
    low_q <= low_s;
    mask_q <= in_mask;
    fixed_q <= fixed;
    tag_q <= in_tag;
  end
end

// table lookup
// fixed_q holds for four cycles, so the bases are read from the table when
// they are added and only the slopes are registered
wire [15:0] sig_base;
wire [12:0] sig_slope;
wire [17:0] dsl_base;
wire [14:0] dsl_slope;

atb_silu_table u_table (
  .idx(fixed_q[15:10]),
  .sig_base(sig_base),
  .sig_slope(sig_slope),
  .dsl_base(dsl_base),
  .dsl_slope(dsl_slope)
);

reg [12:0] sig_slope_q;
reg [14:0] dsl_slope_q;

always @(posedge clk) begin
  if (live[0]) begin
    sig_slope_q <= sig_slope;
    dsl_slope_q <= dsl_slope;
  end
end

wire [9:0] frac = fixed_q[9:0];

// small multiplier
// sig slope x frac in cycle 2, dsl slope x frac in cycle 3, s x sig in
// cycle 4. The signed dsl slope enters with its sign bit inverted (slope +
// 2^14), and frac x 2^14 is taken off again when dsl is formed.
reg [16:0] sig_q;
reg [17:0] dsl_q;
reg [26:0] small_q;

// the operand selects have their own flops, away from the wide enables
reg [1:0] small_pass;

(* keep *)
always @(posedge clk) begin
  if (!rst_n)
    small_pass <= 2'd0;
  else
    small_pass <= live[2:1];
end

wire [16:0] small_a = small_pass[1] ? sig_q
                    : small_pass[0] ? {2'd0, ~dsl_slope_q[14], dsl_slope_q[13:0]}
                    : {4'd0, sig_slope_q};
wire [9:0] small_b = small_pass[1] ? {2'd0, mantissa_q} : frac;

wire [26:0] small_sum;
wire [26:0] small_carry;

atb_booth_csa #(
  .A_WIDTH(17),
  .B_WIDTH(10),
  .WIDTH(27)
) u_small (
  .a(small_a),
  .b(small_b),
  .sum(small_sum),
  .carry(small_carry)
);

always @(posedge clk) begin
  if (live[1] | live[2] | live[3]) begin
    small_q <= small_sum + small_carry;
  end
end

// interpolation
// from 8 up both functions are exactly 1.0 (65536)
wire [16:0] sig_fx = {1'b0, sig_base} + {4'd0, small_q[22:10]};
wire [17:0] dsl_fx = dsl_base + {3'd0, small_q[24:10]} - {4'd0, frac, 4'd0};

always @(posedge clk) begin
  if (live[2]) begin
    sig_q <= high_q ? 17'h10000 : sig_fx;
  end
end

always @(posedge clk) begin
  if (live[3]) begin
    dsl_q <= high_q ? 18'h10000 : dsl_fx;
  end
end

// value flags for the output stages
reg [7:0]  exp_s_q;
reg        sign_s_q;
reg        nan_s_q;
reg        inf_s_q;
reg        zero_s_q;
reg        force_q;
reg [TAG_W-1:0] tag_qq;

// a masked value and s below -8 give +0 on both outputs, and masking wins
// over a NaN in s
always @(posedge clk) begin
  if (live[3]) begin
    exp_s_q <= exp_q;
    sign_s_q <= sign_q;
    nan_s_q <= ~mask_q & nan_q;
    inf_s_q <= inf_q;
    zero_s_q <= zero_q;
    force_q <= mask_q | (~nan_q & low_q);
    tag_qq <= tag_q;
  end
end

// inv_n classes
wire [7:0] exp_n = inv_n[30:23];
wire zero_n = (exp_n == 8'd0);
wire max_n = (exp_n == 8'hff);
wire nan_n = max_n & (inv_n[22:0] != 23'd0);
wire inf_n = max_n & ~nan_n;
wire [23:0] mantissa_n = {1'b1, inv_n[22:0]};

// normalizer
// silu = s x sig in cycle 5, |dsl| in cycle 7
wire dsl_negative = dsl_q[17];
wire [17:0] dsl_magnitude = dsl_negative ? (18'd0 - dsl_q) : dsl_q;
wire [23:0] raw = live[6] ? {7'd0, dsl_magnitude[16:0]} : small_q[23:0];

wire [4:0] lead;
wire raw_zero;

atb_lzc32 u_lzc (
  .value({raw, 8'd0}),
  .count(lead),
  .zero(raw_zero)
);

reg [23:0] operand_q;

always @(posedge clk) begin
  if (live[4] | live[6]) begin
    operand_q <= raw << lead;
  end
end

// output descriptors
// silu below the normal range reads as zero in the following product
wire [9:0] exp_silu = {2'd0, exp_s_q} - {5'd0, lead};
wire tiny_silu = exp_silu[9] | (exp_silu == 10'd0);
wire zero_silu = zero_s_q | raw_zero | tiny_silu;

reg [9:0] exp_p_q;
reg       sign_p_q;
reg       nan_p_q;
reg       inf_p_q;
reg       zero_p_q;

always @(posedge clk) begin
  if (live[4]) begin
    exp_p_q <= {2'd0, exp_s_q} + {2'd0, exp_n} - 10'd127 - {5'd0, lead};
    sign_p_q <= ~force_q & (sign_s_q ^ inv_n[31]);
    nan_p_q <= ~force_q & (nan_s_q | nan_n | (zero_silu & ~inf_s_q & inf_n) | (inf_s_q & zero_n));
    inf_p_q <= ~force_q & (inf_s_q | inf_n);
    zero_p_q <= force_q | zero_silu | zero_n;
  end
end

reg [9:0] exp_d_q;
reg       sign_d_q;
reg       nan_d_q;
reg       inf_d_q;
reg       zero_d_q;

always @(posedge clk) begin
  if (live[6]) begin
    exp_d_q <= {2'd0, exp_n} + 10'd7 - {5'd0, lead};
    sign_d_q <= ~force_q & (dsl_negative ^ inv_n[31]);
    nan_d_q <= ~force_q & (nan_s_q | nan_n | (raw_zero & inf_n));
    inf_d_q <= ~force_q & inf_n;
    zero_d_q <= force_q | raw_zero | zero_n;
  end
end

// wide multiplier
// operand x inv_n in two passes, P in cycles 6 and 7, D in cycles 8 and 9.
// The upper 12 bits of inv_n go first, then the carry-save sum moves up by
// 12 bits and the lower 12 bits are added.
wire upper_pass = live[5] | live[7];
wire lower_pass = live[6] | live[8];
wire [11:0] chunk = upper_pass ? mantissa_n[23:12] : mantissa_n[11:0];

wire [47:0] wide_sum;
wire [47:0] wide_carry;

atb_booth_csa #(
  .A_WIDTH(24),
  .B_WIDTH(12),
  .WIDTH(48)
) u_wide (
  .a(operand_q),
  .b(chunk),
  .sum(wide_sum),
  .carry(wide_carry)
);

reg [47:0] acc_sum_q;
reg [47:0] acc_carry_q;

wire [47:0] old_sum = lower_pass ? {acc_sum_q[35:0], 12'd0} : 48'd0;
wire [47:0] old_carry = lower_pass ? {acc_carry_q[35:0], 12'd0} : 48'd0;

wire [47:0] merge_sum = wide_sum ^ wide_carry ^ old_sum;
wire [47:0] merge_carry = {((wide_sum[46:0] & wide_carry[46:0]) | (wide_sum[46:0] & old_sum[46:0]) | (wide_carry[46:0] & old_sum[46:0])), 1'b0};
wire [47:0] next_sum = merge_sum ^ merge_carry ^ old_carry;
wire [47:0] next_carry = {((merge_sum[46:0] & merge_carry[46:0]) | (merge_sum[46:0] & old_carry[46:0]) | (merge_carry[46:0] & old_carry[46:0])), 1'b0};

always @(posedge clk) begin
  if (upper_pass | lower_pass) begin
    acc_sum_q <= next_sum;
    acc_carry_q <= next_carry;
  end
end

// product registered in cycles 8 and 10, rounded in cycles 9 and 11
// exp_p_q and exp_d_q are read a cycle after their last pass, which is
// still before the next value writes them
reg [47:0] product_q;

always @(posedge clk) begin
  if (live[7] | live[9]) begin
    product_q <= acc_sum_q + acc_carry_q;
  end
end

wire [15:0] rounded;

atb_bf16_round #(
  .WIDTH(48)
) u_round (
  .product(product_q),
  .exponent(live[10] ? exp_d_q : exp_p_q),
  .sign(live[10] ? sign_d_q : sign_p_q),
  .nan(live[10] ? nan_d_q : nan_p_q),
  .inf(live[10] ? inf_d_q : inf_p_q),
  .zero(live[10] ? zero_d_q : zero_p_q),
  .result(rounded)
);

reg [TAG_W-1:0] tag_out_q;

always @(posedge clk) begin
  if (live[7]) begin
    tag_out_q <= tag_qq;
  end
end

always @(posedge clk) begin
  if (live[8]) begin
    out_p <= rounded;
  end
end

always @(posedge clk) begin
  if (live[10]) begin
    out_d <= rounded;
  end
end

assign out_tag = tag_out_q;

endmodule
