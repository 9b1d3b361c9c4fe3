module atb_regfile (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_en,

  input  wire        req,
  input  wire [9:0]  req_index,
  input  wire        req_write,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg  [31:0] rdata,
  output reg         core_up,

  output reg         start,
  output wire [8:0]  key_block,
  output wire [6:0]  seq_count,
  output wire [31:0] inv_n,
  output wire [11:0] tile_first,
  output wire [12:0] tile_count,

  input  wire [5:0]  table_index,
  output wire [15:0] table_data,
  output wire        table_grant,

  input  wire        busy,
  input  wire        ready,
  input  wire        frame_error_set,
  input  wire [3:0]  stall
);

  localparam [31:0] ID_VALUE = 32'h41544201;

  wire req_sync;

  reg        pending;
  reg  [9:0] access_index;
  reg        access_write;
  reg [31:0] access_wdata;

  reg  [8:0] key_block_reg;
  reg  [6:0] seq_count_reg;
  reg [31:0] inv_n_reg;
  reg [11:0] tile_first_reg;
  reg [12:0] tile_count_reg;
  reg        frame_error;
  reg [31:0] stall_count [0:3];
  wire [1023:0] seq_end;

  reg [31:0] read_value;
  wire       write_allowed;

  integer p;
  genvar k;

  // request synchronizer
  atb_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  always @(posedge clk) begin
    core_up <= rst_n;
  end

  // four-phase handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (req_sync && !ack && !pending) begin
        pending <= 1'b1;
      end
      if (pending) begin
        pending <= 1'b0;
        ack <= 1'b1;
      end
      if (!req_sync && ack) begin
        ack <= 1'b0;
      end
    end
  end

  // payload capture, qualified by the synchronized request
  always @(posedge clk) begin
    if (req_sync && !ack && !pending) begin
      access_index <= req_index;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // offsets table read port, shared with the descriptor builder
  assign table_grant = ~(pending & ~access_write & (access_index[9:6] == 4'b0001));
  assign table_data = seq_end[16 * (table_grant ? table_index : access_index[5:0]) +: 16];

  // read mux
  always @(*) begin
    read_value = 32'd0;
    case (access_index)
      10'd0: read_value = ID_VALUE;
      10'd2: read_value = {29'd0, frame_error, ready, busy};
      10'd3: read_value = {16'd0, key_block_reg, 7'd0};
      10'd4: read_value = {25'd0, seq_count_reg};
      10'd5: read_value = inv_n_reg;
      10'd6: read_value = {20'd0, tile_first_reg};
      10'd7: read_value = {19'd0, tile_count_reg};
      10'd8: read_value = stall_count[0];
      10'd9: read_value = stall_count[1];
      10'd10: read_value = stall_count[2];
      10'd11: read_value = stall_count[3];
      default: read_value = 32'd0;
    endcase
    if (access_index[9:6] == 4'b0001) begin
      read_value = {16'd0, table_data};
    end
  end

  always @(posedge clk) begin
    if (pending && !access_write) begin
      rdata <= read_value;
    end
  end

  // configuration registers
  assign write_allowed = pending & access_write & ~busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      key_block_reg <= 9'd0;
      seq_count_reg <= 7'd1;
      inv_n_reg <= 32'h3F800000;
      tile_first_reg <= 12'd0;
      tile_count_reg <= 13'd0;
    end else if (write_allowed) begin
      case (access_index)
        10'd3: key_block_reg <= access_wdata[15:7];
        10'd4: seq_count_reg <= access_wdata[6:0];
        10'd5: inv_n_reg <= access_wdata;
        10'd6: tile_first_reg <= access_wdata[11:0];
        10'd7: tile_count_reg <= access_wdata[12:0];
        default: ;
      endcase
    end
  end

  assign key_block = key_block_reg;
  assign inv_n = inv_n_reg;
  assign tile_first = tile_first_reg;
  assign tile_count = tile_count_reg;

  // zero behaves as one; values above 64 are held to the table size
  assign seq_count = (seq_count_reg == 7'd0) ? 7'd1 :
                     (seq_count_reg > 7'd64) ? 7'd64 :
                     seq_count_reg;

  // start
  always @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= pending & access_write & (access_index == 10'd1) & access_wdata[0] & ~busy & ready;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else if (start) begin
      frame_error <= 1'b0;
    end else if (frame_error_set) begin
      frame_error <= 1'b1;
    end
  end

  // stall counters
  always @(posedge clk) begin
    if (!rst_n) begin
      for (p = 0; p < 4; p = p + 1) begin
        stall_count[p] <= 32'd0;
      end
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        if (start) begin
          stall_count[p] <= 32'd0;
        end else if (stall[p] && stall_count[p] != 32'hFFFFFFFF) begin
          stall_count[p] <= stall_count[p] + 32'd1;
        end
      end
    end
  end

  // offsets table rows, one clock gate each, no reset
  generate
    for (k = 0; k < 64; k = k + 1) begin : g_row
      wire       row_load;
      wire       row_clk;
      reg [15:0] row;

      assign row_load = write_allowed & (access_index == (10'd64 + k));

      atb_icg u_icg (
        .clk     (clk),
        .en      (row_load),
        .test_en (test_en),
        .gclk    (row_clk)
      );

      always @(posedge row_clk) begin
        row <= access_wdata[15:0];
      end

      assign seq_end[16 * k +: 16] = row;
    end
  endgenerate

endmodule
