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
