module atb_operand_banks #(
  parameter LANES = 16,
  parameter TAG_W = 16
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 test_mode,
  input  wire                 test_en,

  input  wire                 load_kv,
  input  wire                 load_qd,
  input  wire                 load_sel,
  input  wire [4:0]           load_row,
  input  wire [1:0]           load_beat,
  input  wire                 load_zero,
  input  wire [255:0]         load_data,

  input  wire                 issue_valid,
  input  wire [1:0]           issue_mode,
  input  wire                 issue_x_read,
  input  wire                 issue_x_sel,
  input  wire [3:0]           issue_x_row,
  input  wire                 issue_y_read,
  input  wire                 issue_y_sel,
  input  wire [4:0]           issue_y_key,
  input  wire [1:0]           issue_col,
  input  wire [3:0]           issue_quad,
  input  wire                 issue_half,
  input  wire [TAG_W-1:0]     issue_tag,

  input  wire [63:0]          ps_word,

  output wire                 dot_valid,
  output wire [TAG_W-1:0]     dot_tag,
  output wire [16*LANES-1:0]  dot_a,
  output wire [16*LANES-1:0]  dot_b,
  output wire                 busy
);

  localparam MODE_DOT = 2'd1;
  localparam MODE_GROUP = 2'd2;
  localparam MODE_KEY = 2'd3;

  // macro input registers
  reg [3:0]   kv_ce;
  reg         kv_we;
  reg [31:0]  kv_addr;
  reg [3:0]   qd_ce;
  reg         qd_we;
  reg [27:0]  qd_addr;
  reg [255:0] write_data;

  wire [255:0] kv_rdata;
  wire [255:0] qd_rdata;

  reg [255:0] beat_turned;
  reg [7:0]   spread;
  reg [1:0]   beat_quad;
  integer     bank;
  integer     slot;

  // a beat row lands rotated by the row index, quad e in bank (row + e) mod 4
  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      beat_quad = bank[1:0] - load_row[1:0];
      beat_turned[64*bank +: 64] = load_data[64*beat_quad +: 64];
      spread[2*bank +: 2] = bank[1:0] - issue_quad[1:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      kv_ce <= 4'd0;
      kv_we <= 1'b0;
      qd_ce <= 4'd0;
      qd_we <= 1'b0;
    end else begin
      kv_ce <= (load_kv || issue_y_read) ? 4'hf : 4'h0;
      kv_we <= load_kv;
      qd_ce <= (load_qd || issue_x_read) ? 4'hf : 4'h0;
      qd_we <= load_qd;
    end
  end

  always @(posedge clk) begin
    write_data <= load_zero ? 256'd0 : beat_turned;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (load_kv)
        kv_addr[8*slot +: 8] <= {load_sel, load_row, load_beat};
      else if (issue_mode == MODE_KEY)
        kv_addr[8*slot +: 8] <= {issue_y_sel, issue_y_key[4:2], spread[2*slot +: 2], issue_col};
      else
        kv_addr[8*slot +: 8] <= {issue_y_sel, issue_y_key, issue_col};
      if (load_qd)
        qd_addr[7*slot +: 7] <= {load_sel, load_row[3:0], load_beat};
      else if (issue_mode == MODE_GROUP)
        qd_addr[7*slot +: 7] <= {issue_x_sel, issue_x_row[3:2], spread[2*slot +: 2], issue_col};
      else
        qd_addr[7*slot +: 7] <= {issue_x_sel, issue_x_row, issue_col};
    end
  end

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      atb_sram_256x64 u_kv (
        .clk       (clk),
        .ce        (kv_ce[b]),
        .we        (kv_we),
        .addr      (kv_addr[8*b +: 8]),
        .wdata     (write_data[64*b +: 64]),
        .rdata     (kv_rdata[64*b +: 64]),
        .test_mode (test_mode)
      );
      atb_sram_128x64 u_qd (
        .clk       (clk),
        .ce        (qd_ce[b]),
        .we        (qd_we),
        .addr      (qd_addr[7*b +: 7]),
        .wdata     (write_data[64*b +: 64]),
        .rdata     (qd_rdata[64*b +: 64]),
        .test_mode (test_mode)
      );
    end
  endgenerate

  // issue pipeline: read, data out, data registered
  reg [2:0]       stage_valid;
  reg [1:0]       stage_x_read;
  reg [1:0]       stage_y_read;
  reg [1:0]       mode_1;
  reg [1:0]       mode_2;
  reg [1:0]       mode_3;
  reg [1:0]       x_turn_1;
  reg [1:0]       x_turn_2;
  reg [1:0]       x_turn_3;
  reg [1:0]       y_turn_1;
  reg [1:0]       y_turn_2;
  reg [1:0]       y_turn_3;
  reg [2:0]       half_stage;
  reg [TAG_W-1:0] tag_1;
  reg [TAG_W-1:0] tag_2;
  reg [TAG_W-1:0] tag_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
      stage_x_read <= 2'd0;
      stage_y_read <= 2'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
      stage_x_read <= {stage_x_read[0], issue_x_read};
      stage_y_read <= {stage_y_read[0], issue_y_read};
    end
  end

  always @(posedge clk) begin
    mode_1 <= issue_mode;
    mode_2 <= mode_1;
    mode_3 <= mode_2;
    x_turn_1 <= (issue_mode == MODE_DOT) ? issue_x_row[1:0] : issue_quad[1:0];
    x_turn_2 <= x_turn_1;
    x_turn_3 <= x_turn_2;
    y_turn_1 <= (issue_mode == MODE_DOT) ? issue_y_key[1:0] : issue_quad[1:0];
    y_turn_2 <= y_turn_1;
    y_turn_3 <= y_turn_2;
    half_stage <= {half_stage[1:0], issue_half};
    tag_1 <= issue_tag;
    tag_2 <= tag_1;
    tag_3 <= tag_2;
  end

  // read data registered before use
  reg [255:0] x_word;
  reg [255:0] y_word;
  wire        x_clk;
  wire        y_clk;

  atb_icg u_x_icg (
    .clk     (clk),
    .en      (stage_x_read[1]),
    .test_en (test_en),
    .gclk    (x_clk)
  );

  atb_icg u_y_icg (
    .clk     (clk),
    .en      (stage_y_read[1]),
    .test_en (test_en),
    .gclk    (y_clk)
  );

  always @(posedge x_clk)
    x_word <= qd_rdata;

  always @(posedge y_clk)
    y_word <= kv_rdata;

  // undo the bank rotation, then arrange lanes for the mode
  reg [255:0] x_turned;
  reg [255:0] y_turned;
  reg [255:0] x_across;
  reg [255:0] y_across;
  reg [255:0] lanes_a;
  reg [255:0] lanes_b;
  reg [1:0]   source;
  integer     quad;
  integer     element;

  always @(*) begin
    for (quad = 0; quad < 4; quad = quad + 1) begin
      source = quad[1:0] + x_turn_3;
      x_turned[64*quad +: 64] = x_word[64*source +: 64];
      source = quad[1:0] + y_turn_3;
      y_turned[64*quad +: 64] = y_word[64*source +: 64];
    end
    for (quad = 0; quad < 4; quad = quad + 1)
      for (element = 0; element < 4; element = element + 1) begin
        x_across[16*(4*element+quad) +: 16] = x_turned[16*(4*quad+element) +: 16];
        y_across[16*(4*element+quad) +: 16] = y_turned[16*(4*quad+element) +: 16];
      end
    case (mode_3)
      MODE_GROUP: begin
        lanes_a = {4{ps_word}};
        lanes_b = x_across;
      end
      MODE_KEY: begin
        lanes_a = {4{ps_word}};
        lanes_b = y_across;
      end
      default: begin
        lanes_a = x_turned;
        lanes_b = y_turned;
      end
    endcase
  end

  generate
    if (LANES == 8) begin : g_half
      assign dot_a = half_stage[2] ? lanes_a[255:128] : lanes_a[127:0];
      assign dot_b = half_stage[2] ? lanes_b[255:128] : lanes_b[127:0];
    end else begin : g_full
      assign dot_a = lanes_a;
      assign dot_b = lanes_b;
    end
  endgenerate

  assign dot_valid = stage_valid[2];
  assign dot_tag = tag_3;
  assign busy = |stage_valid;

endmodule
