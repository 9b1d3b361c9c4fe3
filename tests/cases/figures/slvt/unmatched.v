module slvt_case (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL inv_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL inv_1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L inv_2 (.A(n2), .Y(y));
  INVx1_ASAP7_75t_X inv_3 (.A(a), .Y());
endmodule
