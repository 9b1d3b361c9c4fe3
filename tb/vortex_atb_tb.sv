`timescale 1ns/1ps

module vortex_atb_tb;

  localparam int LANES = 8;
  localparam int TILE_CYCLES_LIMIT = 163840 / LANES + 128;
  // the built RTL's interval between full tiles. A change either way fails the workload run, so that
  // a pipeline change is seen and the throughput figures of the documents follow it
  localparam int TILE_CYCLES_BUILT = 20553;
  localparam int OP_DEPTH = 16384;
  localparam int RES_DEPTH = 32768;
  localparam int MAX_PASSES = 8;
  localparam int BATCH_DEPTH = 160;
  localparam int MAX_TILES = 256;
  localparam real DRIVE_SKEW = 0.02;

  // register map
  localparam logic [31:0] BLOCK_BASE = 32'h5a03_0000;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_KB = 12'h00c;
  localparam logic [11:0] REG_SEQ_COUNT = 12'h010;
  localparam logic [11:0] REG_INV_N = 12'h014;
  localparam logic [11:0] REG_TILE_FIRST = 12'h018;
  localparam logic [11:0] REG_TILE_COUNT = 12'h01c;
  localparam logic [11:0] REG_STALL0 = 12'h020;
  localparam logic [11:0] REG_SEQ_END = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4154_4201;
  localparam logic [31:0] INV_N_RESET = 32'h3f80_0000;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_READY = 32'h2;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR = 3'b001;
  localparam logic [2:0] WORD = 3'b010;

  // ports of the design
  logic         clk_core;
  logic         hclk;
  logic         core_rst_n;
  logic         hresetn;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic [255:0] source_data;
  logic         source_valid;
  logic         source_last;
  wire          op_tready;

  wire  [127:0] res_tdata;
  wire          res_tvalid;
  logic         res_tready;
  wire          res_tlast;
  wire  [1:0]   res_tuser;

  logic         manager_sel;
  logic [31:0]  manager_addr;
  logic [1:0]   manager_trans;
  logic         manager_write;
  logic [2:0]   manager_size;
  logic [2:0]   manager_burst;
  logic [3:0]   manager_prot;
  logic [31:0]  manager_wdata;
  wire          ahb_sel;
  wire  [1:0]   ahb_trans;
  wire          ahb_ready;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;

  wire          emb_w_in_valid;
  wire  [263:0] emb_w_in_data;
  wire          emb_e_in_valid;
  wire  [263:0] emb_e_in_data;
  wire          emb_w_out_valid;
  wire  [263:0] emb_w_out_data;
  wire          emb_e_out_valid;
  wire  [263:0] emb_e_out_data;

  // the manager is reset by hresetn like the block, so it drives IDLE at once. The capture tests
  // take a manager on a reset of its own instead, which goes on driving while hresetn is low
  bit           manager_own_reset;

  assign ahb_sel = manager_sel & (hresetn | manager_own_reset);
  assign ahb_trans = (hresetn | manager_own_reset) ? manager_trans : IDLE;
  assign ahb_ready = ahb_readyout;

  vortex_atb dut (
    .op_tdata        (source_data),
    .op_tvalid       (source_valid),
    .op_tready       (op_tready),
    .op_tlast        (source_last),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tlast       (res_tlast),
    .res_tuser       (res_tuser),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (manager_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (manager_write),
    .ahb_size        (manager_size),
    .ahb_burst       (manager_burst),
    .ahb_prot        (manager_prot),
    .ahb_wdata       (manager_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .ahb_rdata       (ahb_rdata),
    .emb_w_in_valid  (emb_w_in_valid),
    .emb_w_in_data   (emb_w_in_data),
    .emb_e_in_valid  (emb_e_in_valid),
    .emb_e_in_data   (emb_e_in_data),
    .emb_w_out_valid (emb_w_out_valid),
    .emb_w_out_data  (emb_w_out_data),
    .emb_e_out_valid (emb_e_out_valid),
    .emb_e_out_data  (emb_e_out_data),
    .clk_core        (clk_core),
    .hclk            (hclk),
    .core_rst_n      (core_rst_n),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // return bus traffic
  logic [31:0] bus_seed_west;
  logic [31:0] bus_seed_east;
  int          bus_errors_west;
  int          bus_errors_east;
  longint      bus_beats_west;
  longint      bus_beats_east;

  atb_tb_return_bus u_bus_west (
    .clk       (clk_core),
    .seed      (bus_seed_west),
    .in_valid  (emb_w_in_valid),
    .in_data   (emb_w_in_data),
    .out_valid (emb_w_out_valid),
    .out_data  (emb_w_out_data),
    .errors    (bus_errors_west),
    .beats     (bus_beats_west)
  );

  atb_tb_return_bus u_bus_east (
    .clk       (clk_core),
    .seed      (bus_seed_east),
    .in_valid  (emb_e_in_valid),
    .in_data   (emb_e_in_data),
    .out_valid (emb_e_out_valid),
    .out_data  (emb_e_out_data),
    .errors    (bus_errors_east),
    .beats     (bus_beats_east)
  );

  // run settings
  string  test_name;
  string  case_name;
  string  case_root;
  string  case_dir;
  int     seed;
  real    period_ns;
  int     gap_percent;
  int     ready_percent;
  bit     long_stalls;
  longint watchdog_cycles;

  // random streams: 0 operand gaps, 1 result ready, 2 test choices
  logic [31:0] random_state [0:2];

  function automatic logic [31:0] random_word(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [31:0] value;
    value = random_word(stream);
    return int'(value % limit);
  endfunction

  function automatic real random_fraction(input int stream);
    return random_below(stream, 1000) / 1000.0;
  endfunction

  function automatic logic [31:0] random_kb();
    logic [31:0] value;
    value = random_word(2);
    return {16'h0, value[8:0], 7'h0} | 32'h80;
  endfunction

  function automatic logic [15:0] random_half();
    logic [31:0] value;
    value = random_word(2);
    return value[15:0];
  endfunction

  longint cycle;
  longint hclk_cycle;

  // error reporting
  int     error_count;
  string  first_error;
  bit     stop_request;
  string  stop_reason;
  bit     concluded;

  function automatic void report_error(input string message);
    error_count = error_count + 1;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 24)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void report_note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic conclude();
    int total;
    if (concluded)
      return;
    concluded = 1;
    total = error_count + bus_errors_west + bus_errors_east;
    $display("simulated %0d clk_core cycles, %0.1f ns; return bus beats checked: west %0d, east %0d",
             cycle, $realtime, bus_beats_west, bus_beats_east);
    if (stop_request && total == 0)
      total = 1;
    if (total == 0) begin
      $display("BENCH PASS");
    end else if (stop_request) begin
      $display("BENCH FAIL %s (%0d errors, first: %s)", stop_reason, total, first_error);
    end else if (error_count == 0) begin
      $display("BENCH FAIL return bus mismatches: west %0d, east %0d", bus_errors_west, bus_errors_east);
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", total, first_error);
    end
    $finish;
  endtask

  // clocks
  int core_period_ps;
  int core_high_ps;
  int core_low_ps;
  int hclk_period_ps;
  int hclk_high_ps;
  int hclk_low_ps;
  int hclk_phase_ps;
  int core_reset_min_ps;
  int bridge_reset_min_ps;
  real core_period;
  real hclk_period;
  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1.0e-3);
      clk_core = 1'b1;
      #(core_high_ps * 1.0e-3);
      clk_core = 1'b0;
    end
  endtask

  task automatic run_hclk();
    #(hclk_phase_ps * 1.0e-3);
    forever begin
      hclk = 1'b1;
      #(hclk_high_ps * 1.0e-3);
      hclk = 1'b0;
      #(hclk_low_ps * 1.0e-3);
    end
  endtask

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  function automatic real periodic_distance(input real t, input real origin, input real period);
    real x;
    x = t - origin;
    x = x - $floor(x / period) * period;
    return (x < period - x) ? x : period - x;
  endfunction

  function automatic real edge_distance(input real t);
    real d;
    real e;
    d = periodic_distance(t, core_low_ps * 1.0e-3, core_period);
    e = periodic_distance(t, 0.0, core_period);
    if (e < d)
      d = e;
    e = periodic_distance(t, hclk_phase_ps * 1.0e-3, hclk_period);
    if (e < d)
      d = e;
    e = periodic_distance(t, (hclk_phase_ps + hclk_high_ps) * 1.0e-3, hclk_period);
    if (e < d)
      d = e;
    return d;
  endfunction

  // Reset edges are kept 50 ps away from every clock edge, because an
  // asynchronous edge that coincides with a clock edge makes the outcome
  // depend on the simulator's event order.
  function automatic real delay_clear_of_edges(input real length);
    real t;
    t = $realtime;
    while (edge_distance(t) < 0.05 || edge_distance(t + length) < 0.05)
      t = t + 0.007;
    return t - $realtime;
  endfunction

  // vectors
  logic [255:0] op_memory [0:OP_DEPTH-1];
  logic         op_last_memory [0:OP_DEPTH-1];
  logic [127:0] res_memory [0:RES_DEPTH-1];
  logic [3:0]   res_meta_memory [0:RES_DEPTH-1];
  logic [31:0]  cfg_memory [0:9*MAX_PASSES];
  logic [15:0]  seq_end_memory [0:64*MAX_PASSES-1];
  logic [31:0]  lens_memory [0:2*MAX_PASSES-1];
  int           pass_count;
  int           op_base [0:MAX_PASSES-1];
  int           op_count [0:MAX_PASSES-1];
  int           res_base [0:MAX_PASSES-1];
  int           res_count [0:MAX_PASSES-1];

  function automatic logic [31:0] pass_kb(input int k);
    return cfg_memory[1 + 9*k];
  endfunction

  function automatic logic [31:0] pass_seq_count(input int k);
    return cfg_memory[2 + 9*k];
  endfunction

  function automatic logic [31:0] pass_inv_n(input int k);
    return cfg_memory[3 + 9*k];
  endfunction

  function automatic logic [31:0] pass_tile_first(input int k);
    return cfg_memory[4 + 9*k];
  endfunction

  function automatic logic [31:0] pass_tile_count(input int k);
    return cfg_memory[5 + 9*k];
  endfunction

  function automatic logic [31:0] pass_stall(input int k, input int p);
    return cfg_memory[6 + 9*k + p];
  endfunction

  function automatic int table_length(input int k);
    int count;
    count = int'(pass_seq_count(k));
    if (count < 1)
      count = 1;
    if (count > 64)
      count = 64;
    return count;
  endfunction

  task automatic load_case();
    int op_total;
    int res_total;
    for (int i = 0; i <= 9*MAX_PASSES; i++)
      cfg_memory[i] = 32'hffff_ffff;
    for (int i = 0; i < 2*MAX_PASSES; i++)
      lens_memory[i] = 32'hffff_ffff;
    $readmemh({case_dir, "/cfg.hex"}, cfg_memory);
    $readmemh({case_dir, "/lens.hex"}, lens_memory);
    $readmemh({case_dir, "/seq_end.hex"}, seq_end_memory);
    $readmemh({case_dir, "/op.hex"}, op_memory);
    $readmemh({case_dir, "/op_last.hex"}, op_last_memory);
    $readmemh({case_dir, "/res.hex"}, res_memory);
    $readmemh({case_dir, "/res_meta.hex"}, res_meta_memory);

    pass_count = int'(cfg_memory[0]);
    if (cfg_memory[0] === 32'hffff_ffff || pass_count < 1 || pass_count > MAX_PASSES) begin
      stop_reason = $sformatf("case %s: cannot read %s/cfg.hex or bad pass count", case_name, case_dir);
      stop_request = 1;
      pass_count = 0;
      return;
    end

    op_total = 0;
    res_total = 0;
    for (int k = 0; k < pass_count; k++) begin
      op_base[k] = op_total;
      res_base[k] = res_total;
      op_count[k] = int'(lens_memory[2*k]);
      res_count[k] = int'(lens_memory[2*k + 1]);
      if (op_count[k] != 1024 + 128 * int'(pass_tile_count(k)))
        report_error($sformatf("case %s pass %0d: %0d operand beats for %0d tiles", case_name, k,
                               op_count[k], pass_tile_count(k)));
      if (res_count[k] != 4096 + 256 * int'(pass_tile_count(k)))
        report_error($sformatf("case %s pass %0d: %0d result beats for %0d tiles", case_name, k,
                               res_count[k], pass_tile_count(k)));
      op_total = op_total + op_count[k];
      res_total = res_total + res_count[k];
    end
    if (op_total > OP_DEPTH || res_total > RES_DEPTH) begin
      stop_reason = $sformatf("case %s does not fit the bench memories", case_name);
      stop_request = 1;
      return;
    end
    if ($isunknown(op_memory[op_total - 1]) || $isunknown(res_memory[res_total - 1]) ||
        $isunknown(res_meta_memory[res_total - 1]))
      report_error($sformatf("case %s: vector files shorter than lens.hex says", case_name));
    $display("case %s: %0d passes, %0d operand beats, %0d result beats", case_name, pass_count,
             op_total, res_total);
  endtask

  // operand source
  int source_begin;
  int source_end;
  int source_command;
  int source_taken;
  int source_position;
  int source_stop;
  int source_flip;
  // a source on a reset of its own keeps its beat offered through a core reset
  bit source_own_reset;

  always @(posedge clk_core or negedge core_rst_n) begin : operand_source
    int next;
    if (!core_rst_n) begin
      if (!source_own_reset) begin
        source_valid <= 1'b0;
        source_position <= source_stop;
      end
    end else if (source_taken != source_command) begin
      source_taken <= source_command;
      source_position <= source_begin;
      source_stop <= source_end;
      source_valid <= 1'b0;
    end else begin
      next = source_position;
      if (source_valid && op_tready)
        next = source_position + 1;
      if (!source_valid || op_tready) begin
        if (next < source_stop && random_below(0, 100) >= gap_percent) begin
          source_valid <= 1'b1;
          source_data <= op_memory[next];
          source_last <= op_last_memory[next] ^ (next == source_flip);
        end else begin
          source_valid <= 1'b0;
        end
      end
      source_position <= next;
    end
  end

  function automatic bit source_idle();
    return source_taken == source_command && source_position >= source_stop && !source_valid;
  endfunction

  // result sink
  int     sink_begin;
  int     sink_end;
  int     sink_command;
  int     sink_taken;
  int     sink_position;
  int     sink_stop;
  int     long_stall_left;
  int     result_mismatches;
  longint dq_last_cycle [0:MAX_TILES-1];
  int     dq_last_count;
  logic   core_rst_sampled;

  always @(posedge clk_core)
    core_rst_sampled <= core_rst_n;

  function automatic string describe_result(input int position);
    int k;
    int offset;
    int tiles;
    int word;
    for (k = 0; k < pass_count; k++)
      if (position >= res_base[k] && position < res_base[k] + res_count[k])
        break;
    if (k >= pass_count)
      return "outside every pass";
    offset = position - res_base[k];
    tiles = int'(pass_tile_count(k));
    if (offset < 256 * tiles)
      return $sformatf("pass %0d dQ tile %0d row %0d quad %0d", k, int'(pass_tile_first(k)) + offset / 256,
                       (offset % 256) / 16, offset % 16);
    word = offset - 256 * tiles;
    return $sformatf("pass %0d %s key %0d quad %0d", k, word < 2048 ? "dK" : "dV",
                     int'(pass_kb(k) & 32'hff80) + (word % 2048) / 16, word % 16);
  endfunction

  function automatic void check_result_beat();
    logic [127:0] expected;
    logic [3:0]   meta;
    string        lanes;
    if (sink_position >= sink_stop) begin
      report_error($sformatf("unexpected result beat: data %h last %b user %0d", res_tdata, res_tlast,
                             res_tuser));
      return;
    end
    expected = res_memory[sink_position];
    meta = res_meta_memory[sink_position];
    if (res_tdata !== expected || res_tlast !== meta[2] || res_tuser !== meta[1:0]) begin
      result_mismatches = result_mismatches + 1;
      lanes = "";
      for (int e = 0; e < 4; e++)
        if (res_tdata[32*e +: 32] !== expected[32*e +: 32])
          lanes = {lanes, $sformatf(" e%0d", e)};
      report_error($sformatf("result beat %0d (%s): got %h last %b user %0d, expected %h last %b user %0d, elements differing:%s",
                             sink_position - sink_begin, describe_result(sink_position), res_tdata,
                             res_tlast, res_tuser, expected, meta[2], meta[1:0], lanes));
    end
    if (res_tuser == 2'd0 && res_tlast && dq_last_count < MAX_TILES) begin
      dq_last_cycle[dq_last_count] = cycle;
      dq_last_count = dq_last_count + 1;
    end
    sink_position = sink_position + 1;
  endfunction

  always @(posedge clk_core) begin : result_sink
    if (core_rst_sampled && res_tvalid === 1'b1 && res_tready)
      check_result_beat();
    if (!core_rst_n)
      sink_position = sink_stop;
    if (sink_taken != sink_command) begin
      sink_taken = sink_command;
      sink_position = sink_begin;
      sink_stop = sink_end;
    end

    if (long_stall_left > 0) begin
      long_stall_left = long_stall_left - 1;
      res_tready <= 1'b0;
    end else if (long_stalls && random_below(1, 1000) < 4) begin
      long_stall_left = 40 + random_below(1, 600);
      res_tready <= 1'b0;
    end else begin
      res_tready <= random_below(1, 100) < ready_percent;
    end
  end

  function automatic bit sink_idle();
    return sink_taken == sink_command && sink_position >= sink_stop;
  endfunction

  // result stream rules
  logic         result_held;
  logic [127:0] held_data;
  logic         held_last;
  logic [1:0]   held_user;

  always @(posedge clk_core) begin : result_protocol
    if (core_rst_sampled && result_held) begin
      if (res_tvalid !== 1'b1)
        report_error("res_tvalid withdrawn before its handshake");
      else if (res_tdata !== held_data || res_tlast !== held_last || res_tuser !== held_user)
        report_error("res_tdata, res_tlast or res_tuser changed while res_tvalid waited for res_tready");
    end
    result_held = core_rst_sampled && res_tvalid === 1'b1 && res_tready === 1'b0;
    held_data = res_tdata;
    held_last = res_tlast;
    held_user = res_tuser;
  end

  // outputs during a core reset and the clear after it
  int core_low_edges;
  int core_release_edges;

  always @(posedge clk_core) begin : reset_quiet
    if (!core_rst_n) begin
      if (core_low_edges >= 1 && (op_tready !== 1'b0 || res_tvalid !== 1'b0))
        report_error($sformatf("op_tready %b res_tvalid %b during core reset", op_tready, res_tvalid));
      core_low_edges = core_low_edges + 1;
      core_release_edges = 0;
    end else begin
      if (core_release_edges < 256 && (op_tready !== 1'b0 || res_tvalid !== 1'b0))
        report_error($sformatf("op_tready %b res_tvalid %b %0d cycles after core reset, before the clear ends",
                               op_tready, res_tvalid, core_release_edges));
      core_low_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges = core_release_edges + 1;
    end
  end

  // ahb-lite rules
  logic hresetn_sampled;
  int   hclk_low_edges;
  int   readyout_grace;
  bit   error_first_seen;
  int   readyout_low_run;

  bit   data_phase_open;

  always @(posedge hclk) begin : ahb_protocol
    if (!hresetn) begin
      if (hclk_low_edges >= readyout_grace && ahb_readyout !== 1'b1 && !data_phase_open)
        report_error("ahb_readyout low during hresetn with no transfer in its data phase");
      hclk_low_edges = hclk_low_edges + 1;
      readyout_low_run = 0;
    end else if (hresetn_sampled) begin
      hclk_low_edges = 0;
      readyout_grace = 1;
      if (ahb_readyout === 1'bx || ahb_resp === 1'bx)
        report_error("ahb_readyout or ahb_resp unknown");
      if (ahb_readyout !== 1'b1)
        readyout_low_run = readyout_low_run + 1;
      else
        readyout_low_run = 0;
      if (readyout_low_run == 200)
        report_error("ahb_readyout low for 200 hclk cycles");
    end

    // A transfer in its data phase when hresetn falls, or one captured in the reset, may end with
    // ERROR while hresetn is low, so the two cycles are judged at every edge after power-up.
    if (readyout_grace == 1) begin
      if (error_first_seen) begin
        if (ahb_resp !== 1'b1 || ahb_readyout !== 1'b1)
          report_error($sformatf("ERROR response lost its second cycle: resp %b readyout %b", ahb_resp,
                                 ahb_readyout));
        error_first_seen = 0;
      end else begin
        if (ahb_resp === 1'b1 && ahb_readyout === 1'b1)
          report_error("ERROR response without its first cycle");
        if (ahb_resp === 1'b1 && ahb_readyout === 1'b0)
          error_first_seen = 1;
      end
    end

    // data phase on the bus
    if (ahb_readyout === 1'b1)
      data_phase_open = ahb_sel === 1'b1 && ahb_trans[1] === 1'b1;
  end

  always @(posedge hclk)
    hresetn_sampled <= hresetn;

  // ahb-lite manager: a batch of transfers, pipelined
  logic        batch_sel [0:BATCH_DEPTH-1];
  logic [1:0]  batch_trans [0:BATCH_DEPTH-1];
  logic        batch_write [0:BATCH_DEPTH-1];
  logic [2:0]  batch_size [0:BATCH_DEPTH-1];
  logic [2:0]  batch_burst [0:BATCH_DEPTH-1];
  logic [31:0] batch_addr [0:BATCH_DEPTH-1];
  logic [31:0] batch_wdata [0:BATCH_DEPTH-1];
  bit          batch_accepted [0:BATCH_DEPTH-1];
  real         batch_accept_time [0:BATCH_DEPTH-1];
  bit          batch_done [0:BATCH_DEPTH-1];
  logic        batch_resp [0:BATCH_DEPTH-1];
  logic [31:0] batch_rdata [0:BATCH_DEPTH-1];
  int          batch_waits [0:BATCH_DEPTH-1];
  int          batch_length;
  bit          manager_busy;

  function automatic void batch_clear();
    batch_length = 0;
  endfunction

  function automatic void batch_add(input logic sel, input logic [1:0] trans, input logic write,
                                    input logic [2:0] size, input logic [2:0] burst,
                                    input logic [31:0] addr, input logic [31:0] wdata);
    if (batch_length >= BATCH_DEPTH) begin
      report_error("ahb batch overflow");
      return;
    end
    batch_sel[batch_length] = sel;
    batch_trans[batch_length] = trans;
    batch_write[batch_length] = write;
    batch_size[batch_length] = size;
    batch_burst[batch_length] = burst;
    batch_addr[batch_length] = addr;
    batch_wdata[batch_length] = wdata;
    batch_length = batch_length + 1;
  endfunction

  function automatic void batch_write_word(input logic [11:0] offset, input logic [31:0] value);
    batch_add(1'b1, NONSEQ, 1'b1, WORD, SINGLE, BLOCK_BASE | offset, value);
  endfunction

  function automatic void batch_read_word(input logic [11:0] offset);
    batch_add(1'b1, NONSEQ, 1'b0, WORD, SINGLE, BLOCK_BASE | offset, 32'h0);
  endfunction

  task automatic drive_address(input int index);
    if (index < batch_length) begin
      manager_sel = batch_sel[index];
      manager_trans = batch_trans[index];
      manager_write = batch_write[index];
      manager_size = batch_size[index];
      manager_burst = batch_burst[index];
      manager_addr = batch_addr[index];
      manager_prot = 4'b0011;
    end else begin
      manager_sel = 1'b0;
      manager_trans = IDLE;
      manager_write = 1'b0;
    end
  endtask

  // Outputs are sampled at the hclk edge and inputs change a skew after it.
  // Changing them at the edge itself races the design's flops in Verilator.
  task automatic batch_run();
    int address_index;
    int data_index;
    bit data_active;
    bit accept;
    if (manager_busy)
      report_error("ahb manager started twice");
    manager_busy = 1;
    for (int i = 0; i < batch_length; i++) begin
      batch_accepted[i] = 0;
      batch_done[i] = 0;
      batch_resp[i] = 1'b0;
      batch_rdata[i] = 32'h0;
      batch_waits[i] = 0;
    end
    address_index = 0;
    data_index = 0;
    data_active = 0;
    #(DRIVE_SKEW);
    drive_address(0);
    while (address_index < batch_length || data_active) begin
      @(posedge hclk);
      if (!hresetn) begin
        #(DRIVE_SKEW);
        drive_address(batch_length);
        break;
      end
      accept = 0;
      if (ahb_readyout === 1'b1) begin
        if (data_active) begin
          batch_done[data_index] = 1;
          batch_resp[data_index] = ahb_resp;
          batch_rdata[data_index] = ahb_rdata;
        end
        data_active = 0;
        if (address_index < batch_length) begin
          data_index = address_index;
          data_active = 1;
          batch_accepted[data_index] = 1;
          batch_accept_time[data_index] = $realtime;
          address_index = address_index + 1;
          accept = 1;
        end
      end else if (data_active) begin
        batch_waits[data_index] = batch_waits[data_index] + 1;
      end
      #(DRIVE_SKEW);
      if (accept)
        manager_wdata = batch_wdata[data_index];
      drive_address(address_index);
    end
    manager_busy = 0;
  endtask

  function automatic string batch_describe(input int i);
    return $sformatf("%s %s of offset %03h (size %0d, trans %0d)", batch_sel[i] ? "" : "unselected",
                     batch_write[i] ? "write" : "read", batch_addr[i][11:0], batch_size[i], batch_trans[i]);
  endfunction

  task automatic write_register(input logic [11:0] offset, input logic [31:0] value);
    batch_clear();
    batch_write_word(offset, value);
    batch_run();
    if (!batch_done[0] || batch_resp[0] !== 1'b0)
      report_error($sformatf("write of %h to offset %03h: done %0d resp %b", value, offset, batch_done[0],
                             batch_resp[0]));
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] value);
    batch_clear();
    batch_read_word(offset);
    batch_run();
    value = batch_rdata[0];
    if (!batch_done[0] || batch_resp[0] !== 1'b0)
      report_error($sformatf("read of offset %03h: done %0d resp %b", offset, batch_done[0], batch_resp[0]));
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(offset, value);
    if (value !== expected)
      report_error($sformatf("%s: offset %03h reads %h, expected %h", what, offset, value, expected));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REG_STATUS, status);
      if ((status & mask) === value)
        return;
      if (cycle - start > limit) begin
        report_error($sformatf("%s: STATUS %h after %0d cycles", what, status, cycle - start));
        return;
      end
      repeat (6) @(posedge clk_core);
    end
  endtask

  // offsets table contents known to the bench
  logic [15:0] seq_end_shadow [0:63];
  bit          seq_end_known [0:63];
  int          scratch_first;

  function automatic int scratch_entry(input int i);
    return scratch_first + (i % (64 - scratch_first));
  endfunction

  // reset pulses
  real core_fall_time;
  real core_rise_time;
  real bridge_fall_time;
  real bridge_rise_time;
  int  reset_rises;

  task automatic reset_pulse(input bit core, input bit bridge);
    real length;
    length = (core ? core_reset_min_ps : bridge_reset_min_ps) * 1.0e-3;
    #(delay_clear_of_edges(length));
    if (core) begin
      core_rst_n = 1'b0;
      core_fall_time = $realtime;
    end
    if (bridge) begin
      hresetn = 1'b0;
      bridge_fall_time = $realtime;
    end
    #(length);
    if (core) begin
      core_rst_n = 1'b1;
      core_rise_time = $realtime;
    end
    if (bridge) begin
      hresetn = 1'b1;
      bridge_rise_time = $realtime;
    end
    reset_rises = reset_rises + 1;
  endtask

  task automatic hclk_edges(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // a time in [from, to) for a reset to fall, 50 ps or more from every clock edge, as is its rise
  // length later; the search begins at start and wraps round to from
  function automatic real reset_time_in(input real from, input real to, input real start, input real length);
    real t;
    t = start;
    repeat (2) begin
      while (t < to) begin
        if (edge_distance(t) >= 0.05 && edge_distance(t + length) >= 0.05)
          return t;
        t = t + 0.007;
      end
      t = from;
    end
    return -1.0;
  endfunction

  // stream beats at the edges of a core reset
  // no beat may move at any of them, the first included, and neither op_tready nor res_tvalid may be
  // high there, in the power-up reset too
  int stream_reset_edges;

  always @(posedge clk_core) begin : reset_transfers
    if (!core_rst_n) begin
      stream_reset_edges = stream_reset_edges + 1;
      if (source_valid === 1'b1 && op_tready === 1'b1)
        report_error($sformatf("operand beat %0d of the source taken at clk_core edge %0d of a core reset, %0.3f ns after core_rst_n fell",
                               source_position - source_begin, stream_reset_edges, $realtime - core_fall_time));
      else if (stream_reset_edges == 1 && op_tready !== 1'b0)
        report_error($sformatf("op_tready %b at clk_core edge 1 of a core reset, %0.3f ns after core_rst_n fell",
                               op_tready, $realtime - core_fall_time));
      if (res_tvalid === 1'b1 && res_tready === 1'b1)
        report_error($sformatf("result beat (user %0d, last %b, data %h) sent at clk_core edge %0d of a core reset, %0.3f ns after core_rst_n fell",
                               res_tuser, res_tlast, res_tdata, stream_reset_edges, $realtime - core_fall_time));
      else if (stream_reset_edges == 1 && res_tvalid !== 1'b0)
        report_error($sformatf("res_tvalid %b at clk_core edge 1 of a core reset, %0.3f ns after core_rst_n fell",
                               res_tvalid, $realtime - core_fall_time));
    end else begin
      stream_reset_edges = 0;
    end
  end

  // the access that follows the end of a reset
  bit          first_done;
  logic        first_resp;
  logic [31:0] first_rdata;
  bit          first_in_time;
  int          first_in_time_count;
  int          first_late_count;

  task automatic first_access(input bit write, input logic [11:0] offset, input logic [31:0] value,
                              input bit one_edge_late);
    real rise;
    rise = $realtime;
    if (one_edge_late)
      @(posedge hclk);
    batch_clear();
    if (write)
      batch_write_word(offset, value);
    else
      batch_read_word(offset);
    batch_run();
    first_done = batch_done[0];
    first_resp = batch_resp[0];
    first_rdata = batch_rdata[0];
    first_in_time = batch_accepted[0] && batch_accept_time[0] - rise < (one_edge_late ? 2.0 : 1.0) * hclk_period;
    if (first_in_time)
      first_in_time_count = first_in_time_count + 1;
    else
      first_late_count = first_late_count + 1;
  endtask

  // After a core reset the first access may end either way: ERROR without
  // effect or OKAY with effect.  KB resets to zero, so it tells which.
  task automatic check_first_write_after_core_reset(input logic [31:0] value, input string what);
    logic [31:0] kb;
    if (!first_done) begin
      report_error($sformatf("%s: first access after reset did not complete", what));
      return;
    end
    read_register(REG_KB, kb);
    if (first_resp === 1'b0 && kb !== value)
      report_error($sformatf("%s: first write after reset got OKAY, KB reads %h, expected %h", what, kb, value));
    if (first_resp === 1'b1 && kb !== 32'h0)
      report_error($sformatf("%s: first write after reset got ERROR, KB reads %h, expected 0", what, kb));
  endtask

  // the dK/dV clear after a core reset: STATUS low, START ignored, then ready
  task automatic check_clear(input string what);
    logic [31:0] status;
    real rise;
    rise = core_rise_time;
    read_register(REG_STATUS, status);
    if (status[1:0] !== 2'b00)
      report_error($sformatf("%s: STATUS %h while dK and dV are cleared, expected busy and ready low", what,
                             status));
    write_register(REG_CTRL, 32'h1);
    wait_status(STATUS_READY, STATUS_READY, 600, {what, ": clear after core reset"});
    if (($realtime - rise) / core_period > 420.0)
      report_error($sformatf("%s: clear took %0.0f cycles", what, ($realtime - rise) / core_period));
    expect_register(REG_STATUS, STATUS_READY, {what, ": START during the clear must be ignored"});
  endtask

  task automatic check_reset_registers(input string what);
    int          i;
    logic [31:0] value;
    expect_register(REG_ID, ID_VALUE, what);
    expect_register(REG_SEQ_COUNT, 32'h1, what);
    expect_register(REG_INV_N, INV_N_RESET, what);
    expect_register(REG_TILE_FIRST, 32'h0, what);
    expect_register(REG_TILE_COUNT, 32'h0, what);
    for (int p = 0; p < 4; p++)
      expect_register(REG_STALL0 + 4*p, 32'h0, what);
    batch_clear();
    for (int e = 0; e < 64; e++)
      if (seq_end_known[e])
        batch_read_word(REG_SEQ_END + 4*e);
    batch_run();
    i = 0;
    for (int e = 0; e < 64; e++)
      if (seq_end_known[e]) begin
        value = batch_rdata[i];
        if (!batch_done[i] || batch_resp[i] !== 1'b0 || value !== {16'h0, seq_end_shadow[e]})
          report_error($sformatf("%s: SEQ_END[%0d] reads %h (resp %b), expected %h kept through the reset",
                                 what, e, value, batch_resp[i], seq_end_shadow[e]));
        i = i + 1;
      end
  endtask

  // one pass of the case
  int     pass_stall_sum;
  int     pass_tile_cycles;
  int     frame_flip_offset;

  task automatic program_pass(input int k, input bit write_table);
    int count;
    count = table_length(k);
    batch_clear();
    if (write_table)
      for (int e = 0; e < count; e++)
        batch_write_word(REG_SEQ_END + 4*e, {16'h0, seq_end_memory[64*k + e]});
    batch_write_word(REG_KB, pass_kb(k));
    batch_write_word(REG_SEQ_COUNT, pass_seq_count(k));
    batch_write_word(REG_INV_N, pass_inv_n(k));
    batch_write_word(REG_TILE_FIRST, pass_tile_first(k));
    batch_write_word(REG_TILE_COUNT, pass_tile_count(k));
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0)
        report_error($sformatf("pass %0d set-up: %s got done %0d resp %b", k, batch_describe(i), batch_done[i],
                               batch_resp[i]));
    if (write_table)
      for (int e = 0; e < count; e++) begin
        seq_end_shadow[e] = seq_end_memory[64*k + e];
        seq_end_known[e] = 1;
      end

    batch_clear();
    for (int e = 0; e < count; e++)
      batch_read_word(REG_SEQ_END + 4*e);
    batch_read_word(REG_KB);
    batch_read_word(REG_SEQ_COUNT);
    batch_read_word(REG_INV_N);
    batch_read_word(REG_TILE_FIRST);
    batch_read_word(REG_TILE_COUNT);
    batch_run();
    for (int e = 0; e < count; e++)
      if (batch_rdata[e] !== {16'h0, seq_end_memory[64*k + e]} || batch_resp[e] !== 1'b0)
        report_error($sformatf("pass %0d: SEQ_END[%0d] reads %h, expected %h", k, e, batch_rdata[e],
                               seq_end_memory[64*k + e]));
    if (batch_rdata[count] !== (pass_kb(k) & 32'hff80))
      report_error($sformatf("pass %0d: KB reads %h", k, batch_rdata[count]));
    if (batch_rdata[count + 1] !== (pass_seq_count(k) & 32'h7f))
      report_error($sformatf("pass %0d: SEQ_COUNT reads %h", k, batch_rdata[count + 1]));
    if (batch_rdata[count + 2] !== pass_inv_n(k))
      report_error($sformatf("pass %0d: INV_N reads %h", k, batch_rdata[count + 2]));
    if (batch_rdata[count + 3] !== (pass_tile_first(k) & 32'hfff))
      report_error($sformatf("pass %0d: TILE_FIRST reads %h", k, batch_rdata[count + 3]));
    if (batch_rdata[count + 4] !== (pass_tile_count(k) & 32'h1fff))
      report_error($sformatf("pass %0d: TILE_COUNT reads %h", k, batch_rdata[count + 4]));
  endtask

  task automatic start_pass(input int k);
    logic [31:0] status;
    dq_last_count = 0;
    sink_begin = res_base[k];
    sink_end = res_base[k] + res_count[k];
    sink_command = sink_command + 1;
    write_register(REG_CTRL, 32'h1);
    read_register(REG_STATUS, status);
    if (status[2:0] !== 3'b011)
      report_error($sformatf("pass %0d: STATUS %h after START, expected busy and ready", k, status));
    source_flip = frame_flip_offset < 0 ? -1 : op_base[k] + frame_flip_offset;
    source_begin = op_base[k];
    source_end = op_base[k] + op_count[k];
    source_command = source_command + 1;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_streams(input int k, output bit finished);
    longint      last_change;
    longint      last_poll;
    int          last_source;
    int          last_sink;
    logic [31:0] status;
    last_change = cycle;
    last_poll = cycle;
    last_source = source_position;
    last_sink = sink_position;
    finished = 0;
    while (!(source_idle() && sink_idle())) begin
      @(posedge clk_core);
      if (cycle - last_poll >= 2048) begin
        read_register(REG_STATUS, status);
        last_poll = cycle;
        if (status[0] !== 1'b1 && sink_position < sink_stop)
          report_error($sformatf("pass %0d: STATUS %h with %0d result beats still to come", k, status,
                                 sink_stop - sink_position));
        if (status[1] !== 1'b1 || (frame_flip_offset < 0 && status[2] !== 1'b0))
          report_error($sformatf("pass %0d: STATUS %h during the pass", k, status));
      end
      if (source_position != last_source || sink_position != last_sink) begin
        last_change = cycle;
        last_source = source_position;
        last_sink = sink_position;
      end
      if (cycle - last_change > 40000) begin
        report_error($sformatf("pass %0d: no beat for 40000 cycles, operand %0d of %0d, result %0d of %0d", k,
                               source_position - op_base[k], op_count[k], sink_position - res_base[k],
                               res_count[k]));
        return;
      end
    end
    finished = 1;
  endtask

  task automatic finish_pass(input int k, input logic [31:0] expected_status);
    logic [31:0] stall;
    wait_status(STATUS_BUSY, 32'h0, 3000, $sformatf("pass %0d: busy after the last result", k));
    repeat (16) @(posedge clk_core);
    expect_register(REG_STATUS, expected_status, $sformatf("pass %0d: STATUS after the pass", k));
    pass_stall_sum = 0;
    for (int p = 0; p < 4; p++) begin
      read_register(REG_STALL0 + 4*p, stall);
      pass_stall_sum = pass_stall_sum + int'(stall);
      if (stall !== pass_stall(k, p))
        report_error($sformatf("pass %0d: STALL%0d reads %0d, expected %0d", k, p, stall, pass_stall(k, p)));
    end
  endtask

  function automatic int steady_tile_cycles();
    longint interval;
    longint worst;
    worst = -1;
    for (int i = 1; i < dq_last_count; i++) begin
      interval = dq_last_cycle[i] - dq_last_cycle[i - 1];
      $display("tile interval %0d: %0d cycles", i, interval);
      if ((i >= 2 || dq_last_count == 2) && interval > worst)
        worst = interval;
    end
    return int'(worst);
  endfunction

  task automatic run_pass(input int k, input bit write_table);
    bit finished;
    logic [31:0] expected_status;
    program_pass(k, write_table);
    start_pass(k);
    wait_streams(k, finished);
    if (!finished)
      return;
    pass_tile_cycles = steady_tile_cycles();
    expected_status = STATUS_READY | (frame_flip_offset >= 0 ? STATUS_FRAME_ERROR : 32'h0);
    finish_pass(k, expected_status);
    $display("pass %0d done at cycle %0d, stall cycles %0d", k, cycle, pass_stall_sum);
  endtask

  // power-up: both resets together at their minimum length from a random state.
  // the pins fall just after time zero, because a pin that starts low gives no
  // edge and leaves the synchronizers random until a clock edge. assertions are
  // off until release, because the partitions' reset register has no reset and
  // stays random up to the first clk_core edge
  task automatic power_up();
    logic [31:0] kb_value;
    real length;
    length = core_reset_min_ps * 1.0e-3;
    $assertoff;
    #(0.05);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_fall_time = $realtime;
    bridge_fall_time = $realtime;
    #(length);
    #(delay_clear_of_edges(0.0));
    $asserton;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    core_rise_time = $realtime;
    bridge_rise_time = $realtime;
    kb_value = random_kb();
    first_access(1'b1, REG_KB, kb_value, 1'b0);
    hclk_edges(8);
    check_first_write_after_core_reset(kb_value, "power-up");
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 600, "clear after power-up");
    expect_register(REG_ID, ID_VALUE, "power-up");
  endtask

  task automatic check_reset_values();
    expect_register(REG_ID, ID_VALUE, "reset value");
    expect_register(REG_STATUS, STATUS_READY, "reset value");
    expect_register(REG_SEQ_COUNT, 32'h1, "reset value");
    expect_register(REG_INV_N, INV_N_RESET, "reset value");
    expect_register(REG_TILE_FIRST, 32'h0, "reset value");
    expect_register(REG_TILE_COUNT, 32'h0, "reset value");
    for (int p = 0; p < 4; p++)
      expect_register(REG_STALL0 + 4*p, 32'h0, "reset value");
  endtask

  task automatic set_scratch_entries();
    batch_clear();
    for (int e = scratch_first; e < 64; e++) begin
      seq_end_shadow[e] = random_half();
      seq_end_known[e] = 1;
      batch_write_word(REG_SEQ_END + 4*e, {16'h0, seq_end_shadow[e]});
    end
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0)
        report_error($sformatf("scratch set-up: %s got resp %b", batch_describe(i), batch_resp[i]));
  endtask

  // one transfer, alone on the bus, from address phase to its last data cycle
  int handshake_cycles;

  task automatic measure_handshake();
    real start;
    @(posedge hclk);
    batch_clear();
    batch_write_word(REG_SEQ_END + 4*scratch_entry(0), {16'h0, seq_end_shadow[scratch_entry(0)]});
    batch_run();
    start = batch_accept_time[0];
    @(posedge clk_core);
    handshake_cycles = 1 + int'(($realtime - start) / core_period);
    $display("one register write takes %0d hclk wait cycles, about %0d clk_core cycles", batch_waits[0],
             handshake_cycles);
  endtask

  // A reset is asserted in every clk_core cycle of a register access, from a
  // few cycles before its address phase to after its return to zero.
  int sweep_okay;
  int sweep_error;
  int sweep_cut;

  task automatic sweep_handshake(input bit core, input bit bridge, input bit write, input bit first_writes,
                                 input string what);
    int          entry;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] first_value;
    logic [31:0] value;
    real         delay;
    bit          sent_copied;
    bit          sent_accepted;
    real         sent_accept_time;
    bit          sent_done;
    logic        sent_resp;
    logic [31:0] sent_rdata;
    bit          late;
    bit          first_write;
    int          rises;
    bit          during_reset;
    string       where;

    sweep_okay = 0;
    sweep_error = 0;
    sweep_cut = 0;
    first_in_time_count = 0;
    first_late_count = 0;
    for (int offset = -6; offset <= 2 * handshake_cycles + 6; offset++) begin
      entry = scratch_entry(offset + 6);
      old_value = seq_end_shadow[entry];
      new_value = old_value ^ (16'h1 + 16'(random_below(2, 65535)));
      first_value = random_kb();
      first_write = first_writes && (core || random_below(2, 2) == 0);
      late = bridge && !core && (offset % 2 != 0);
      where = $sformatf("%s, %s at offset %0d", what, write ? "write" : "read", offset);
      sent_copied = 0;
      rises = reset_rises;

      @(posedge hclk);
      delay = 5.0 * hclk_period + offset * core_period + (0.1 + 0.8 * random_fraction(2)) * core_period;
      fork
        begin
          hclk_edges(4);
          batch_clear();
          if (write)
            batch_write_word(REG_SEQ_END + 4*entry, {16'h0, new_value});
          else
            batch_read_word(REG_SEQ_END + 4*entry);
          batch_run();
          sent_accepted = batch_accepted[0];
          sent_accept_time = batch_accept_time[0];
          sent_done = batch_done[0];
          sent_resp = batch_resp[0];
          sent_rdata = batch_rdata[0];
          sent_copied = 1;
        end
        begin
          #(delay);
          reset_pulse(core, bridge);
        end
        begin
          wait (reset_rises != rises);
          wait (sent_copied);
          if (first_write)
            first_access(1'b1, REG_KB, first_value, late);
          else
            first_access(1'b0, REG_ID, 32'h0, late);
        end
      join

      // the access cut by the reset
      during_reset = core && sent_accepted && sent_accept_time > core_fall_time &&
                     sent_accept_time < core_rise_time;
      if (sent_done && sent_resp === 1'b0)
        sweep_okay = sweep_okay + 1;
      else if (sent_done)
        sweep_error = sweep_error + 1;
      else
        sweep_cut = sweep_cut + 1;
      if (during_reset && !(sent_done && sent_resp === 1'b1))
        report_error($sformatf("%s: address phase during core reset did not end with ERROR", where));
      if (!core && sent_done && sent_resp !== 1'b0)
        report_error($sformatf("%s: ERROR without a core reset", where));
      if (!bridge && !sent_done)
        report_error($sformatf("%s: transfer never completed", where));

      hclk_edges(8);
      read_register(REG_SEQ_END + 4*entry, value);
      if (write) begin
        if (sent_done && sent_resp === 1'b0 && value !== {16'h0, new_value})
          report_error($sformatf("%s: OKAY write not found, SEQ_END[%0d] reads %h, expected %h", where, entry,
                                 value, new_value));
        else if (during_reset && value !== {16'h0, old_value})
          report_error($sformatf("%s: write refused during reset changed SEQ_END[%0d] to %h", where, entry,
                                 value));
        else if (value !== {16'h0, old_value} && value !== {16'h0, new_value})
          report_error($sformatf("%s: SEQ_END[%0d] reads %h, expected old %h or new %h", where, entry, value,
                                 old_value, new_value));
        seq_end_shadow[entry] = value[15:0];
      end else begin
        if (value !== {16'h0, old_value})
          report_error($sformatf("%s: SEQ_END[%0d] reads %h, expected %h", where, entry, value, old_value));
        if (sent_done && sent_resp === 1'b0 && sent_rdata !== {16'h0, old_value})
          report_error($sformatf("%s: cut read returned %h with OKAY, expected %h", where, sent_rdata,
                                 old_value));
      end

      // the access in the first cycle after the reset
      if (!first_done) begin
        report_error($sformatf("%s: access after the reset did not complete", where));
      end else if (core) begin
        if (first_write)
          check_first_write_after_core_reset(first_value, where);
        else if (first_resp === 1'b0 && first_rdata !== ID_VALUE)
          report_error($sformatf("%s: first read after reset returned %h with OKAY", where, first_rdata));
      end else begin
        if (first_resp !== 1'b0)
          report_error($sformatf("%s: first access after hresetn got ERROR", where));
        if (first_write)
          expect_register(REG_KB, first_value, {where, ": first write after hresetn"});
        else if (first_rdata !== ID_VALUE)
          report_error($sformatf("%s: first read after hresetn returned %h, expected ID", where,
                                 first_rdata));
      end
    end
    $display("%s sweep (%s): %0d OKAY, %0d ERROR, %0d cut by hresetn; %0d first accesses in their first cycle, %0d later",
             what, write ? "writes" : "reads", sweep_okay, sweep_error, sweep_cut, first_in_time_count,
             first_late_count);
  endtask

  // a core reset (with or without hresetn) in the middle of a pass
  localparam int CUT_LOAD = 0;
  localparam int CUT_DQ = 1;
  localparam int CUT_DRAIN = 2;

  task automatic cut_pass(input int k, input bit bridge, input int point, input bit write_table);
    longint start;
    logic [31:0] first_value;
    string what;
    int rises;
    what = $sformatf("%s during %s", bridge ? "both resets" : "core reset",
                     point == CUT_LOAD ? "block load" : point == CUT_DQ ? "dQ output" : "drain");
    program_pass(k, write_table);
    start_pass(k);
    start = cycle;
    while (cycle - start < 200000) begin
      @(posedge clk_core);
      if (point == CUT_LOAD && source_position >= op_base[k] + 300 + random_below(2, 200))
        break;
      if (point == CUT_DQ && sink_position >= res_base[k] + 100 + random_below(2, 100))
        break;
      if (point == CUT_DRAIN && sink_position >= res_base[k] + res_count[k] - 3000 + random_below(2, 1000))
        break;
    end
    if (cycle - start >= 200000)
      report_error({what, ": the pass never reached the point of the cut"});
    first_value = random_kb();
    rises = reset_rises;
    fork
      reset_pulse(1'b1, bridge);
      begin
        wait (reset_rises != rises);
        first_access(1'b1, REG_KB, first_value, 1'b0);
      end
    join
    hclk_edges(8);
    check_first_write_after_core_reset(first_value, what);
    check_clear(what);
    check_reset_registers(what);
    if (!source_idle() || !sink_idle())
      report_error({what, ": streams not abandoned"});
    $display("%s at cycle %0d checked", what, cycle);
  endtask

  // tests
  task automatic test_passes();
    int stall_total;
    stall_total = 0;
    for (int k = 0; k < pass_count; k++) begin
      run_pass(k, 1'b1);
      stall_total = stall_total + pass_stall_sum;
    end
    if (test_name == "ragged")
      $display("FIGURE acc_stalls %0d", stall_total);
  endtask

  task automatic test_workload();
    int worst;
    worst = -1;
    for (int k = 0; k < pass_count; k++) begin
      run_pass(k, 1'b1);
      if (pass_tile_cycles > worst)
        worst = pass_tile_cycles;
    end
    if (worst < 0) begin
      report_error("workload: fewer than two dQ packets, no tile interval measured");
    end else begin
      $display("FIGURE tile_cycles %0d", worst);
      $display("FIGURE lanes %0d", LANES);
      if (worst > TILE_CYCLES_LIMIT)
        report_error($sformatf("workload: %0d cycles per tile, above the %0d allowed", worst,
                               TILE_CYCLES_LIMIT));
      else if (worst != TILE_CYCLES_BUILT)
        report_error($sformatf("workload: %0d cycles per tile, where the built design takes %0d", worst,
                               TILE_CYCLES_BUILT));
    end
  endtask

  task automatic test_resets(input bit core, input bit bridge);
    string what;
    logic [31:0] value;
    bit finished;
    what = core && bridge ? "both resets" : core ? "core reset" : "hresetn";
    set_scratch_entries();
    measure_handshake();

    if (core) begin
      cut_pass(0, bridge, CUT_LOAD, 1'b1);
      cut_pass(0, bridge, CUT_DQ, 1'b0);
      if (!bridge)
        cut_pass(0, bridge, CUT_DRAIN, 1'b0);
      cut_streams(0, bridge, 1'b0, 0.2);
      cut_streams(0, bridge, 1'b0, 0.5);
      cut_streams(0, bridge, 1'b0, 0.8);
      cut_streams(0, bridge, 1'b1, bridge ? 0.7 : 0.3);
      sweep_handshake(core, bridge, 1'b1, 1'b1, what);
      sweep_handshake(core, bridge, 1'b0, 1'b1, what);
      wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 600, {what, ": clear after the sweep"});
      check_reset_registers({what, ": after the sweep"});
      run_pass(0, 1'b0);
    end else begin
      write_register(REG_KB, 32'h0000_0d80);
      write_register(REG_TILE_FIRST, 32'h0000_0123);
      sweep_handshake(core, bridge, 1'b1, 1'b1, {what, " while idle"});
      sweep_handshake(core, bridge, 1'b0, 1'b1, {what, " while idle"});
      expect_register(REG_TILE_FIRST, 32'h0000_0123, "hresetn must leave core registers alone");
      capture_sweep();
      open_phase_sweep();
      program_pass(0, 1'b1);
      start_pass(0);
      sweep_handshake(core, bridge, 1'b0, 1'b0, {what, " during a pass"});
      read_register(REG_STATUS, value);
      if (value[0] !== 1'b1 || sink_position >= res_base[0] + res_count[0])
        report_note("the pass ended before the hresetn sweep did");
      wait_streams(0, finished);
      if (finished)
        finish_pass(0, STATUS_READY);
    end
  endtask

  task automatic expect_table(input string what);
    int i;
    batch_clear();
    for (int e = 0; e < 64; e++)
      if (seq_end_known[e])
        batch_read_word(REG_SEQ_END + 4*e);
    batch_run();
    i = 0;
    for (int e = 0; e < 64; e++)
      if (seq_end_known[e]) begin
        if (!batch_done[i] || batch_resp[i] !== 1'b0 || batch_rdata[i] !== {16'h0, seq_end_shadow[e]})
          report_error($sformatf("%s: SEQ_END[%0d] reads %h (resp %b), expected %h", what, e, batch_rdata[i],
                                 batch_resp[i], seq_end_shadow[e]));
        i = i + 1;
      end
  endtask

  // one transfer from a manager on a reset of its own, which holds its data phase open until the
  // slave ends it, whatever hresetn does; IDLE follows it on the bus
  bit          single_sampled;
  real         single_sample_time;
  bit          single_done;
  real         single_end_time;
  logic        single_resp;
  logic [31:0] single_rdata;
  logic        single_before_readyout;
  logic        single_before_resp;

  task automatic single_transfer(input bit write, input logic [11:0] offset, input logic [31:0] value,
                                 input bit unselected, input int limit);
    int   edges;
    logic last_readyout;
    logic last_resp;
    single_sampled = 0;
    single_done = 0;
    single_resp = 1'bx;
    single_rdata = 32'hx;
    single_before_readyout = 1'bx;
    single_before_resp = 1'bx;
    #(DRIVE_SKEW);
    manager_sel = 1'b1;
    manager_trans = NONSEQ;
    manager_write = write;
    manager_size = WORD;
    manager_burst = SINGLE;
    manager_addr = BLOCK_BASE | offset;
    manager_prot = 4'b0011;

    // address phase
    edges = 0;
    while (!single_sampled && edges < limit) begin
      @(posedge hclk);
      edges = edges + 1;
      if (ahb_readyout === 1'b1) begin
        single_sampled = 1;
        single_sample_time = $realtime;
        last_readyout = ahb_readyout;
        last_resp = ahb_resp;
      end
    end
    #(DRIVE_SKEW);
    manager_wdata = value;
    manager_sel = !unselected;
    manager_trans = unselected ? NONSEQ : IDLE;
    manager_write = 1'b0;
    if (!single_sampled)
      return;

    // data phase
    edges = 0;
    while (!single_done && edges < limit) begin
      @(posedge hclk);
      edges = edges + 1;
      if (ahb_readyout === 1'b1) begin
        single_done = 1;
        single_end_time = $realtime;
        single_resp = ahb_resp;
        single_rdata = ahb_rdata;
        single_before_readyout = last_readyout;
        single_before_resp = last_resp;
      end
      last_readyout = ahb_readyout;
      last_resp = ahb_resp;
    end
  endtask

  function automatic int edge_from_fall(input real t);
    return int'($floor((t - bridge_fall_time) / hclk_period + 1.0e-6)) + 1;
  endfunction

  function automatic string single_ending();
    if (!single_done)
      return "";
    return $sformatf("ended at edge %0d with ahb_resp %b (the edge before: ahb_readyout %b ahb_resp %b)",
                     edge_from_fall(single_end_time), single_resp, single_before_readyout, single_before_resp);
  endfunction

  // Transfers sampled while the bridge is held in reset, from just before hresetn falls to just
  // after its synchronizer lets go, with IDLE behind them. KB holds 0x80 and the write carries 0x100.
  // A write sampled in the reset ends OKAY and takes effect, or ends with a two-cycle ERROR and has
  // none; one sampled before the fall may take effect either way. An OKAY read returns KB.
  int capture_okay;
  int capture_error;
  int capture_faults;

  task automatic capture_case(input int sample, input bit write, input bit unselected);
    localparam logic [31:0] OLD_KB = 32'h0000_0080;
    localparam logic [31:0] NEW_KB = 32'h0000_0100;
    real         t0;
    real         fall;
    real         length;
    logic [31:0] kb;
    int          errors;
    string       action;
    string       idle;
    string       what;

    action = "read";
    if (write)
      action = "write of 00000100";
    idle = "IDLE";
    if (unselected)
      idle = "unselected";
    write_register(REG_KB, OLD_KB);
    expect_register(REG_KB, OLD_KB, "capture set-up");
    expect_register(REG_ID, ID_VALUE, "capture set-up");
    errors = error_count;

    // edge 1 is the first with hresetn low, three edges after t0
    manager_own_reset = 1;
    @(posedge hclk);
    t0 = $realtime;
    length = bridge_reset_min_ps * 1.0e-3;
    fall = reset_time_in(t0 + 2.1 * hclk_period, t0 + 2.9 * hclk_period,
                         t0 + (2.1 + 0.8 * random_fraction(2)) * hclk_period, length);
    if (fall < 0.0) begin
      report_error("capture: no time for hresetn clear of the clock edges");
      manager_own_reset = 0;
      return;
    end
    fork
      begin
        #(fall - $realtime);
        reset_pulse(1'b0, 1'b1);
      end
      begin
        hclk_edges(sample + 1);
        single_transfer(write, REG_KB, NEW_KB, unselected, 64);
      end
    join
    hclk_edges(4);
    manager_own_reset = 0;

    what = $sformatf("hresetn capture: %s to KB (%s behind it) sampled at hclk edge %0d, hresetn low at edges 1 to %0d",
                     action, idle,
                     single_sampled ? edge_from_fall(single_sample_time) : sample,
                     edge_from_fall(bridge_rise_time) - 1);
    read_register(REG_KB, kb);
    if (!single_sampled) begin
      report_error({what, ": address phase never sampled"});
    end else if (!single_done) begin
      report_error({what, ": data phase never ended"});
    end else if (single_resp === 1'b1 && (single_before_readyout !== 1'b0 || single_before_resp !== 1'b1)) begin
      report_error($sformatf("%s: %s, an ERROR without its first cycle", what, single_ending()));
    end else if (single_resp !== 1'b0 && single_resp !== 1'b1) begin
      report_error($sformatf("%s: %s, unknown response", what, single_ending()));
    end else if (single_resp === 1'b1 && edge_from_fall(single_sample_time) >= edge_from_fall(bridge_rise_time)
                 && edge_from_fall(single_sample_time) <= edge_from_fall(bridge_rise_time) + 2) begin
      report_error($sformatf("%s: %s, a transfer sampled in the first three edges after hresetn rises must be served",
                             what, single_ending()));
    end else if (write) begin
      if (single_resp === 1'b0 && kb !== NEW_KB)
        report_error($sformatf("%s: %s, KB reads %h: an OKAY write must take effect", what, single_ending(), kb));
      else if (single_resp === 1'b1 && edge_from_fall(single_sample_time) >= 1 && kb !== OLD_KB)
        report_error($sformatf("%s: %s, KB reads %h: a write sampled in the reset and refused must have no effect",
                               what, single_ending(), kb));
      else if (kb !== OLD_KB && kb !== NEW_KB)
        report_error($sformatf("%s: %s, KB reads %h, neither %h nor %h", what, single_ending(), kb, OLD_KB, NEW_KB));
    end else begin
      if (single_resp === 1'b0 && single_rdata !== OLD_KB)
        report_error($sformatf("%s: %s, ahb_rdata %h: an OKAY read must return KB's %h", what, single_ending(),
                               single_rdata, OLD_KB));
      else if (kb !== OLD_KB)
        report_error($sformatf("%s: KB reads %h after a read, expected %h", what, kb, OLD_KB));
    end
    if (single_done && single_resp === 1'b0)
      capture_okay = capture_okay + 1;
    if (single_done && single_resp === 1'b1)
      capture_error = capture_error + 1;
    if (error_count != errors)
      capture_faults = capture_faults + 1;
  endtask

  task automatic capture_sweep();
    int cases;
    capture_okay = 0;
    capture_error = 0;
    capture_faults = 0;
    cases = 0;
    for (int sample = -1; sample <= int'(bridge_reset_min_ps / hclk_period_ps) + 3; sample++)
      for (int kind = 0; kind < 2; kind++) begin
        capture_case(sample, kind == 0, (sample + kind) % 2 != 0);
        cases = cases + 1;
      end
    expect_register(REG_TILE_FIRST, 32'h0000_0123, "hresetn capture sweep must leave TILE_FIRST alone");
    expect_table("hresetn capture sweep");
    $display("hresetn capture sweep: %0d transfers, %0d OKAY, %0d ERROR, %0d broke a rule", cases, capture_okay,
             capture_error, capture_faults);
  endtask

`ifdef BENCH_FAULTS
  // fault injection
  // the hook forces a net inside the bridge, which the sign-off bench rules and the netlists do not
  // allow, so it is built only with BENCH_FAULTS defined (make bench-selftest) and armed by +fault=NAME.
  // bridge_refuse_after_reset holds core_up_sync low from a capture transfer sampled in the first three
  // hclk edges after hresetn rises until its ERROR begins, so the bridge refuses it as with the core
  // down. the hresetn sweep's first accesses are spared, because their own check would fail first
  string fault_name;

  initial begin : fault_hook
    #(DRIVE_SKEW);
    if ($value$plusargs("fault=%s", fault_name)) begin
      if (fault_name != "bridge_refuse_after_reset") begin
        report_error({"unknown fault ", fault_name});
      end else begin
        report_note({"fault ", fault_name, " armed"});
        forever begin
          @(posedge hresetn);
          for (int e = 1; e <= 3; e++) begin
            @(posedge hclk);
            if (manager_own_reset && ahb_sel === 1'b1 && ahb_trans[1] === 1'b1 && ahb_ready === 1'b1) begin
              report_note($sformatf("fault %s: transfer sampled at hclk edge %0d after hresetn rose is refused",
                                    fault_name, e));
              #(DRIVE_SKEW);
              force dut.u_bridge.core_up_sync = 1'b0;
              repeat (16) begin
                @(posedge hclk);
                if (ahb_resp === 1'b1)
                  break;
              end
              release dut.u_bridge.core_up_sync;
              break;
            end
          end
        end
      end
    end
  end
`endif

  // Transfers in their data phase when hresetn falls. INV_N holds a random value and the bridge's
  // read data holds ID. OKAY is for a write that a later read finds and for a read that returns
  // INV_N; a transfer that the bridge does not complete ends with a two-cycle ERROR, and a write
  // so ended may have taken effect. INV_N reads old or new, and the other registers keep theirs.
  int open_okay;
  int open_error;
  int open_faults;

  task automatic open_phase_case(input int slot, input real fraction, input bit write);
    real         t0;
    real         fall;
    real         length;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          errors;
    int          ending;
    string       action;
    string       response;
    string       what;

    old_value = random_word(2);
    new_value = ~old_value;
    write_register(REG_INV_N, old_value);
    expect_register(REG_ID, ID_VALUE, "data phase set-up");
    errors = error_count;

    // the address phase is sampled at t0 + 1 period, edge N
    manager_own_reset = 1;
    @(posedge hclk);
    t0 = $realtime;
    length = bridge_reset_min_ps * 1.0e-3;
    fall = reset_time_in(t0 + (1.1 + slot) * hclk_period, t0 + (1.9 + slot) * hclk_period,
                         t0 + (1.1 + slot + 0.8 * fraction) * hclk_period, length);
    if (fall < 0.0) begin
      report_error("data phase: no time for hresetn clear of the clock edges");
      manager_own_reset = 0;
      return;
    end
    fork
      begin
        #(fall - $realtime);
        reset_pulse(1'b0, 1'b1);
      end
      single_transfer(write, REG_INV_N, new_value, slot % 2 != 0, 64);
    join
    hclk_edges(4);
    manager_own_reset = 0;

    ending = single_done ? int'(($floor((single_end_time - single_sample_time) / hclk_period + 0.5))) : -1;
    action = "read";
    if (write)
      action = $sformatf("write of %h over %h", new_value, old_value);
    response = "OKAY";
    if (single_resp === 1'b1)
      response = "ERROR";
    what = $sformatf("hresetn in a data phase: %s to INV_N sampled at edge N, hresetn fell %0.3f ns after edge N+%0d and rose after edge N+%0d",
                     action,
                     fall - single_sample_time - slot * hclk_period, slot,
                     int'($floor((bridge_rise_time - single_sample_time) / hclk_period)));
    read_register(REG_INV_N, value);
    if (!single_sampled || single_sample_time > t0 + 1.5 * hclk_period) begin
      report_error({what, ": address phase not sampled at edge N"});
    end else if (!single_done) begin
      report_error({what, ": data phase never ended"});
    end else if (single_resp === 1'b1 && (single_before_readyout !== 1'b0 || single_before_resp !== 1'b1)) begin
      report_error($sformatf("%s: ERROR at edge N+%0d without its first cycle (the edge before: ahb_readyout %b ahb_resp %b)",
                             what, ending, single_before_readyout, single_before_resp));
    end else if (single_resp !== 1'b0 && single_resp !== 1'b1) begin
      report_error($sformatf("%s: unknown response at edge N+%0d", what, ending));
    end else if (write) begin
      if (single_resp === 1'b0 && value !== new_value)
        report_error($sformatf("%s: OKAY at edge N+%0d, INV_N reads %h: an OKAY write must have been performed",
                               what, ending, value));
      else if (value !== old_value && value !== new_value)
        report_error($sformatf("%s: %s at edge N+%0d, INV_N reads %h, neither old nor new", what, response,
                               ending, value));
    end else begin
      if (single_resp === 1'b0 && single_rdata !== old_value)
        report_error($sformatf("%s: OKAY at edge N+%0d with ahb_rdata %h: an OKAY read must return INV_N's %h",
                               what, ending, single_rdata, old_value));
      else if (value !== old_value)
        report_error($sformatf("%s: INV_N reads %h after a read, expected %h", what, value, old_value));
    end
    expect_register(REG_KB, 32'h0000_0d80, {what, ": KB must be left alone"});
    expect_register(REG_SEQ_COUNT, 32'h0000_0005, {what, ": SEQ_COUNT must be left alone"});
    expect_register(REG_TILE_FIRST, 32'h0000_0123, {what, ": TILE_FIRST must be left alone"});
    expect_register(REG_TILE_COUNT, 32'h0000_0007, {what, ": TILE_COUNT must be left alone"});
    if (single_done && single_resp === 1'b0)
      open_okay = open_okay + 1;
    if (single_done && single_resp === 1'b1)
      open_error = open_error + 1;
    if (error_count != errors)
      open_faults = open_faults + 1;
  endtask

  task automatic open_phase_sweep();
    int cases;
    open_okay = 0;
    open_error = 0;
    open_faults = 0;
    cases = 0;
    write_register(REG_KB, 32'h0000_0d80);
    write_register(REG_SEQ_COUNT, 32'h0000_0005);
    write_register(REG_TILE_COUNT, 32'h0000_0007);
    for (int slot = 0; slot < 6; slot++)
      for (int third = 0; third < 3; third++)
        for (int kind = 0; kind < 2; kind++) begin
          open_phase_case(slot, (third + random_fraction(2)) / 3.0, kind == 0);
          cases = cases + 1;
        end
    expect_table("hresetn data phase sweep");
    $display("hresetn data phase sweep: %0d transfers, %0d OKAY, %0d ERROR, %0d broke a rule", cases, open_okay,
             open_error, open_faults);
  endtask

  // Core resets that fall inside a clk_core cycle at whose end a beat would move. The source is on
  // a reset of its own and offers a beat in every cycle. On the result side a stall first fills
  // the result buffers, so that the sink then takes a beat in every cycle.
  task automatic cut_streams(input int k, input bit bridge, input bit result_side, input real fraction);
    int     saved_gap;
    int     saved_ready;
    longint start;
    int     moved;
    real    fall;
    string  reset;
    string  stream;
    string  what;

    reset = "core reset";
    if (bridge)
      reset = "both resets";
    stream = "a block load beat moves";
    if (result_side)
      stream = "a dQ beat moves";
    what = $sformatf("%s at %0.2f of a cycle in which %s", reset, fraction, stream);
    saved_gap = gap_percent;
    saved_ready = ready_percent;
    gap_percent = 0;
    ready_percent = 100;
    source_own_reset = 1;
    program_pass(k, 1'b1);
    start_pass(k);

    // the edge before the cycle of the fall
    start = cycle;
    moved = 0;
    if (!result_side) begin
      while (cycle - start < 20000 && !(moved >= 32 && source_position - source_begin >= 256)) begin
        @(posedge clk_core);
        moved = (source_valid === 1'b1 && op_tready === 1'b1) ? moved + 1 : 0;
      end
    end else begin
      while (cycle - start < 60000 && sink_position - sink_begin < 64)
        @(posedge clk_core);
      long_stall_left = 400;
      while (long_stall_left > 0)
        @(posedge clk_core);
      while (cycle - start < 60000 && moved < 2) begin
        @(posedge clk_core);
        moved = (res_tvalid === 1'b1 && res_tready === 1'b1) ? moved + 1 : 0;
      end
    end
    if (cycle - start >= (result_side ? 60000 : 20000))
      report_error({what, ": the stream never moved a beat in every cycle"});

    fall = reset_time_in($realtime + 0.1 * core_period, $realtime + 0.9 * core_period,
                         $realtime + fraction * core_period, core_reset_min_ps * 1.0e-3);
    if (fall < 0.0) begin
      report_error({what, ": no time for the reset clear of the clock edges"});
    end else begin
      #(fall - $realtime);
      reset_pulse(1'b1, bridge);
    end

    // withdraw the offered beat
    source_own_reset = 0;
    source_begin = source_end;
    source_command = source_command + 1;
    gap_percent = saved_gap;
    ready_percent = saved_ready;

    // accesses within 8 hclk cycles of the core reset's end may end either way
    hclk_edges(12);
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 600, {what, ": clear after the reset"});
    if (!source_idle() || !sink_idle())
      report_error({what, ": streams not abandoned"});
    $display("%s at cycle %0d checked", what, cycle);
  endtask

  task automatic test_protocol();
    logic [31:0] value;
    logic [31:0] kb;
    int          s0;
    int          s1;
    int          s2;
    int          bad_offsets [0:8];
    logic [2:0]  bad_sizes [0:8];
    bit          finished;

    check_reset_values();
    set_scratch_entries();
    s0 = scratch_entry(0);
    s1 = scratch_entry(1);
    s2 = scratch_entry(2);

    // field widths
    batch_clear();
    batch_write_word(REG_KB, 32'hffff_ffff);
    batch_write_word(REG_SEQ_COUNT, 32'hffff_ffff);
    batch_write_word(REG_INV_N, 32'hffff_ffff);
    batch_write_word(REG_TILE_FIRST, 32'hffff_ffff);
    batch_write_word(REG_TILE_COUNT, 32'hffff_ffff);
    batch_write_word(REG_SEQ_END + 4*s0, 32'hffff_ffff);
    batch_run();
    expect_register(REG_KB, 32'h0000_ff80, "KB width");
    expect_register(REG_SEQ_COUNT, 32'h0000_007f, "SEQ_COUNT width");
    expect_register(REG_INV_N, 32'hffff_ffff, "INV_N width");
    expect_register(REG_TILE_FIRST, 32'h0000_0fff, "TILE_FIRST width");
    expect_register(REG_TILE_COUNT, 32'h0000_1fff, "TILE_COUNT width");
    expect_register(REG_SEQ_END + 4*s0, 32'h0000_ffff, "SEQ_END width");
    seq_end_shadow[s0] = 16'hffff;
    write_register(REG_SEQ_COUNT, 32'h0);
    expect_register(REG_SEQ_COUNT, 32'h0, "SEQ_COUNT zero reads as written");

    // read-only and unmapped offsets
    batch_clear();
    batch_write_word(REG_ID, 32'h0);
    batch_write_word(REG_STATUS, 32'hffff_ffff);
    for (int p = 0; p < 4; p++)
      batch_write_word(REG_STALL0 + 4*p, 32'h0000_ffff);
    batch_write_word(12'h030, 32'h1234_5678);
    batch_write_word(12'h0fc, 32'h1234_5678);
    batch_write_word(12'h200, 32'h0000_5555);
    batch_write_word(12'h200 + 4*s1, 32'h0000_5555);
    batch_write_word(12'h80c, 32'h0000_ff00);
    batch_write_word(12'hffc, 32'hffff_ffff);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0)
        report_error($sformatf("%s: resp %b, expected OKAY", batch_describe(i), batch_resp[i]));
    expect_register(REG_ID, ID_VALUE, "ID is read-only");
    expect_register(REG_STATUS, STATUS_READY, "STATUS is read-only");
    for (int p = 0; p < 4; p++)
      expect_register(REG_STALL0 + 4*p, 32'h0, "STALL is read-only");
    expect_register(REG_KB, 32'h0000_ff80, "unmapped write must not reach KB");
    expect_register(REG_SEQ_END + 4*s1, {16'h0, seq_end_shadow[s1]}, "unmapped write must not reach SEQ_END");
    expect_register(12'h030, 32'h0, "unmapped offset");
    expect_register(12'h0fc, 32'h0, "unmapped offset");
    expect_register(12'h200, 32'h0, "unmapped offset");
    expect_register(12'h80c, 32'h0, "unmapped offset");
    expect_register(12'hffc, 32'h0, "unmapped offset");

    // sizes and alignment other than a word get a two-cycle ERROR
    write_register(REG_KB, 32'h0000_0180);
    bad_offsets = '{REG_KB, REG_KB, REG_KB, REG_KB + 1, REG_KB + 2, REG_KB + 3, REG_KB + 2, REG_KB + 1, REG_KB};
    bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd2, 3'd2, 3'd2, 3'd1, 3'd0, 3'd4};
    for (int i = 0; i < 9; i++) begin
      batch_clear();
      batch_add(1'b1, NONSEQ, 1'b1, bad_sizes[i], SINGLE, BLOCK_BASE | bad_offsets[i], 32'hffff_ffff);
      batch_add(1'b1, NONSEQ, 1'b0, bad_sizes[i], SINGLE, BLOCK_BASE | bad_offsets[i], 32'h0);
      batch_run();
      for (int j = 0; j < 2; j++)
        if (!batch_done[j] || batch_resp[j] !== 1'b1 || batch_waits[j] < 1)
          report_error($sformatf("%s: done %0d resp %b after %0d waits, expected a two-cycle ERROR",
                                 batch_describe(j), batch_done[j], batch_resp[j], batch_waits[j]));
    end
    expect_register(REG_KB, 32'h0000_0180, "refused writes must leave KB alone");

    // IDLE and BUSY get a zero-wait OKAY, unselected transfers do nothing
    batch_clear();
    batch_add(1'b1, IDLE, 1'b1, WORD, SINGLE, BLOCK_BASE | REG_KB, 32'h0000_ff00);
    batch_add(1'b1, BUSY, 1'b1, WORD, INCR, BLOCK_BASE | REG_KB, 32'h0000_ff00);
    batch_add(1'b0, NONSEQ, 1'b1, WORD, SINGLE, BLOCK_BASE | REG_KB, 32'h0000_ff00);
    batch_add(1'b1, IDLE, 1'b0, WORD, SINGLE, BLOCK_BASE | REG_KB, 32'h0);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0 || (batch_sel[i] && batch_waits[i] != 0))
        report_error($sformatf("%s: resp %b after %0d waits, expected a zero-wait OKAY", batch_describe(i),
                               batch_resp[i], batch_waits[i]));
    expect_register(REG_KB, 32'h0000_0180, "IDLE, BUSY or unselected transfer changed KB");

    // an INCR burst with a BUSY cycle, SEQ taken as NONSEQ
    batch_clear();
    batch_add(1'b1, NONSEQ, 1'b1, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s0), 32'h0000_1111);
    batch_add(1'b1, BUSY, 1'b1, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s1), 32'h0000_9999);
    batch_add(1'b1, SEQ, 1'b1, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s1), 32'h0000_2222);
    batch_add(1'b1, SEQ, 1'b1, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s2), 32'h0000_3333);
    batch_add(1'b1, NONSEQ, 1'b0, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s0), 32'h0);
    batch_add(1'b1, SEQ, 1'b0, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s1), 32'h0);
    batch_add(1'b1, BUSY, 1'b0, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s2), 32'h0);
    batch_add(1'b1, SEQ, 1'b0, WORD, INCR, BLOCK_BASE | (REG_SEQ_END + 4*s2), 32'h0);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0 || (batch_trans[i] == BUSY && batch_waits[i] != 0))
        report_error($sformatf("burst %s: resp %b after %0d waits", batch_describe(i), batch_resp[i],
                               batch_waits[i]));
    if (batch_rdata[4] !== 32'h1111 || batch_rdata[5] !== 32'h2222 || batch_rdata[7] !== 32'h3333)
      report_error($sformatf("burst read back %h %h %h, expected 1111 2222 3333", batch_rdata[4], batch_rdata[5],
                             batch_rdata[7]));
    seq_end_shadow[s0] = 16'h1111;
    seq_end_shadow[s1] = 16'h2222;
    seq_end_shadow[s2] = 16'h3333;

    // pipelined transfers with a refused one in between
    batch_clear();
    batch_write_word(REG_KB, 32'h0000_0280);
    batch_read_word(REG_KB);
    batch_add(1'b1, NONSEQ, 1'b1, 3'd1, SINGLE, BLOCK_BASE | REG_KB, 32'h0000_ff80);
    batch_read_word(REG_KB);
    batch_write_word(REG_INV_N, 32'h3c00_0000);
    batch_add(1'b1, NONSEQ, 1'b0, WORD, SINGLE, BLOCK_BASE | (REG_INV_N + 2), 32'h0);
    batch_read_word(REG_INV_N);
    batch_read_word(REG_ID);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== (i == 2 || i == 5))
        report_error($sformatf("pipelined %s: resp %b", batch_describe(i), batch_resp[i]));
    if (batch_rdata[1] !== 32'h280 || batch_rdata[3] !== 32'h280 || batch_rdata[6] !== 32'h3c00_0000 ||
        batch_rdata[7] !== ID_VALUE)
      report_error($sformatf("pipelined reads returned %h %h %h %h", batch_rdata[1], batch_rdata[3],
                             batch_rdata[6], batch_rdata[7]));

    // a pass with a misplaced op_tlast: data is taken by count
    frame_flip_offset = 5;
    program_pass(0, 1'b1);
    start_pass(0);
    repeat (200) @(posedge clk_core);
    batch_clear();
    batch_write_word(REG_KB, pass_kb(0) ^ 32'h0000_0080);
    batch_write_word(REG_SEQ_COUNT, pass_seq_count(0) ^ 32'h1);
    batch_write_word(REG_INV_N, 32'h4000_0000);
    batch_write_word(REG_TILE_FIRST, pass_tile_first(0) ^ 32'h1);
    batch_write_word(REG_TILE_COUNT, pass_tile_count(0) + 32'h1);
    batch_write_word(REG_SEQ_END, {16'h0, ~seq_end_memory[0]});
    batch_write_word(REG_CTRL, 32'h1);
    batch_run();
    for (int i = 0; i < batch_length; i++)
      if (!batch_done[i] || batch_resp[i] !== 1'b0)
        report_error($sformatf("while busy, %s: resp %b, expected OKAY", batch_describe(i), batch_resp[i]));
    expect_register(REG_KB, pass_kb(0) & 32'hff80, "KB write while busy must be ignored");
    expect_register(REG_SEQ_COUNT, pass_seq_count(0) & 32'h7f, "SEQ_COUNT write while busy must be ignored");
    expect_register(REG_INV_N, pass_inv_n(0), "INV_N write while busy must be ignored");
    expect_register(REG_TILE_FIRST, pass_tile_first(0) & 32'hfff, "TILE_FIRST write while busy must be ignored");
    expect_register(REG_TILE_COUNT, pass_tile_count(0) & 32'h1fff, "TILE_COUNT write while busy must be ignored");
    expect_register(REG_SEQ_END, {16'h0, seq_end_memory[0]}, "SEQ_END write while busy must be ignored");
    wait_streams(0, finished);
    if (finished)
      finish_pass(0, STATUS_READY | STATUS_FRAME_ERROR);
    $display("pass 0 with a misplaced op_tlast done at cycle %0d", cycle);

    // START clears the frame error, and the drained dK and dV start again from zero
    frame_flip_offset = -1;
    for (int k = 0; k < pass_count; k++)
      run_pass(k, 1'b1);
  endtask

  // main
  initial begin : main
    error_count = 0;
    first_error = "";
    stop_request = 0;
    stop_reason = "";
    concluded = 0;
    cycle = 0;
    hclk_cycle = 0;

    clk_core = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    source_valid = 1'b0;
    source_last = 1'b0;
    source_data = '0;
    res_tready = 1'b0;
    manager_sel = 1'b0;
    manager_addr = 32'h0;
    manager_trans = IDLE;
    manager_write = 1'b0;
    manager_size = WORD;
    manager_burst = SINGLE;
    manager_prot = 4'b0011;
    manager_wdata = 32'h0;
    manager_busy = 0;
    manager_own_reset = 0;
    batch_length = 0;
    source_begin = 0;
    source_end = 0;
    source_command = 0;
    source_taken = 0;
    source_position = 0;
    source_stop = 0;
    source_flip = -1;
    source_own_reset = 0;
    frame_flip_offset = -1;
    sink_begin = 0;
    sink_end = 0;
    sink_command = 0;
    sink_taken = 0;
    sink_position = 0;
    sink_stop = 0;
    long_stall_left = 0;
    result_mismatches = 0;
    dq_last_count = 0;
    result_held = 0;
    core_rst_sampled = 1'b0;
    hresetn_sampled = 1'b0;
    core_low_edges = 0;
    core_release_edges = 0;
    hclk_low_edges = 0;
    data_phase_open = 0;
    stream_reset_edges = 0;
    // the bridge's state and capture flops start unknown, so ahb_readyout may
    // be low until the fifth hclk edge of the power-up reset
    readyout_grace = 5;
    error_first_seen = 0;
    readyout_low_run = 0;
    reset_rises = 0;
    first_in_time_count = 0;
    first_late_count = 0;
    for (int e = 0; e < 64; e++) begin
      seq_end_shadow[e] = 16'h0;
      seq_end_known[e] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (test_name == "core_reset" || test_name == "ahb_reset" || test_name == "both_resets" ||
        test_name == "backpressure" || test_name == "protocol")
      case_name = "small";
    else
      case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {case_root, "/", case_name};

    random_state[0] = 32'h1234_5677 ^ (seed * 32'h9e37_79b9);
    random_state[1] = 32'h0bad_cafe ^ (seed * 32'h85eb_ca6b);
    random_state[2] = 32'h5eed_0001 ^ (seed * 32'hc2b2_ae35);
    for (int i = 0; i < 3; i++)
      if (random_state[i] == 32'h0)
        random_state[i] = 32'h1;
    bus_seed_west = 32'h0f0f_1234 ^ seed;
    bus_seed_east = 32'h7070_4321 ^ seed;

    gap_percent = 10;
    ready_percent = 85;
    long_stalls = 0;
    watchdog_cycles = 120000;
    if (test_name == "workload") begin
      gap_percent = 0;
      ready_percent = 100;
      watchdog_cycles = 150000;
    end else if (test_name == "ragged") begin
      gap_percent = 5;
      ready_percent = 90;
    end else if (test_name == "backpressure") begin
      gap_percent = 40;
      ready_percent = 35;
      long_stalls = 1;
    end else if (test_name == "protocol") begin
      gap_percent = 30;
      ready_percent = 70;
    end else if (test_name == "core_reset" || test_name == "both_resets") begin
      watchdog_cycles = 150000;
    end

    // clocks: hclk runs 0.4% slow of twice the clk_core period so that its
    // phase against clk_core sweeps through every value during a run
    core_period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    hclk_period_ps = int'(2.0 * core_period_ps * 1.004 + 0.5);
    hclk_high_ps = hclk_period_ps / 2;
    hclk_low_ps = hclk_period_ps - hclk_high_ps;
    hclk_phase_ps = int'(core_period_ps * 0.337);
    core_period = core_period_ps * 1.0e-3;
    hclk_period = hclk_period_ps * 1.0e-3;
    core_reset_min_ps = 16 * core_period_ps;
    if (8 * hclk_period_ps > core_reset_min_ps)
      core_reset_min_ps = 8 * hclk_period_ps;
    bridge_reset_min_ps = 8 * hclk_period_ps;
    $display("test %s, case %s, seed %0d, clk_core %0d ps, hclk %0d ps, core reset %0d ps, hresetn %0d ps",
             test_name, case_name, seed, core_period_ps, hclk_period_ps, core_reset_min_ps,
             bridge_reset_min_ps);

    fork
      run_core_clock();
      run_hclk();
    join_none

    load_case();
    if (!stop_request) begin
      scratch_first = 0;
      for (int k = 0; k < pass_count; k++)
        if (table_length(k) > scratch_first)
          scratch_first = table_length(k);
      if (scratch_first > 60)
        scratch_first = 60;

      power_up();

      if (test_name == "workload")
        test_workload();
      else if (test_name == "ragged" || test_name == "revisit" || test_name == "twoblocks" ||
               test_name == "padding" || test_name == "extreme" || test_name == "backpressure")
        test_passes();
      else if (test_name == "protocol")
        test_protocol();
      else if (test_name == "core_reset")
        test_resets(1'b1, 1'b0);
      else if (test_name == "ahb_reset")
        test_resets(1'b0, 1'b1);
      else if (test_name == "both_resets")
        test_resets(1'b1, 1'b1);
      else
        report_error({"unknown test ", test_name});

      repeat (64) @(posedge clk_core);
      if (!sink_idle() || result_mismatches != 0)
        report_error($sformatf("%0d result beats mismatched", result_mismatches));
    end
    conclude();
  end

  // watchdog
  always @(posedge clk_core) begin
    if (!stop_request && watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      stop_reason = $sformatf("watchdog: run still going after %0d clk_core cycles", watchdog_cycles);
      stop_request = 1;
    end
    if (!stop_request && error_count >= 60) begin
      stop_reason = "too many errors";
      stop_request = 1;
    end
  end

  initial begin : stopper
    wait (stop_request);
    $display("ERROR: %s", stop_reason);
    conclude();
  end

endmodule
