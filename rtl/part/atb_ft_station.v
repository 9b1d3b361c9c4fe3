module atb_ft_station (
  input  wire         clk,
  input  wire         test_en,
  input  wire         in_valid,
  input  wire [263:0] in_data,
  output reg          out_valid,
  output reg  [263:0] out_data
);

  wire data_clk;

  // no reset here: a core reset must not drop the neighbour's beats
  atb_icg u_icg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always @(posedge clk)
    out_valid <= in_valid;

  always @(posedge data_clk)
    out_data <= in_data;

endmodule
