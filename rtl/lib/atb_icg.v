module atb_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
