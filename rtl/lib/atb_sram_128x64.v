module atb_sram_128x64 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [6:0]   addr,
  input  wire [63:0]  wdata,
  output wire [63:0]  rdata,
  input  wire         test_mode
);

  // no access while scan shifts, so the contents survive test
  wire macro_ce = ce & ~test_mode;
  wire macro_we = we & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
