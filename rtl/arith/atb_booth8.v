module atb_booth8 (
  input  wire [7:0]  a,
  input  wire [7:0]  b,
  output wire [15:0] product
);

wire [15:0] sum;
wire [15:0] carry;

atb_booth_csa #(
  .A_WIDTH(8),
  .B_WIDTH(8),
  .WIDTH(16)
) u_booth (
  .a(a),
  .b(b),
  .sum(sum),
  .carry(carry)
);

assign product = sum + carry;

endmodule
