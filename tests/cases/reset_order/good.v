module reset_order_good (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       load,
  input  wire [7:0] data,
  output wire       ready,
  output reg        valid,
  output reg  [7:0] payload
);

  wire reset_n;
  reg  reset_q;

  atb_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  always @(posedge clk) begin
    reset_q <= reset_n;
  end

  always @(posedge clk) begin
    if (!reset_q) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  always @(posedge clk) begin
    if (reset_q && load) begin
      payload <= data;
    end
  end

  assign ready = reset_n & ~valid;

endmodule
