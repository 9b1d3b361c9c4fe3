// A small block for the timing-view check (make timing-view-selftest): two registers behind clock buffers of
// different depth, one clocked at the port, an input bus through buffers of different length, and an output.
module tv_blk(clk, din, dout);
  input clk;
  input [2:0] din;
  output dout;
  wire c1, c2, c3, c4, d0a, d0b, d0c, d1a, d2a, d2b, q0, q1, q2, a01;
  BUFx4_ASAP7_75t_L cb1(.A(clk), .Y(c1));
  BUFx4_ASAP7_75t_L cb2(.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_L cb3(.A(c2), .Y(c3));
  BUFx4_ASAP7_75t_L cb4(.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_L d0b1(.A(din[0]), .Y(d0a));
  HB1xp67_ASAP7_75t_L d0b2(.A(d0a), .Y(d0b));
  BUFx2_ASAP7_75t_L d0b3(.A(d0b), .Y(d0c));
  BUFx2_ASAP7_75t_L d1b1(.A(din[1]), .Y(d1a));
  BUFx2_ASAP7_75t_L d2b1(.A(din[2]), .Y(d2a));
  BUFx2_ASAP7_75t_L d2b2(.A(d2a), .Y(d2b));
  DFFHQNx1_ASAP7_75t_L r0(.CLK(c4), .D(d0c), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1(.CLK(clk), .D(d1a), .QN(q1));
  DFFHQNx1_ASAP7_75t_L r2(.CLK(c2), .D(d2b), .QN(q2));
  AND2x2_ASAP7_75t_L a0(.A(q0), .B(q1), .Y(a01));
  AND2x2_ASAP7_75t_L a1(.A(a01), .B(q2), .Y(dout));
endmodule
