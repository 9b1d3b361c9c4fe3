// A small block for the timing-view check (make timing-view-selftest): two registers behind clock buffers of
// different depth, one clocked at the port, an input bus through buffers of different length, an asynchronous
// clear timed by a path delay, and an output.
module tv_blk(clk, din, rst_n, dout);
  input clk;
  input [2:0] din;
  input rst_n;
  output dout;
  wire c1, c2, c3, c4, d0a, d0b, d0c, d1a, d2a, d2b, ra, hi, q0, q1, q2, q3, a01, a012;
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
  BUFx2_ASAP7_75t_L rb1(.A(rst_n), .Y(ra));
  TIEHIx1_ASAP7_75t_L tie(.H(hi));
  DFFHQNx1_ASAP7_75t_L r0(.CLK(c4), .D(d0c), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1(.CLK(clk), .D(d1a), .QN(q1));
  DFFHQNx1_ASAP7_75t_L r2(.CLK(c2), .D(d2b), .QN(q2));
  DFFASRHQNx1_ASAP7_75t_L r3(.CLK(c3), .D(hi), .RESETN(ra), .SETN(hi), .QN(q3));
  AND2x2_ASAP7_75t_L a0(.A(q0), .B(q1), .Y(a01));
  AND2x2_ASAP7_75t_L a1(.A(a01), .B(q2), .Y(a012));
  AND2x2_ASAP7_75t_L a2(.A(a012), .B(q3), .Y(dout));
endmodule
