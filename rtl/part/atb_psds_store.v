module atb_psds_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        test_en,

  input  wire        read_valid,
  input  wire [7:0]  read_addr,

  input  wire        value_valid,
  input  wire [15:0] value_column,
  input  wire [15:0] value_row,
  input  wire [1:0]  value_r,
  input  wire [1:0]  value_k,
  input  wire [1:0]  value_g,
  input  wire [2:0]  value_kq,

  output reg  [63:0] read_word,
  output wire        busy
);

  // transpose register (column words) and row assembler (row words)
  reg [255:0] block;
  reg [63:0]  row_word;
  reg         row_pending;
  reg [7:0]   row_addr;
  reg [3:0]   column_pending;
  reg [1:0]   column_g;
  reg [2:0]   column_kq;

  wire row_complete = value_valid && value_k == 2'd3;
  wire block_complete = row_complete && value_r == 2'd3;

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      wire slot_clk;

      atb_icg u_icg (
        .clk     (clk),
        .en      (value_valid && {value_r, value_k} == slot),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk)
        block[16*slot +: 16] <= value_column;
    end

    for (slot = 0; slot < 4; slot = slot + 1) begin : g_row_slot
      wire slot_clk;

      atb_icg u_icg (
        .clk     (clk),
        .en      (value_valid && value_k == slot),
        .test_en (test_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk)
        row_word[16*slot +: 16] <= value_row;
    end
  endgenerate

  always @(posedge clk) begin
    if (row_complete)
      row_addr <= {1'b1, value_g, value_r, value_kq};
    if (block_complete) begin
      column_g <= value_g;
      column_kq <= value_kq;
    end
  end

  // reads win; a row word has four cycles and column k has 4(k+1) cycles before it is overwritten
  reg       macro_ce;
  reg       macro_we;
  reg [7:0] macro_addr;
  reg [63:0] macro_wdata;
  reg [1:0] column_next;
  reg       row_take;
  reg       column_take;
  integer   k;

  always @(*) begin
    column_next = column_pending[0] ? 2'd0 : column_pending[1] ? 2'd1 : column_pending[2] ? 2'd2 : 2'd3;
    row_take = !read_valid && row_pending;
    column_take = !read_valid && !row_pending && (|column_pending);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
      column_pending <= 4'd0;
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      if (row_complete)
        row_pending <= 1'b1;
      else if (row_take)
        row_pending <= 1'b0;
      if (block_complete)
        column_pending <= 4'hf;
      else if (column_take)
        column_pending[column_next] <= 1'b0;
      macro_ce <= read_valid || row_pending || (|column_pending);
      macro_we <= !read_valid;
    end
  end

  always @(posedge clk) begin
    if (read_valid)
      macro_addr <= read_addr;
    else if (row_pending)
      macro_addr <= row_addr;
    else
      macro_addr <= {1'b0, column_g, column_kq, column_next};
  end

  wire write_clk;

  atb_icg u_write_icg (
    .clk     (clk),
    .en      (row_take || column_take),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always @(posedge write_clk) begin
    if (row_pending) begin
      macro_wdata <= row_word;
    end else begin
      for (k = 0; k < 4; k = k + 1)
        macro_wdata[16*k +: 16] <= block[16*(4*k+column_next) +: 16];
    end
  end

  wire [63:0] macro_rdata;

  atb_sram_256x64 u_macro (
    .clk       (clk),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata),
    .test_mode (test_mode)
  );

  reg [1:0] read_stage;

  always @(posedge clk) begin
    if (!rst_n)
      read_stage <= 2'd0;
    else
      read_stage <= {read_stage[0], read_valid};
  end

  wire read_clk;

  atb_icg u_read_icg (
    .clk     (clk),
    .en      (read_stage[1]),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk)
    read_word <= macro_rdata;

  assign busy = row_pending || (|column_pending) || macro_ce || (|read_stage);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_complete && row_pending && !row_take))
        else $error("atb_psds_store: row word overwritten before its write");
      assert (!(value_valid && value_r == 2'd0 && column_pending[value_k] && !(column_take && column_next == value_k)))
        else $error("atb_psds_store: column word overwritten before its write");
    end
  end

endmodule
