module atb_operand_spine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  input  wire [255:0] op_tdata,
  input  wire         op_tready,
  input  wire         beat_inject,
  input  wire [63:0]  beat_inject_data,
  input  wire [3:0]   beat_valid,
  input  wire [2:0]   beat_kind,

  output wire [3:0]   opi_valid,
  output wire [2:0]   upper_kind,
  output wire [255:0] upper_data,
  output wire [2:0]   lower_kind,
  output wire [255:0] lower_data
);

  // port station
  reg  [3:0]   port_valid;
  reg  [2:0]   port_kind;
  reg  [255:0] port_data;
  wire         port_clk;

  // upper station feeds nw and ne, lower station feeds sw and se
  reg  [1:0]   upper_valid;
  reg  [2:0]   upper_kind_reg;
  reg  [255:0] upper_data_reg;
  wire         upper_clk;

  reg  [1:0]   lower_valid;
  reg  [2:0]   lower_kind_reg;
  reg  [255:0] lower_data_reg;
  wire         lower_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 4'b0000;
      upper_valid <= 2'b00;
      lower_valid <= 2'b00;
    end else begin
      port_valid <= beat_valid;
      upper_valid <= {port_valid[2], port_valid[0]};
      lower_valid <= {port_valid[3], port_valid[1]};
    end
  end

  // the port data register loads whenever op_tready is high, so that the late op_tvalid stays off its enable
  atb_icg u_port_icg (
    .clk     (clk),
    .en      (op_tready | beat_inject),
    .test_en (test_en),
    .gclk    (port_clk)
  );

  always @(posedge port_clk) begin
    port_kind <= beat_kind;
    port_data[255:64] <= beat_inject ? 192'd0 : op_tdata[255:64];
    port_data[63:0] <= beat_inject ? beat_inject_data : op_tdata[63:0];
  end

  atb_icg u_upper_icg (
    .clk     (clk),
    .en      (port_valid[0] | port_valid[2]),
    .test_en (test_en),
    .gclk    (upper_clk)
  );

  always @(posedge upper_clk) begin
    upper_kind_reg <= port_kind;
    upper_data_reg <= port_data;
  end

  atb_icg u_lower_icg (
    .clk     (clk),
    .en      (port_valid[1] | port_valid[3]),
    .test_en (test_en),
    .gclk    (lower_clk)
  );

  always @(posedge lower_clk) begin
    lower_kind_reg <= port_kind;
    lower_data_reg <= port_data;
  end

  assign opi_valid = {lower_valid[1], upper_valid[1], lower_valid[0], upper_valid[0]};
  assign upper_kind = upper_kind_reg;
  assign upper_data = upper_data_reg;
  assign lower_kind = lower_kind_reg;
  assign lower_data = lower_data_reg;

endmodule
