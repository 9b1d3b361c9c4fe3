module atb_bf16_round #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] product,
  input  wire [9:0]       exponent,
  input  wire             sign,
  input  wire             nan,
  input  wire             inf,
  input  wire             zero,
  output wire [15:0]      result
);

// the product of two normalized significands has its leading one at
// WIDTH-1 or WIDTH-2, and the biased exponent belongs to WIDTH-2
wire high = product[WIDTH-1];
wire [7:0] kept = high ? product[WIDTH-1:WIDTH-8] : product[WIDTH-2:WIDTH-9];
wire guard = high ? product[WIDTH-9] : product[WIDTH-10];
wire rest = high ? (product[WIDTH-10:0] != {(WIDTH-9){1'b0}}) : (product[WIDTH-11:0] != {(WIDTH-10){1'b0}});

wire [9:0] exp_norm = exponent + {9'd0, high};
wire tiny = exp_norm[9] | (exp_norm == 10'd0);

// rounding
wire round_up = guard & (rest | kept[0]);
wire [8:0] rounded = {1'b0, kept} + {8'd0, round_up};
wire [9:0] exp_round = exp_norm + {9'd0, rounded[8]};
wire overflow = ~exp_round[9] & (exp_round[8] | (exp_round[7:0] == 8'hff));

assign result = nan ? 16'h7fc0
              : inf ? {sign, 8'hff, 7'd0}
              : (zero | tiny) ? {sign, 15'd0}
              : overflow ? {sign, 8'hff, 7'd0}
              : {sign, exp_round[7:0], rounded[6:0]};

endmodule
