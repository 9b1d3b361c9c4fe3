module atb_acc_rmw #(
  parameter LANES = 16,
  parameter TAG_W = 16,
  parameter READ_DELAY = 7
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      test_mode,
  input  wire                      test_en,

  input  wire                      mid_valid,
  input  wire [TAG_W-1:0]          mid_tag,
  input  wire [32*(LANES/4)-1:0]   mid_sum,
  input  wire                      top_valid,
  input  wire [TAG_W-1:0]          top_tag,
  input  wire [31:0]               top_sum,
  input  wire                      mid_next_valid,
  input  wire [TAG_W-1:0]          mid_next_tag,
  input  wire                      top_next_valid,
  input  wire [TAG_W-1:0]          top_next_tag,

  input  wire                      rmw_valid,
  input  wire                      rmw_sel,
  input  wire [4:0]                rmw_key,
  input  wire [3:0]                rmw_quad,

  input  wire                      drain_valid,
  input  wire                      drain_sel,
  input  wire [4:0]                drain_key,
  input  wire [3:0]                drain_quad,
  input  wire                      drain_last,

  input  wire                      clear_valid,
  input  wire [7:0]                clear_addr,

  output wire                      value_valid,
  output wire [31:0]               value_sum,
  output wire [TAG_W-1:0]          value_tag,

  output wire                      dp_read_valid,
  output wire [7:0]                dp_read_addr,

  output reg                       word_valid,
  output reg  [127:0]              word_data,
  output reg                       word_last,

  output wire                      busy
);

  localparam MODE_DOT = 2'd1;
  localparam MODE_GROUP = 2'd2;
  localparam MODE_KEY = 2'd3;
  localparam CHUNK_MID = (LANES == 8) ? 4 : 2;

  // update read request, delayed so that the read data meets the update at A1
  reg [READ_DELAY-1:0]    pre_valid;
  reg [10*READ_DELAY-1:0] pre_info;

  always @(posedge clk) begin
    if (!rst_n)
      pre_valid <= {READ_DELAY{1'b0}};
    else
      pre_valid <= {pre_valid[READ_DELAY-2:0], rmw_valid};
  end

  always @(posedge clk)
    pre_info <= {pre_info[10*READ_DELAY-11:0], rmw_sel, rmw_key, rmw_quad};

  wire       pre_out = pre_valid[READ_DELAY-1];
  wire [9:0] pre_word = pre_info[10*READ_DELAY-10 +: 10];
  wire [1:0] pre_bank = {pre_word[4], 1'b0} + pre_word[1:0];
  wire [7:0] pre_addr = {pre_word[9:4], pre_word[3:2]};

  wire [1:0] drain_bank = {drain_key[0], 1'b0} + drain_quad[1:0];
  wire [7:0] drain_addr = {drain_sel, drain_key, drain_quad[3:2]};

  wire       read_go = pre_out || drain_valid;
  wire [1:0] read_bank = pre_out ? pre_bank : drain_bank;
  wire [7:0] read_addr = pre_out ? pre_addr : drain_addr;

  // stages R, D, A1, A2, H
  reg       r_valid;
  reg       r_drain;
  reg       r_last;
  reg [1:0] r_bank;
  reg [7:0] r_addr;
  reg       d_valid;
  reg       d_drain;
  reg       d_last;
  reg [1:0] d_bank;
  reg [7:0] d_addr;
  reg       a_valid;
  reg       a_drain;
  reg       a_last;
  reg [1:0] a_bank;
  reg [7:0] a_addr;
  reg       a2_valid;
  reg [1:0] a2_bank;
  reg [7:0] a2_addr;
  reg       h_valid;
  reg [1:0] h_bank;
  reg [7:0] h_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      a_valid <= 1'b0;
      a2_valid <= 1'b0;
      h_valid <= 1'b0;
    end else begin
      r_valid <= read_go;
      d_valid <= r_valid;
      a_valid <= d_valid;
      a2_valid <= a_valid && !a_drain;
      h_valid <= a2_valid;
    end
  end

  always @(posedge clk) begin
    r_drain <= !pre_out;
    r_last <= drain_last;
    r_bank <= read_bank;
    r_addr <= read_addr;
    d_drain <= r_drain;
    d_last <= r_last;
    d_bank <= r_bank;
    d_addr <= r_addr;
    a_drain <= d_drain;
    a_last <= d_last;
    a_bank <= d_bank;
    a_addr <= d_addr;
    a2_bank <= a_bank;
    a2_addr <= a_addr;
    h_bank <= a2_bank;
    h_addr <= a2_addr;
  end

  // banks: a read wins over a write to the same bank, which then goes a cycle later
  wire [127:0] sum_word;
  wire [511:0] bank_rdata;
  reg  [3:0]   bank_ce;
  reg  [3:0]   bank_we;
  reg  [31:0]  bank_addr;
  reg  [511:0] bank_wdata;
  reg  [3:0]   defer_pending;
  reg  [31:0]  defer_addr;

  reg [3:0] read_hit;
  reg [3:0] write_hit;
  reg [3:0] zero_hit;
  integer bank;
  integer slot;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      read_hit[bank] = read_go && read_bank == bank[1:0];
      write_hit[bank] = h_valid && h_bank == bank[1:0];
      zero_hit[bank] = r_valid && r_drain && r_bank == bank[1:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
      defer_pending <= 4'd0;
    end else begin
      bank_ce <= read_hit | defer_pending | write_hit | zero_hit | {4{clear_valid}};
      bank_we <= ~read_hit;
      defer_pending <= (read_hit & write_hit) | (defer_pending & read_hit);
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (read_hit[slot])
        bank_addr[8*slot +: 8] <= read_addr;
      else if (defer_pending[slot])
        bank_addr[8*slot +: 8] <= defer_addr[8*slot +: 8];
      else if (write_hit[slot])
        bank_addr[8*slot +: 8] <= h_addr;
      else if (zero_hit[slot])
        bank_addr[8*slot +: 8] <= r_addr;
      else
        bank_addr[8*slot +: 8] <= clear_addr;
      if (write_hit[slot])
        defer_addr[8*slot +: 8] <= h_addr;
    end
  end

  // write data, one register per bank so that a yielded write keeps its sum
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      wire data_clk;

      atb_icg u_data_icg (
        .clk     (clk),
        .en      (write_hit[b] || zero_hit[b] || clear_valid),
        .test_en (test_en),
        .gclk    (data_clk)
      );

      always @(posedge data_clk)
        bank_wdata[128*b +: 128] <= write_hit[b] ? sum_word : 128'd0;

      atb_sram_256x128 u_acc (
        .clk       (clk),
        .ce        (bank_ce[b]),
        .we        (bank_we[b]),
        .addr      (bank_addr[8*b +: 8]),
        .wdata     (bank_wdata[128*b +: 128]),
        .rdata     (bank_rdata[128*b +: 128]),
        .test_mode (test_mode)
      );
    end
  endgenerate

  // old word registered at D
  reg [127:0] old_word;

  wire old_clk;

  atb_icg u_old_icg (
    .clk     (clk),
    .en      (d_valid),
    .test_en (test_en),
    .gclk    (old_clk)
  );

  always @(posedge old_clk)
    old_word <= bank_rdata[128*d_bank +: 128];

  // group update vector; at eight lanes it arrives in two halves
  wire         group_in = mid_valid && mid_tag[1:0] == MODE_GROUP;
  wire [127:0] update;

  generate
    if (LANES == 8) begin : g_update_half
      reg [63:0] update_low;
      always @(posedge clk)
        if (group_in && !mid_tag[2])
          update_low <= mid_sum;
      assign update = {mid_sum, update_low};
    end else begin : g_update_full
      assign update = mid_sum;
    end
  endgenerate

  // the group select is registered at D, one copy per adder, because its
  // fan-out to the operand muxes otherwise sets the adders' first stage
  reg [3:0] group_go;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_group_go
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n)
          group_go[b] <= 1'b0;
        else
          group_go[b] <= d_valid && !d_drain;
      end
    end
  endgenerate

  // dot-mode chunk combine
  wire        top_dot = top_valid && top_tag[1:0] == MODE_DOT;
  wire [2:0]  top_chunk = top_tag[5:3];
  reg  [31:0] chunk_prev;

  always @(posedge clk)
    if (top_dot && !top_chunk[0])
      chunk_prev <= top_sum;

  reg [1:0]       level1_valid;
  reg [2*TAG_W-1:0] level1_tag;
  reg [1:0]       level2_valid;
  reg [2*TAG_W-1:0] level2_tag;
  reg [1:0]       level3_valid;
  reg [2*TAG_W-1:0] level3_tag;
  reg [31:0]      pair_hold;
  reg [31:0]      quad_hold;

  wire level1_go = top_dot && top_chunk[0];
  wire [TAG_W-1:0] level1_out_tag = level1_tag[TAG_W +: TAG_W];
  wire level1_out = level1_valid[1];
  reg  level2_go;
  wire [TAG_W-1:0] level2_out_tag = level2_tag[TAG_W +: TAG_W];
  wire level2_out = level2_valid[1];
  reg  level3_go;
  wire [TAG_W-1:0] level3_out_tag = level3_tag[TAG_W +: TAG_W];
  wire level3_out = level3_valid[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      level1_valid <= 2'd0;
      level2_valid <= 2'd0;
      level3_valid <= 2'd0;
      level2_go <= 1'b0;
      level3_go <= 1'b0;
    end else begin
      level2_go <= level1_valid[0] && level1_tag[4];
      level3_go <= (LANES == 8) && level2_valid[0] && level2_tag[5];
      level1_valid <= {level1_valid[0], level1_go};
      level2_valid <= {level2_valid[0], level2_go};
      level3_valid <= {level3_valid[0], level3_go};
    end
  end

  always @(posedge clk) begin
    level1_tag <= {level1_tag[TAG_W-1:0], top_tag};
    level2_tag <= {level2_tag[TAG_W-1:0], level1_out_tag};
    level3_tag <= {level3_tag[TAG_W-1:0], level2_out_tag};
    if (level1_out && !level1_out_tag[4])
      pair_hold <= sum_word[31:0];
    if (level2_out && !level2_out_tag[5])
      quad_hold <= sum_word[63:32];
  end

  generate
    if (LANES == 8) begin : g_final_eight
      assign value_valid = level3_out;
      assign value_sum = sum_word[95:64];
      assign value_tag = level3_out_tag;
    end else begin : g_final_sixteen
      assign value_valid = level2_out;
      assign value_sum = sum_word[63:32];
      assign value_tag = level2_out_tag;
    end
  endgenerate

  // SiLU'(S)/N row word for dS, read while the row's first dP value is still in the tree
  assign dp_read_valid = top_dot && top_tag[2] && top_tag[9:8] == 2'd0 && top_chunk == CHUNK_MID;
  assign dp_read_addr = {1'b1, top_tag[11:10], top_tag[7:6], top_tag[14:12]};

  // key mode: (row, q) and (row, q + 1) alternate, so each adder loops on its own output
  wire key_in = mid_valid && mid_tag[1:0] == MODE_KEY;
  wire key_first = mid_tag[3];
  wire key_empty = mid_tag[5];
  reg [1:0] key_valid;
  reg [5:0] key_info;

  always @(posedge clk) begin
    if (!rst_n)
      key_valid <= 2'd0;
    else
      key_valid <= {key_valid[0], key_in};
  end

  always @(posedge clk)
    key_info <= {key_info[2:0], mid_tag[6], mid_tag[4], mid_tag[2]};

  wire key_out = key_valid[1];
  wire key_out_s = key_info[3];
  wire key_out_last = key_info[4];
  wire key_out_tile_last = key_info[5];

  // operand selects
  // The key and chunk selects are decoded from the array's tag a cycle ahead
  // and registered, one copy per operand byte, because decoding them from the
  // output tag sets the adders' first stage.
  reg [15:0] key_a_go;
  reg [15:0] key_b_go;
  reg [3:0]  chunk_go;
  reg [3:0]  pair_go;
  reg [3:0]  quad_go;

  generate
    for (b = 0; b < 16; b = b + 1) begin : g_key_go
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          key_a_go[b] <= 1'b0;
          key_b_go[b] <= 1'b0;
        end else begin
          key_a_go[b] <= mid_next_valid && mid_next_tag[1:0] == MODE_KEY && !mid_next_tag[3];
          key_b_go[b] <= mid_next_valid && mid_next_tag[1:0] == MODE_KEY && !mid_next_tag[5];
        end
      end
    end

    for (b = 0; b < 4; b = b + 1) begin : g_chunk_go
      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          chunk_go[b] <= 1'b0;
          pair_go[b] <= 1'b0;
          quad_go[b] <= 1'b0;
        end else begin
          chunk_go[b] <= top_next_valid && top_next_tag[1:0] == MODE_DOT && top_next_tag[3];
          pair_go[b] <= level1_valid[0] && level1_tag[4];
          quad_go[b] <= (LANES == 8) && level2_valid[0] && level2_tag[5];
        end
      end
    end
  endgenerate

  // adder operands
  reg  [127:0] add_a;
  reg  [127:0] add_b;
  reg  [3:0]   add_go;
  integer lane;
  integer part;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1)
      for (part = 0; part < 4; part = part + 1) begin
        add_a[32*lane + 8*part +: 8] = key_a_go[4*lane + part] ? sum_word[32*lane + 8*part +: 8] : 8'd0;
        add_b[32*lane + 8*part +: 8] = (key_b_go[4*lane + part] && lane < LANES / 4) ?
                                       mid_sum[32*(lane % (LANES / 4)) + 8*part +: 8] : 8'd0;
      end
    add_go = key_in ? ((LANES == 8) ? 4'b0011 : 4'b1111) : 4'b0000;
    for (lane = 0; lane < 4; lane = lane + 1)
      if (group_go[lane]) begin
        add_a[32*lane +: 32] = old_word[32*lane +: 32];
        add_b[32*lane +: 32] = update[32*lane +: 32];
        add_go[lane] = 1'b1;
      end
    for (part = 0; part < 4; part = part + 1) begin
      if (chunk_go[part]) begin
        add_a[8*part +: 8] = chunk_prev[8*part +: 8];
        add_b[8*part +: 8] = top_sum[8*part +: 8];
      end
      if (pair_go[part]) begin
        add_a[32 + 8*part +: 8] = pair_hold[8*part +: 8];
        add_b[32 + 8*part +: 8] = sum_word[8*part +: 8];
      end
      if (quad_go[part]) begin
        add_a[64 + 8*part +: 8] = quad_hold[8*part +: 8];
        add_b[64 + 8*part +: 8] = sum_word[32 + 8*part +: 8];
      end
    end
    if (level1_go)
      add_go[0] = 1'b1;
    if (level2_go)
      add_go[1] = 1'b1;
    if (level3_go)
      add_go[2] = 1'b1;
  end

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_adder
      wire unused_valid;
      atb_fp32_add u_add (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (add_go[e]),
        .a         (add_a[32*e +: 32]),
        .b         (add_b[32*e +: 32]),
        .out_valid (unused_valid),
        .sum       (sum_word[32*e +: 32])
      );
    end
  endgenerate

  // result words: drained accumulator words and finished dQ words
  reg [63:0] key_low;

  always @(posedge clk)
    if (key_out && key_out_last && !key_out_s)
      key_low <= sum_word[63:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (a_valid && a_drain) || (key_out && key_out_last && (LANES == 16 || key_out_s));
    end
  end

  always @(posedge clk) begin
    if (a_valid && a_drain) begin
      word_data <= old_word;
      word_last <= a_last;
    end else if (LANES == 8) begin
      word_data <= {sum_word[63:0], key_low};
      word_last <= key_out_tile_last;
    end else begin
      word_data <= sum_word;
      word_last <= key_out_tile_last;
    end
  end

  assign busy = (|pre_valid) || r_valid || d_valid || a_valid || a2_valid || h_valid || (|defer_pending) ||
                (|bank_ce) || (|level1_valid) || (|level2_valid) || (|level3_valid) || (|key_valid) ||
                word_valid;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_go[0] && !(group_in && (LANES == 16 || mid_tag[2]))))
        else $error("atb_acc_rmw: update vector not aligned with A1");
      assert (!((group_go[0] || key_in) && (level1_go || level2_go || level3_go)))
        else $error("atb_acc_rmw: adder conflict");
      assert (!(h_valid && defer_pending[h_bank]))
        else $error("atb_acc_rmw: second write pending on one bank");
      assert (key_a_go[0] == (key_in && !key_first) && key_b_go[0] == (key_in && !key_empty) &&
              chunk_go[0] == level1_go && pair_go[0] == level2_go && quad_go[0] == level3_go)
        else $error("atb_acc_rmw: operand select decoded ahead does not match the array tag");
    end
  end

endmodule
