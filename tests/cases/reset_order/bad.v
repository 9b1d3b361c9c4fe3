module reset_order_bad (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       load,
  input  wire [7:0] data,
  output reg        valid,
  output reg  [7:0] payload,
  output reg  [3:0] count
);

  wire reset_n;
  wire gated_clk;

  atb_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  always @(posedge clk) begin
    if (reset_n && load) begin
      payload <= data;
    end
  end

  atb_icg u_icg (
    .clk     (clk),
    .en      (load | ~reset_n),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  always @(posedge gated_clk) begin
    count <= count + 4'd1;
  end

endmodule
