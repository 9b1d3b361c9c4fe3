module atb_part_seq #(
  parameter LANES = 16,
  parameter TAG_W = 16
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [1:0]       part_index,

  input  wire             beat_valid,
  input  wire [2:0]       beat_kind,
  input  wire [63:0]      beat_head,

  input  wire             quiet,
  input  wire             result_idle,
  input  wire [3:0]       result_free,

  output wire             load_kv,
  output wire             load_qd,
  output wire             load_sel,
  output wire [4:0]       load_row,
  output wire [1:0]       load_beat,
  output wire             load_zero,

  output wire             issue_valid,
  output wire [1:0]       issue_mode,
  output wire             issue_x_read,
  output wire             issue_x_sel,
  output wire [3:0]       issue_x_row,
  output wire             issue_y_read,
  output wire             issue_y_sel,
  output wire [4:0]       issue_y_key,
  output wire [1:0]       issue_col,
  output wire [3:0]       issue_quad,
  output wire             issue_half,
  output wire [TAG_W-1:0] issue_tag,
  output wire             issue_ps_read,
  output wire [7:0]       issue_ps_addr,

  output wire             rmw_valid,
  output wire             rmw_sel,
  output wire [4:0]       rmw_key,
  output wire [3:0]       rmw_quad,

  output wire             drain_valid,
  output wire             drain_sel,
  output wire [4:0]       drain_key,
  output wire [3:0]       drain_quad,
  output wire             drain_last,

  output wire             clear_valid,
  output wire [7:0]       clear_addr,

  output wire [1:0]       result_reserve,
  output reg  [31:0]      inv_n,

  output reg              tile_ready,
  output reg              busy,
  output reg              stall
);

  localparam CHUNK_LAST = (LANES == 8) ? 7 : 3;
  localparam WORDS_PER_RUN = (LANES == 8) ? 1 : 2;
  localparam RUN_LAST = (LANES == 8) ? 15 : 7;

  localparam KIND_CFG = 3'd0;
  localparam KIND_K = 3'd1;
  localparam KIND_V = 3'd2;
  localparam KIND_DESC = 3'd3;
  localparam KIND_Q = 3'd4;
  localparam KIND_DO = 3'd5;
  localparam KIND_DRAIN = 3'd6;

  localparam MODE_DOT = 2'd1;
  localparam MODE_GROUP = 2'd2;
  localparam MODE_KEY = 2'd3;

  localparam PH_CLEAR = 4'd0;
  localparam PH_IDLE = 4'd1;
  localparam PH_S = 4'd2;
  localparam PH_S_WAIT = 4'd3;
  localparam PH_DV = 4'd4;
  localparam PH_DV_WAIT = 4'd5;
  localparam PH_DP = 4'd6;
  localparam PH_DP_WAIT = 4'd7;
  localparam PH_DK = 4'd8;
  localparam PH_DK_WAIT = 4'd9;
  localparam PH_DQ = 4'd10;
  localparam PH_DRAIN = 4'd11;

  reg [3:0] phase;

  // configuration
  reg [8:0]  key_block;
  reg [15:0] total_len;

  wire [15:0] key_base = {key_block, 7'd0} + {9'd0, part_index, 5'd0};

  always @(posedge clk) begin
    if (beat_valid && beat_kind == KIND_CFG) begin
      key_block <= beat_head[15:7];
      total_len <= beat_head[31:16];
      inv_n <= beat_head[63:32];
    end
  end

  // block load counters
  reg [6:0] k_count;
  reg [6:0] v_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      k_count <= 7'd0;
      v_count <= 7'd0;
    end else if (beat_valid) begin
      if (beat_kind == KIND_CFG) begin
        k_count <= 7'd0;
        v_count <= 7'd0;
      end
      if (beat_kind == KIND_K)
        k_count <= k_count + 7'd1;
      if (beat_kind == KIND_V)
        v_count <= v_count + 7'd1;
    end
  end

  // tile descriptor and query load
  reg [15:0] desc_first_row;
  reg [15:0] desc_first_start;
  reg [15:0] desc_start_mask;
  reg [4:0]  desc_valid_rows;
  reg        desc_held;
  reg        qd_full;
  reg [5:0]  q_count;
  reg [5:0]  do_count;

  wire desc_beat = beat_valid && beat_kind == KIND_DESC;
  wire tile_start;

  always @(posedge clk) begin
    if (desc_beat) begin
      desc_first_row <= beat_head[15:0];
      desc_first_start <= beat_head[31:16];
      desc_start_mask <= beat_head[47:32];
      desc_valid_rows <= beat_head[52:48];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_held <= 1'b0;
      qd_full <= 1'b0;
      q_count <= 6'd0;
      do_count <= 6'd0;
    end else begin
      if (desc_beat) begin
        desc_held <= 1'b1;
        qd_full <= 1'b0;
        q_count <= 6'd0;
        do_count <= 6'd0;
      end else if (tile_start) begin
        desc_held <= 1'b0;
      end
      if (beat_valid && beat_kind == KIND_Q)
        q_count <= q_count + 6'd1;
      if (beat_valid && beat_kind == KIND_DO) begin
        do_count <= do_count + 6'd1;
        if (do_count == 6'd63)
          qd_full <= 1'b1;
      end
    end
  end

  wire kv_beat = beat_valid && (beat_kind == KIND_K || beat_kind == KIND_V);
  wire qd_beat = beat_valid && (beat_kind == KIND_Q || beat_kind == KIND_DO);
  wire [6:0] kv_count = (beat_kind == KIND_V) ? v_count : k_count;
  wire [5:0] qd_count = (beat_kind == KIND_DO) ? do_count : q_count;
  wire [15:0] kv_key = key_base + {11'd0, kv_count[6:2]};

  assign load_kv = kv_beat;
  assign load_qd = qd_beat;
  assign load_sel = (beat_kind == KIND_V) || (beat_kind == KIND_DO);
  assign load_row = kv_beat ? kv_count[6:2] : {1'b0, qd_count[5:2]};
  assign load_beat = kv_beat ? kv_count[1:0] : qd_count[1:0];

  // padding rows are stored as zero
  assign load_zero = kv_beat ? (kv_key >= total_len) : ({1'b0, qd_count[5:2]} >= desc_valid_rows);

  // row table: valid key range of every row of the held tile
  reg        fill_busy;
  reg [3:0]  fill_row;
  reg [15:0] fill_start;
  reg [79:0] row_lo;
  reg [79:0] row_hi;
  reg [15:0] row_valid;
  reg [19:0] group_lo;
  reg [19:0] group_hi;
  reg [3:0]  group_valid;

  wire [15:0] fill_row_index = desc_first_row + {12'd0, fill_row};
  wire [15:0] fill_row_start = (fill_row == 4'd0) ? desc_first_start :
                               desc_start_mask[fill_row] ? fill_row_index : fill_start;
  wire [17:0] fill_lo_full = {2'b00, fill_row_start} - {2'b00, key_base};
  wire [17:0] fill_hi_full = {2'b00, fill_row_index} - {2'b00, key_base};
  wire        fill_lo_low = fill_lo_full[17];
  wire        fill_lo_high = !fill_lo_full[17] && (|fill_lo_full[16:5]);
  wire        fill_hi_low = fill_hi_full[17];
  wire        fill_hi_high = !fill_hi_full[17] && (|fill_hi_full[16:5]);
  wire        fill_valid = ({1'b0, fill_row} < desc_valid_rows) && !fill_hi_low && !fill_lo_high;
  wire [4:0]  fill_lo = fill_lo_low ? 5'd0 : fill_lo_full[4:0];
  wire [4:0]  fill_hi = fill_hi_high ? 5'd31 : fill_hi_full[4:0];
  wire [1:0]  fill_group = fill_row[3:2];

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_row <= 4'd0;
    end else if (desc_beat) begin
      fill_busy <= 1'b1;
      fill_row <= 4'd0;
    end else if (fill_busy) begin
      fill_row <= fill_row + 4'd1;
      if (fill_row == 4'd15)
        fill_busy <= 1'b0;
    end
  end

  integer entry;

  // the fields are written through constant selects because Yosys turns a variable-offset write
  // into a part-select with a negative base, which Verilator evaluates wrongly
  always @(posedge clk) begin
    if (desc_beat) begin
      group_valid <= 4'd0;
    end else if (fill_busy) begin
      fill_start <= fill_row_start;
      for (entry = 0; entry < 16; entry = entry + 1)
        if (fill_row == entry) begin
          row_lo[5*entry +: 5] <= fill_lo;
          row_hi[5*entry +: 5] <= fill_hi;
        end
      row_valid[fill_row] <= fill_valid;
      if (fill_valid) begin
        for (entry = 0; entry < 4; entry = entry + 1)
          if (fill_group == entry) begin
            if (!group_valid[entry])
              group_lo[5*entry +: 5] <= fill_lo;
            group_hi[5*entry +: 5] <= fill_hi;
          end
        group_valid[fill_group] <= 1'b1;
      end
    end
  end

  wire [1:0] group_first = group_valid[0] ? 2'd0 : group_valid[1] ? 2'd1 : group_valid[2] ? 2'd2 : 2'd3;
  wire [1:0] group_last = group_valid[3] ? 2'd3 : group_valid[2] ? 2'd2 : group_valid[1] ? 2'd1 : 2'd0;

  // key-quad table of the tile in its dQ phase
  reg [47:0] run_kq_lo;
  reg [47:0] run_kq_hi;
  reg [15:0] run_valid;
  wire       dq_enter;

  integer row;

  always @(posedge clk) begin
    if (dq_enter) begin
      for (row = 0; row < 16; row = row + 1) begin
        run_kq_lo[3*row +: 3] <= row_lo[5*row+2 +: 3];
        run_kq_hi[3*row +: 3] <= row_hi[5*row+2 +: 3];
      end
      run_valid <= row_valid;
    end
  end

  // drain requests
  reg drain_k_pending;
  reg drain_v_pending;
  wire drain_start;
  reg drain_cur_sel;

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_k_pending <= 1'b0;
      drain_v_pending <= 1'b0;
    end else begin
      if (beat_valid && beat_kind == KIND_DRAIN && !beat_head[0])
        drain_k_pending <= 1'b1;
      else if (drain_start && drain_k_pending)
        drain_k_pending <= 1'b0;
      if (beat_valid && beat_kind == KIND_DRAIN && beat_head[0])
        drain_v_pending <= 1'b1;
      else if (drain_start && !drain_k_pending)
        drain_v_pending <= 1'b0;
    end
  end

  // dot issue (S and dP)
  reg [2:0] dot_chunk;
  reg [1:0] dot_k;
  reg [1:0] dot_r;
  reg [2:0] dot_kq;
  reg [1:0] dot_g;

  wire dot_run = (phase == PH_S) || (phase == PH_DP);
  wire dot_end = dot_chunk == CHUNK_LAST && dot_k == 2'd3 && dot_r == 2'd3 && dot_kq == 3'd7 && dot_g == 2'd3;
  wire [3:0] dot_row = {dot_g, dot_r};
  wire [4:0] dot_key = {dot_kq, dot_k};
  wire [4:0] dot_row_lo = row_lo[5*dot_row +: 5];
  wire [4:0] dot_row_hi = row_hi[5*dot_row +: 5];
  wire dot_mask = !(row_valid[dot_row] && dot_key >= dot_row_lo && dot_key <= dot_row_hi);

  always @(posedge clk) begin
    if (!dot_run) begin
      dot_chunk <= 3'd0;
      dot_k <= 2'd0;
      dot_r <= 2'd0;
      dot_kq <= 3'd0;
      dot_g <= 2'd0;
    end else begin
      dot_chunk <= (dot_chunk == CHUNK_LAST) ? 3'd0 : dot_chunk + 3'd1;
      if (dot_chunk == CHUNK_LAST) begin
        dot_k <= dot_k + 2'd1;
        if (dot_k == 2'd3) begin
          dot_r <= dot_r + 2'd1;
          if (dot_r == 2'd3) begin
            dot_kq <= dot_kq + 3'd1;
            if (dot_kq == 3'd7)
              dot_g <= dot_g + 2'd1;
          end
        end
      end
    end
  end

  // group issue (dV and dK) with the accumulator hazard window
  reg [2:0] walk_pair;
  reg [1:0] walk_group;
  reg [4:0] walk_key;
  reg       walk_side;
  reg       walk_half;
  reg       walk_done;

  wire walk_run = ((phase == PH_DV) || (phase == PH_DK)) && !walk_done;
  wire [3:0] walk_quad = {walk_pair, walk_side};
  wire [8:0] walk_word = {walk_key, walk_quad};
  wire [1:0] walk_bank = {walk_key[0], 1'b0} + walk_quad[1:0];
  wire [4:0] walk_key_hi = group_hi[5*walk_group +: 5];
  wire [1:0] walk_group_next = walk_group + 2'd1;

  reg [5:0]  history_valid;
  reg [53:0] history_word;
  reg [11:0] history_bank;
  reg        history_late;

  reg walk_hazard;
  integer age;

  // an update of age 1 to 5 has not written yet, one of age 6 only when its write yielded to a read
  always @(*) begin
    walk_hazard = 1'b0;
    for (age = 0; age < 5; age = age + 1)
      if (history_valid[age] && history_word[9*age +: 9] == walk_word)
        walk_hazard = 1'b1;
    if (history_valid[5] && history_late && history_word[45 +: 9] == walk_word)
      walk_hazard = 1'b1;
  end

  wire walk_check = walk_run && !walk_half;
  wire walk_issue = walk_run && (walk_half || !walk_hazard);
  wire walk_update = walk_check && !walk_hazard;
  wire walk_step = walk_issue && (LANES == 16 || walk_half);
  wire walk_end = walk_side && walk_key == walk_key_hi && walk_group == group_last && walk_pair == 3'd7;

  always @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 6'd0;
      history_late <= 1'b0;
    end else begin
      history_valid <= {history_valid[4:0], walk_update};
      history_late <= history_valid[4] && walk_update && history_bank[9:8] == walk_bank;
    end
  end

  always @(posedge clk) begin
    history_word <= {history_word[44:0], walk_word};
    history_bank <= {history_bank[9:0], walk_bank};
  end

  // outside its phase the walk is parked on the first valid key
  always @(posedge clk) begin
    if (!walk_run) begin
      walk_pair <= 3'd0;
      walk_group <= group_first;
      walk_key <= group_lo[5*group_first +: 5];
      walk_side <= 1'b0;
      walk_half <= 1'b0;
    end else if (walk_issue) begin
      if (LANES == 8)
        walk_half <= !walk_half;
      if (walk_step) begin
        walk_side <= !walk_side;
        if (walk_side) begin
          if (walk_key != walk_key_hi) begin
            walk_key <= walk_key + 5'd1;
          end else if (walk_group != group_last) begin
            walk_group <= walk_group_next;
            walk_key <= group_lo[5*walk_group_next +: 5];
          end else begin
            walk_pair <= walk_pair + 3'd1;
            walk_group <= group_first;
            walk_key <= group_lo[5*group_first +: 5];
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      walk_done <= 1'b0;
    else if (phase != PH_DV && phase != PH_DK)
      walk_done <= 1'b0;
    else if (walk_step && walk_end)
      walk_done <= 1'b1;
  end

  // key issue (dQ): runs of (row, quad pair) over the visited key quads
  reg [3:0] key_row;
  reg [3:0] key_run;
  reg [2:0] key_kq;
  reg       key_side;

  wire key_active = phase == PH_DQ;
  wire [2:0] key_kq_lo = run_kq_lo[3*key_row +: 3];
  wire [2:0] key_kq_hi = run_kq_hi[3*key_row +: 3];
  wire key_empty = !run_valid[key_row];
  wire key_first = key_empty || key_kq == key_kq_lo;
  wire key_last = key_empty || key_kq == key_kq_hi;
  wire key_open = !key_side && key_first;
  wire key_issue = key_active && (!key_open || result_free >= WORDS_PER_RUN);
  wire key_run_end = key_run == RUN_LAST;
  wire key_end = key_side && key_last && key_run_end && key_row == 4'd15;
  wire [3:0] key_row_next = key_row + 4'd1;
  wire [3:0] key_quad = (LANES == 8) ? key_run : {key_run[2:0], key_side};

  always @(posedge clk) begin
    if (!key_active) begin
      key_row <= 4'd0;
      key_run <= 4'd0;
      key_side <= 1'b0;
      key_kq <= row_lo[4:2];
    end else if (key_issue) begin
      key_side <= !key_side;
      if (key_side) begin
        if (!key_last) begin
          key_kq <= key_kq + 3'd1;
        end else if (!key_run_end) begin
          key_run <= key_run + 4'd1;
          key_kq <= key_kq_lo;
        end else begin
          key_run <= 4'd0;
          key_row <= key_row_next;
          key_kq <= run_kq_lo[3*key_row_next +: 3];
        end
      end
    end
  end

  // drain issue
  reg [4:0] drain_key_count;
  reg [3:0] drain_quad_count;

  wire drain_active = phase == PH_DRAIN;
  wire drain_issue = drain_active && result_free != 4'd0;
  wire drain_end = drain_key_count == 5'd31 && drain_quad_count == 4'd15;

  always @(posedge clk) begin
    if (!drain_active) begin
      drain_key_count <= 5'd0;
      drain_quad_count <= 4'd0;
    end else if (drain_issue) begin
      drain_quad_count <= drain_quad_count + 4'd1;
      if (drain_quad_count == 4'd15)
        drain_key_count <= drain_key_count + 5'd1;
    end
  end

  // reset clear of dK and dV
  reg [7:0] clear_count;

  always @(posedge clk) begin
    if (!rst_n)
      clear_count <= 8'd0;
    else if (phase == PH_CLEAR)
      clear_count <= clear_count + 8'd1;
  end

  // phase sequence
  wire tile_loaded = desc_held && qd_full && !fill_busy;
  wire dot_done = dot_run && dot_end;
  wire key_done = key_issue && key_end;
  wire drain_done = drain_issue && drain_end;

  // the phase after a group phase touches neither dK/dV nor the P/dS words just read, and its
  // first add comes after the last accumulator add, so it does not wait for the writes
  assign dq_enter = phase == PH_DK_WAIT;
  assign tile_start = tile_loaded && (phase == PH_IDLE || (phase == PH_DQ && key_done));
  assign drain_start = phase == PH_IDLE && !tile_loaded && quiet && (drain_k_pending || drain_v_pending);

  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_CLEAR;
      drain_cur_sel <= 1'b0;
    end else begin
      case (phase)
        PH_CLEAR:
          if (clear_count == 8'd255)
            phase <= PH_IDLE;
        PH_IDLE:
          if (tile_start) begin
            phase <= PH_S;
          end else if (drain_start) begin
            phase <= PH_DRAIN;
            drain_cur_sel <= !drain_k_pending;
          end
        PH_S:
          if (dot_done)
            phase <= PH_S_WAIT;
        PH_S_WAIT:
          if (quiet)
            phase <= (group_valid == 4'd0) ? PH_DV_WAIT : PH_DV;
        PH_DV:
          if (walk_step && walk_end)
            phase <= PH_DV_WAIT;
        PH_DV_WAIT:
          phase <= PH_DP;
        PH_DP:
          if (dot_done)
            phase <= PH_DP_WAIT;
        PH_DP_WAIT:
          if (quiet)
            phase <= (group_valid == 4'd0) ? PH_DK_WAIT : PH_DK;
        PH_DK:
          if (walk_step && walk_end)
            phase <= PH_DK_WAIT;
        PH_DK_WAIT:
          phase <= PH_DQ;
        PH_DQ:
          if (key_done)
            phase <= tile_start ? PH_S : PH_IDLE;
        PH_DRAIN:
          if (drain_done)
            phase <= PH_IDLE;
        default:
          phase <= PH_IDLE;
      endcase
    end
  end

  // operand issue
  wire dot_issue = dot_run;
  wire walk_x_sel = phase == PH_DV;

  // key runs of a row without valid keys still pass the array, flagged empty, to keep the word order
  assign issue_valid = dot_issue || walk_issue || key_issue;
  assign issue_mode = dot_run ? MODE_DOT : walk_run ? MODE_GROUP : MODE_KEY;
  assign issue_x_read = dot_issue || walk_issue;
  assign issue_x_sel = dot_run ? (phase == PH_DP) : walk_x_sel;
  assign issue_x_row = dot_run ? dot_row : {walk_group, 2'b00};
  assign issue_y_read = dot_issue || (key_issue && !key_empty);
  assign issue_y_sel = dot_run && (phase == PH_DP);
  assign issue_y_key = dot_run ? dot_key : {key_kq, 2'b00};
  assign issue_col = dot_run ? ((LANES == 8) ? dot_chunk[2:1] : dot_chunk[1:0]) :
                     walk_run ? walk_quad[3:2] : key_quad[3:2];
  assign issue_quad = walk_run ? walk_quad : key_quad;
  assign issue_half = (LANES == 8) && (dot_run ? dot_chunk[0] : walk_run ? walk_half : key_side);

  assign issue_ps_read = (walk_issue && !walk_side && !walk_half) || (key_issue && !key_side && !key_empty);
  assign issue_ps_addr = walk_run ? {1'b0, walk_group, walk_key} : {1'b1, key_row, key_kq};

  wire [TAG_W-1:0] dot_tag = {dot_mask, dot_kq, dot_g, dot_k, dot_r, dot_chunk,
                              phase == PH_DP, MODE_DOT};
  wire key_tile_last = key_row == 4'd15 && key_run_end && key_last && key_side;
  wire [TAG_W-1:0] walk_tag = {{(TAG_W-3){1'b0}}, walk_half, MODE_GROUP};
  wire [TAG_W-1:0] key_tag = {{(TAG_W-7){1'b0}}, key_tile_last, key_empty, key_last, key_first, key_side,
                              MODE_KEY};

  assign issue_tag = dot_run ? dot_tag : walk_run ? walk_tag : key_tag;

  assign rmw_valid = walk_update;
  assign rmw_sel = walk_x_sel;
  assign rmw_key = walk_key;
  assign rmw_quad = walk_quad;

  assign drain_valid = drain_issue;
  assign drain_sel = drain_cur_sel;
  assign drain_key = drain_key_count;
  assign drain_quad = drain_quad_count;
  assign drain_last = drain_end;

  assign clear_valid = phase == PH_CLEAR;
  assign clear_addr = clear_count;

  assign result_reserve = (key_issue && key_open) ? WORDS_PER_RUN[1:0] : {1'b0, drain_issue};

  // status
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
      busy <= 1'b1;
      stall <= 1'b0;
    end else begin
      tile_ready <= (phase == PH_CLEAR && clear_count == 8'd255) || dq_enter;
      busy <= (phase != PH_IDLE) || desc_held || drain_k_pending || drain_v_pending || !quiet || !result_idle;
      stall <= walk_check && walk_hazard;
    end
  end

endmodule
