module atb_sync2 (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
