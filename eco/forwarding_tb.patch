diff -ruN a/tb/atb_part_tb.sv b/tb/atb_part_tb.sv
--- a/tb/atb_part_tb.sv
+++ b/tb/atb_part_tb.sv
@@ -0,0 +1,402 @@
+`timescale 1ns/1ps
+
+// The partition on its own, driven as the top drives it. The cluster bench cannot see rso_last on
+// the dQ words, because the reduction counts the words of a tile itself, so the flags are checked here.
+module atb_part_tb;
+
+  localparam int TILE_WORDS = 256;
+  localparam int DRAIN_WORDS = 512;
+  localparam int TOTAL_LEN = 60;
+  localparam int STARTS = 5;
+  localparam int SEQUENCE_STARTS [0:STARTS-1] = '{0, 5, 19, 37, 50};
+  localparam int MAX_TILES = 4;
+  localparam logic [31:0] INV_N = 32'h3c80_0000;
+
+  localparam logic [2:0] KIND_CFG = 3'd0;
+  localparam logic [2:0] KIND_K = 3'd1;
+  localparam logic [2:0] KIND_V = 3'd2;
+  localparam logic [2:0] KIND_DESC = 3'd3;
+  localparam logic [2:0] KIND_Q = 3'd4;
+  localparam logic [2:0] KIND_DO = 3'd5;
+  localparam logic [2:0] KIND_DRAIN = 3'd6;
+  localparam logic [2:0] KIND_NONE = 3'd7;
+
+  logic         clk_core;
+  logic         core_rst_n;
+  logic         opi_valid;
+  logic [2:0]   opi_kind;
+  logic [255:0] opi_data;
+  logic         rso_ready;
+  logic [1:0]   ctl_index;
+  wire          rso_valid;
+  wire          rso_last;
+  wire  [127:0] rso_data;
+  wire          sts_tile_ready;
+  wire          sts_busy;
+  wire          sts_stall;
+  wire  [7:0]   scan_out;
+  wire          ft_out_valid;
+  wire  [263:0] ft_out_data;
+
+  atb_part dut (
+    .clk_core       (clk_core),
+    .core_rst_n     (core_rst_n),
+    .scan_en        (1'b0),
+    .scan_mode      (1'b0),
+    .scan_in        (8'd0),
+    .scan_out       (scan_out),
+    .ft_in_valid    (1'b0),
+    .ft_in_data     (264'd0),
+    .ft_out_valid   (ft_out_valid),
+    .ft_out_data    (ft_out_data),
+    .opi_valid      (opi_valid),
+    .opi_kind       (opi_kind),
+    .opi_data       (opi_data),
+    .rso_valid      (rso_valid),
+    .rso_ready      (rso_ready),
+    .rso_last       (rso_last),
+    .rso_data       (rso_data),
+    .ctl_index      (ctl_index),
+    .sts_tile_ready (sts_tile_ready),
+    .sts_busy       (sts_busy),
+    .sts_stall      (sts_stall)
+  );
+
+  string test_name;
+  int    part;
+  int    seed;
+  int    ready_percent;
+  int    gap_percent;
+  real   period_ns;
+  longint cycle;
+
+  // errors
+  int    error_count;
+  string first_error;
+  bit    concluded;
+
+  function automatic void report_error(input string message);
+    error_count = error_count + 1;
+    if (error_count == 1)
+      first_error = message;
+    if (error_count <= 24)
+      $display("ERROR at cycle %0d: %s", cycle, message);
+  endfunction
+
+  task automatic conclude(input string stop_reason);
+    if (concluded)
+      return;
+    concluded = 1;
+    $display("simulated %0d clk_core cycles, %0d result words", cycle, word_index);
+    if (stop_reason != "")
+      $display("BENCH FAIL %s (%0d errors, first: %s)", stop_reason, error_count, first_error);
+    else if (error_count != 0)
+      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+    else
+      $display("BENCH PASS");
+    $finish;
+  endtask
+
+  // xorshift, so that a run repeats under any simulator seed
+  logic [31:0] random_state;
+
+  function automatic logic [31:0] random_word();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  function automatic bit random_percent(input int percent);
+    return (random_word() % 100) < percent;
+  endfunction
+
+  // BF16 values between 1/128 and 4, either sign
+  function automatic logic [255:0] random_beat();
+    logic [255:0] beat;
+    logic [31:0]  value;
+    for (int e = 0; e < 16; e++) begin
+      value = random_word();
+      beat[16*e +: 16] = {value[15], 8'd120 + 8'(value[14:8] % 9), value[6:0]};
+    end
+    return beat;
+  endfunction
+
+  // sequences and tiles
+  function automatic int sequence_start(input int row);
+    int start;
+    start = 0;
+    for (int s = 0; s < STARTS; s++)
+      if (SEQUENCE_STARTS[s] <= row)
+        start = SEQUENCE_STARTS[s];
+    return start;
+  endfunction
+
+  function automatic bit row_has_keys(input int row, input int p);
+    int first_key;
+    int last_key;
+    first_key = 32 * p;
+    last_key = 32 * p + 31;
+    return row < TOTAL_LEN && sequence_start(row) <= last_key && row >= first_key;
+  endfunction
+
+  function automatic bit tile_active(input int tile, input int p);
+    for (int r = 0; r < 16; r++)
+      if (row_has_keys(16 * tile + r, p))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic logic [255:0] descriptor(input int tile);
+    logic [255:0] beat;
+    int first_row;
+    int valid_rows;
+    logic [15:0] start_mask;
+    logic [3:0]  active;
+    first_row = 16 * tile;
+    valid_rows = TOTAL_LEN - first_row;
+    if (valid_rows > 16)
+      valid_rows = 16;
+    if (valid_rows < 0)
+      valid_rows = 0;
+    start_mask = 16'd0;
+    for (int s = 0; s < STARTS; s++)
+      if (SEQUENCE_STARTS[s] >= first_row && SEQUENCE_STARTS[s] < first_row + 16 &&
+          SEQUENCE_STARTS[s] < TOTAL_LEN)
+        start_mask[SEQUENCE_STARTS[s] - first_row] = 1'b1;
+    for (int p = 0; p < 4; p++)
+      active[p] = tile_active(tile, p);
+    beat = 256'd0;
+    beat[15:0] = 16'(first_row);
+    beat[31:16] = 16'(first_row >= TOTAL_LEN ? first_row : sequence_start(first_row));
+    beat[47:32] = start_mask;
+    beat[52:48] = 5'(valid_rows);
+    beat[56:53] = active;
+    return beat;
+  endfunction
+
+  // expected result stream: the dQ words of the tiles, the dK and dV drains, then a second
+  // drain of both, which must return the +0.0 that the first one wrote back
+  int tiles [$];
+  int dq_words;
+  int words_expected;
+  int word_index;
+
+  function automatic string word_name(input int index);
+    if (index < dq_words)
+      return $sformatf("dQ word %0d of tile %0d", index % TILE_WORDS, tiles[index / TILE_WORDS]);
+    index = index - dq_words;
+    return $sformatf("%s word %0d of drain %0d", (index / DRAIN_WORDS) % 2 ? "dV" : "dK",
+                     index % DRAIN_WORDS, index / (2 * DRAIN_WORDS));
+  endfunction
+
+  task automatic check_word(input logic last, input logic [127:0] data);
+    int index;
+    int row;
+    bit last_expected;
+    bit zero_expected;
+    index = word_index;
+    word_index = word_index + 1;
+    if (index >= words_expected) begin
+      report_error($sformatf("result word %0d beyond the %0d expected: last %b data %h", index,
+                             words_expected, last, data));
+      return;
+    end
+    if (index < dq_words) begin
+      row = 16 * tiles[index / TILE_WORDS] + (index % TILE_WORDS) / 16;
+      last_expected = (index % TILE_WORDS) == TILE_WORDS - 1;
+      zero_expected = !row_has_keys(row, part);
+    end else begin
+      last_expected = ((index - dq_words) % DRAIN_WORDS) == DRAIN_WORDS - 1;
+      zero_expected = (index - dq_words) >= 2 * DRAIN_WORDS;
+    end
+    if (last !== last_expected)
+      report_error($sformatf("%s: rso_last %b, expected %b", word_name(index), last, last_expected));
+    if (zero_expected && data !== 128'd0)
+      report_error($sformatf("%s: %h, expected +0.0 in every element", word_name(index), data));
+    if (^data === 1'bx)
+      report_error($sformatf("%s: unknown bits in %h", word_name(index), data));
+  endtask
+
+  // result sink: rso_ready is a grant two cycles ahead of the word
+  logic [1:0] ready_history;
+  int         credits;
+
+  always @(posedge clk_core) begin
+    cycle <= cycle + 1;
+    if (!core_rst_n) begin
+      ready_history <= 2'b00;
+    end else begin
+      ready_history <= {ready_history[0], rso_ready};
+      if (rso_valid === 1'b1) begin
+        if (!ready_history[1])
+          report_error("rso_valid without rso_ready two cycles earlier");
+        check_word(rso_last, rso_data);
+      end else if (rso_valid !== 1'b0) begin
+        report_error("rso_valid unknown");
+      end
+      if (sts_tile_ready === 1'b1)
+        credits <= credits + 1;
+      else if (sts_tile_ready !== 1'b0)
+        report_error("sts_tile_ready unknown");
+      if (sts_stall !== 1'b0)
+        report_error("sts_stall raised, although the accumulator never stalls");
+    end
+  end
+
+  always @(negedge clk_core)
+    rso_ready <= core_rst_n && random_percent(ready_percent);
+
+  // operand beats, driven between edges
+  task automatic send_beat(input logic [2:0] kind, input logic [255:0] data);
+    while (random_percent(gap_percent))
+      @(negedge clk_core);
+    opi_valid = 1'b1;
+    opi_kind = kind;
+    opi_data = data;
+    @(negedge clk_core);
+    opi_valid = 1'b0;
+    opi_kind = KIND_NONE;
+    opi_data = 256'd0;
+  endtask
+
+  task automatic wait_idle(input string what);
+    int waited;
+    waited = 0;
+    while (sts_busy !== 1'b0) begin
+      @(negedge clk_core);
+      waited = waited + 1;
+      if (waited == 100000) begin
+        report_error({"sts_busy still high before ", what});
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_words(input int count);
+    while (word_index < count)
+      @(negedge clk_core);
+  endtask
+
+  task automatic send_drains(input int words_before);
+    logic [255:0] drain;
+    drain = 256'd0;
+    send_beat(KIND_DRAIN, drain);
+    wait_words(words_before + DRAIN_WORDS);
+    drain[0] = 1'b1;
+    send_beat(KIND_DRAIN, drain);
+    wait_words(words_before + 2 * DRAIN_WORDS);
+  endtask
+
+  task automatic load_block();
+    logic [255:0] cfg;
+    cfg = 256'd0;
+    cfg[31:16] = 16'(TOTAL_LEN);
+    cfg[63:32] = INV_N;
+    send_beat(KIND_CFG, cfg);
+    for (int b = 0; b < 128; b++)
+      send_beat(KIND_K, random_beat());
+    for (int b = 0; b < 128; b++)
+      send_beat(KIND_V, random_beat());
+  endtask
+
+  task automatic run_tiles();
+    int sent;
+
+    for (int t = 0; t < MAX_TILES; t++)
+      if (tile_active(t, part))
+        tiles.push_back(t);
+    dq_words = TILE_WORDS * tiles.size();
+    words_expected = dq_words + 4 * DRAIN_WORDS;
+
+    // reset and clear
+    core_rst_n = 1'b0;
+    repeat (16) @(negedge clk_core);
+    if (sts_busy !== 1'b1)
+      report_error("sts_busy low during reset");
+    core_rst_n = 1'b1;
+    wait_idle("the configuration");
+    if (credits != 1)
+      report_error($sformatf("%0d tile credits after the clear, expected 1", credits));
+
+    load_block();
+
+    // tiles, each sent on a credit
+    sent = 0;
+    foreach (tiles[i]) begin
+      while (credits <= sent)
+        @(negedge clk_core);
+      send_beat(KIND_DESC, descriptor(tiles[i]));
+      sent = sent + 1;
+      for (int b = 0; b < 64; b++)
+        send_beat(KIND_Q, random_beat());
+      for (int b = 0; b < 64; b++)
+        send_beat(KIND_DO, random_beat());
+    end
+    wait_words(dq_words);
+    send_drains(dq_words);
+    wait_idle("the second block");
+    if (credits != 1 + tiles.size())
+      report_error($sformatf("%0d tile credits for %0d tiles, expected one more than the tiles",
+                             credits, tiles.size()));
+
+    // a block without tiles drains what the first drain cleared
+    load_block();
+    send_drains(dq_words + 2 * DRAIN_WORDS);
+    wait_idle("the end");
+    repeat (64) @(negedge clk_core);
+    if (word_index != words_expected)
+      report_error($sformatf("%0d result words, expected %0d", word_index, words_expected));
+  endtask
+
+  initial begin
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "tiles";
+    if (!$value$plusargs("part=%d", part))
+      part = 0;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("ready=%d", ready_percent))
+      ready_percent = 70;
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 1.111;
+    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
+    if (random_state == 32'd0)
+      random_state = 32'd1;
+    gap_percent = 10;
+    $display("test %s, partition %0d, seed %0d, rso_ready %0d%%", test_name, part, seed, ready_percent);
+
+    cycle = 0;
+    credits = 0;
+    word_index = 0;
+    words_expected = 0;
+    dq_words = 0;
+    error_count = 0;
+    concluded = 0;
+    clk_core = 1'b0;
+    core_rst_n = 1'b0;
+    opi_valid = 1'b0;
+    opi_kind = KIND_NONE;
+    opi_data = 256'd0;
+    rso_ready = 1'b0;
+    ctl_index = 2'(part);
+
+    if (test_name != "tiles" || part < 0 || part > 3) begin
+      report_error({"unknown test or partition: ", test_name});
+      conclude("bad plusargs");
+    end
+    fork
+      forever begin
+        #(period_ns / 2.0) clk_core = ~clk_core;
+      end
+    join_none
+    run_tiles();
+    conclude("");
+  end
+
+  // watchdog
+  always @(posedge clk_core)
+    if (cycle > 200000)
+      conclude("watchdog: run still going after 200000 clk_core cycles");
+
+endmodule
diff -ruN a/tb/vortex_atb_tb.sv b/tb/vortex_atb_tb.sv
--- a/tb/vortex_atb_tb.sv
+++ b/tb/vortex_atb_tb.sv
@@ -330,6 +330,7 @@
   logic [31:0]  cfg_memory [0:9*MAX_PASSES];
   logic [15:0]  seq_end_memory [0:64*MAX_PASSES-1];
   logic [31:0]  lens_memory [0:2*MAX_PASSES-1];
+  logic [31:0]  stall_memory [0:4*MAX_PASSES-1];
   int           pass_count;
   int           op_base [0:MAX_PASSES-1];
   int           op_count [0:MAX_PASSES-1];
@@ -356,8 +357,10 @@
     return cfg_memory[5 + 9*k];
   endfunction
 
+  // the forwarding design is held to the stall counts of the model's forwarding mode, not to
+  // those of the frozen design in cfg.hex
   function automatic logic [31:0] pass_stall(input int k, input int p);
-    return cfg_memory[6 + 9*k + p];
+    return stall_memory[4*k + p];
   endfunction
 
   function automatic int table_length(input int k);
@@ -377,6 +380,8 @@
       cfg_memory[i] = 32'hffff_ffff;
     for (int i = 0; i < 2*MAX_PASSES; i++)
       lens_memory[i] = 32'hffff_ffff;
+    for (int i = 0; i < 4*MAX_PASSES; i++)
+      stall_memory[i] = 32'hffff_ffff;
     $readmemh({case_dir, "/cfg.hex"}, cfg_memory);
     $readmemh({case_dir, "/lens.hex"}, lens_memory);
     $readmemh({case_dir, "/seq_end.hex"}, seq_end_memory);
@@ -384,6 +389,7 @@
     $readmemh({case_dir, "/op_last.hex"}, op_last_memory);
     $readmemh({case_dir, "/res.hex"}, res_memory);
     $readmemh({case_dir, "/res_meta.hex"}, res_meta_memory);
+    $readmemh({case_dir, "/stall_forwarding.hex"}, stall_memory);
 
     pass_count = int'(cfg_memory[0]);
     if (cfg_memory[0] === 32'hffff_ffff || pass_count < 1 || pass_count > MAX_PASSES) begin
@@ -393,6 +399,12 @@
       return;
     end
 
+    if (stall_memory[4*pass_count - 1] === 32'hffff_ffff) begin
+      stop_reason = $sformatf("case %s: cannot read %s/stall_forwarding.hex", case_name, case_dir);
+      stop_request = 1;
+      return;
+    end
+
     op_total = 0;
     res_total = 0;
     for (int k = 0; k < pass_count; k++) begin
@@ -1285,6 +1297,10 @@
   localparam int CUT_LOAD = 0;
   localparam int CUT_DQ = 1;
   localparam int CUT_DRAIN = 2;
+  localparam int CUT_GROUP = 3;
+
+  // cycles from the last operand beat of a one-tile pass to its cut, set by the caller of a group cut
+  int group_cut_delay;
 
   task automatic cut_pass(input int k, input bit bridge, input int point, input bit write_table);
     longint start;
@@ -1292,7 +1308,9 @@
     string what;
     int rises;
     what = $sformatf("%s during %s", bridge ? "both resets" : "core reset",
-                     point == CUT_LOAD ? "block load" : point == CUT_DQ ? "dQ output" : "drain");
+                     point == CUT_LOAD ? "block load" : point == CUT_DQ ? "dQ output" :
+                     point == CUT_DRAIN ? "drain" : $sformatf("a group phase, %0d cycles after the tile",
+                                                              group_cut_delay));
     program_pass(k, write_table);
     start_pass(k);
     start = cycle;
@@ -1304,9 +1322,13 @@
         break;
       if (point == CUT_DRAIN && sink_position >= res_base[k] + res_count[k] - 3000 + random_below(2, 1000))
         break;
+      if (point == CUT_GROUP && source_position >= op_base[k] + op_count[k])
+        break;
     end
     if (cycle - start >= 200000)
       report_error({what, ": the pass never reached the point of the cut"});
+    if (point == CUT_GROUP)
+      repeat (group_cut_delay) @(posedge clk_core);
     first_value = random_kb();
     rises = reset_rises;
     fork
@@ -1337,6 +1359,34 @@
       $display("FIGURE acc_stalls %0d", stall_total);
   endtask
 
+  // Directed revisits, then core resets cut into the group phases of the edge pass, whose
+  // partition 0 forwards every second update. That partition reads its dV words 4,150 to 4,276
+  // cycles after the tile's last beat and its dK words 8,406 to 8,532 cycles after it, 16 cycles
+  // for each quad pair, and the reset reaches it about two cycles after the cut. The cuts take
+  // eight cycles in a row of dV's second quad pair (banks 0 and 1) and of dK's first (banks 2
+  // and 3), so that the reset meets every stage of an update of each bank, and one cut follows
+  // the last dK read. The delays hold at LANES = 8 only. After each cut a pass without tiles
+  // drains the cleared words, and at the end the edge pass runs whole.
+  localparam int GROUP_CUTS = 17;
+  localparam int GROUP_CUT_DELAYS [0:GROUP_CUTS-1] = '{4170, 4171, 4172, 4173, 4174, 4175, 4176, 4177,
+                                                       8410, 8411, 8412, 8413, 8414, 8415, 8416, 8417,
+                                                       8533};
+
+  task automatic test_forwarding();
+    int edge_pass;
+    int empty_pass;
+    edge_pass = pass_count - 2;
+    empty_pass = pass_count - 1;
+    for (int k = 0; k < edge_pass; k++)
+      run_pass(k, 1'b1);
+    for (int n = 0; n < GROUP_CUTS; n++) begin
+      group_cut_delay = GROUP_CUT_DELAYS[n];
+      cut_pass(edge_pass, 1'b0, CUT_GROUP, 1'b1);
+      run_pass(empty_pass, 1'b1);
+    end
+    run_pass(edge_pass, 1'b1);
+  endtask
+
   task automatic test_workload();
     int worst;
     worst = -1;
@@ -1674,6 +1724,8 @@
       ready_percent = 70;
     end else if (test_name == "core_reset" || test_name == "both_resets") begin
       watchdog_cycles = 150000;
+    end else if (test_name == "forwarding") begin
+      watchdog_cycles = 400000;
     end
 
     // clocks: hclk runs 0.4% slow of twice the clk_core period so that its
@@ -1718,6 +1770,8 @@
         test_passes();
       else if (test_name == "protocol")
         test_protocol();
+      else if (test_name == "forwarding")
+        test_forwarding();
       else if (test_name == "core_reset")
         test_resets(1'b1, 1'b0);
       else if (test_name == "ahb_reset")
