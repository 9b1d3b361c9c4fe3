diff -ruN a/rtl/part/atb_acc_rmw.v b/rtl/part/atb_acc_rmw.v
--- a/rtl/part/atb_acc_rmw.v
+++ b/rtl/part/atb_acc_rmw.v
@@ -84,11 +84,13 @@
   reg       r_last;
   reg [1:0] r_bank;
   reg [7:0] r_addr;
+  reg       r_forward_write;
   reg       d_valid;
   reg       d_drain;
   reg       d_last;
   reg [1:0] d_bank;
   reg [7:0] d_addr;
+  reg       d_forward_write;
   reg       a_valid;
   reg       a_drain;
   reg       a_last;
@@ -117,15 +119,26 @@
     end
   end
 
+  // A revisit of a word still in flight takes the earlier sum and drops its read. Two cycles
+  // after the earlier read the sum comes from H into the A1 operand, four cycles after from W
+  // into the D register, and the younger match wins. At eight lanes updates are two cycles
+  // apart, so only the W path is built.
+  wire pre_forward_hold;
+  wire pre_forward_write = pre_out && a2_valid && a2_bank == pre_bank && a2_addr == pre_addr &&
+                           !pre_forward_hold;
+  wire read_skip = pre_forward_hold || pre_forward_write;
+
   always @(posedge clk) begin
     r_drain <= !pre_out;
     r_last <= drain_last;
     r_bank <= read_bank;
     r_addr <= read_addr;
+    r_forward_write <= pre_forward_write;
     d_drain <= r_drain;
     d_last <= r_last;
     d_bank <= r_bank;
     d_addr <= r_addr;
+    d_forward_write <= r_forward_write;
     a_drain <= d_drain;
     a_last <= d_last;
     a_bank <= d_bank;
@@ -154,7 +167,7 @@
 
   always @(*) begin
     for (bank = 0; bank < 4; bank = bank + 1) begin
-      read_hit[bank] = read_go && read_bank == bank[1:0];
+      read_hit[bank] = read_go && !read_skip && read_bank == bank[1:0];
       write_hit[bank] = h_valid && h_bank == bank[1:0];
       zero_hit[bank] = r_valid && r_drain && r_bank == bank[1:0];
     end
@@ -217,7 +230,7 @@
     end
   endgenerate
 
-  // old word registered at D
+  // old word registered at D, from the bank or from the write register of a sum at W
   reg [127:0] old_word;
 
   wire old_clk;
@@ -229,8 +242,53 @@
     .gclk    (old_clk)
   );
 
+  // The sum forwarded from W comes from a copy beside the adders. The write registers sit at
+  // their banks' pins, and reading them at D stretched their nets across the banks.
+  reg [127:0] write_word;
+
+  always @(posedge clk)
+    if (h_valid)
+      write_word <= sum_word;
+
+  // The read word keeps a net of its own, so that the ECO finds the frozen read mux and adds the
+  // forwarding mux after it instead of a new copy.
+  (* keep *) wire [127:0] read_word = bank_rdata[128*d_bank +: 128];
+
   always @(posedge old_clk)
-    old_word <= bank_rdata[128*d_bank +: 128];
+    old_word <= d_forward_write ? write_word : read_word;
+
+  // forwarding from H, one select per adder as for the group select
+  wire [3:0] hold_go;
+
+  generate
+    if (LANES == 16) begin : g_hold_forward
+      reg r_forward_hold;
+      reg d_forward_hold;
+      reg [3:0] hold_select;
+
+      assign pre_forward_hold = pre_out && d_valid && !d_drain && d_bank == pre_bank && d_addr == pre_addr;
+
+      always @(posedge clk) begin
+        r_forward_hold <= pre_forward_hold;
+        d_forward_hold <= r_forward_hold;
+      end
+
+      for (b = 0; b < 4; b = b + 1) begin : g_hold_go
+        (* keep *)
+        always @(posedge clk) begin
+          if (!rst_n)
+            hold_select[b] <= 1'b0;
+          else
+            hold_select[b] <= d_valid && !d_drain && d_forward_hold;
+        end
+      end
+
+      assign hold_go = hold_select;
+    end else begin : g_write_forward_only
+      assign pre_forward_hold = 1'b0;
+      assign hold_go = 4'd0;
+    end
+  endgenerate
 
   // group update vector; at eight lanes it arrives in two halves
   wire         group_in = mid_valid && mid_tag[1:0] == MODE_GROUP;
@@ -413,7 +471,7 @@
     add_go = key_in ? ((LANES == 8) ? 4'b0011 : 4'b1111) : 4'b0000;
     for (lane = 0; lane < 4; lane = lane + 1)
       if (group_go[lane]) begin
-        add_a[32*lane +: 32] = old_word[32*lane +: 32];
+        add_a[32*lane +: 32] = hold_go[lane] ? sum_word[32*lane +: 32] : old_word[32*lane +: 32];
         add_b[32*lane +: 32] = update[32*lane +: 32];
         add_go[lane] = 1'b1;
       end
@@ -498,7 +556,31 @@
       assert (key_a_go[0] == (key_in && !key_first) && key_b_go[0] == (key_in && !key_empty) &&
               chunk_go[0] == level1_go && pair_go[0] == level2_go && quad_go[0] == level3_go)
         else $error("atb_acc_rmw: operand select decoded ahead does not match the array tag");
+      assert (!(pre_out && ((r_valid && !r_drain && r_bank == pre_bank && r_addr == pre_addr) ||
+                            (LANES == 8 && d_valid && !d_drain && d_bank == pre_bank && d_addr == pre_addr) ||
+                            (a_valid && !a_drain && a_bank == pre_bank && a_addr == pre_addr) ||
+                            (h_valid && h_bank == pre_bank && h_addr == pre_addr))))
+        else $error("atb_acc_rmw: revisit of a word in flight that no forwarding path serves");
+      assert (!(r_valid && r_forward_write && !(h_valid && h_bank == r_bank && h_addr == r_addr)))
+        else $error("atb_acc_rmw: sum forwarded from W for another word");
+      assert (!(group_go[0] && hold_go[0] && !(h_valid && h_bank == a_bank && h_addr == a_addr)))
+        else $error("atb_acc_rmw: sum forwarded from H for another word");
     end
   end
 
+  // An update read in cycle R, or passed over by forwarding, reaches its macro at R + 5, or at
+  // R + 6 after yielding to a read. The check looks at the macro inputs six cycles after R.
+  generate
+    for (b = 0; b < 4; b = b + 1) begin : g_write_bound
+      always @(posedge clk) begin
+        if (rst_n && $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) &&
+            $past(rst_n, 5) && $past(rst_n, 6))
+          assert (!$past(r_valid && !r_drain && r_bank == b, 6) ||
+                  ($past(bank_ce[b] && bank_we[b]) && $past(bank_addr[8*b +: 8]) == $past(r_addr, 6)) ||
+                  (bank_ce[b] && bank_we[b] && bank_addr[8*b +: 8] == $past(r_addr, 6)))
+            else $error("atb_acc_rmw: update of bank %0d not written within six cycles of its read", b);
+      end
+    end
+  endgenerate
+
 endmodule
diff -ruN a/rtl/part/atb_part_seq.v b/rtl/part/atb_part_seq.v
--- a/rtl/part/atb_part_seq.v
+++ b/rtl/part/atb_part_seq.v
@@ -55,7 +55,7 @@
 
   output reg              tile_ready,
   output reg              busy,
-  output reg              stall
+  output wire             stall
 );
 
   localparam CHUNK_LAST = (LANES == 8) ? 7 : 3;
@@ -332,7 +332,8 @@
     end
   end
 
-  // group issue (dV and dK) with the accumulator hazard window
+  // group issue (dV and dK). A revisit of a word in flight takes the earlier sum by forwarding
+  // in the accumulator, so the walk never waits.
   reg [2:0] walk_pair;
   reg [1:0] walk_group;
   reg [4:0] walk_key;
@@ -342,50 +343,14 @@
 
   wire walk_run = ((phase == PH_DV) || (phase == PH_DK)) && !walk_done;
   wire [3:0] walk_quad = {walk_pair, walk_side};
-  wire [8:0] walk_word = {walk_key, walk_quad};
-  wire [1:0] walk_bank = {walk_key[0], 1'b0} + walk_quad[1:0];
   wire [4:0] walk_key_hi = group_hi[5*walk_group +: 5];
   wire [1:0] walk_group_next = walk_group + 2'd1;
 
-  reg [5:0]  history_valid;
-  reg [53:0] history_word;
-  reg [11:0] history_bank;
-  reg        history_late;
-
-  reg walk_hazard;
-  integer age;
-
-  // an update of age 1 to 5 has not written yet, one of age 6 only when its write yielded to a read
-  always @(*) begin
-    walk_hazard = 1'b0;
-    for (age = 0; age < 5; age = age + 1)
-      if (history_valid[age] && history_word[9*age +: 9] == walk_word)
-        walk_hazard = 1'b1;
-    if (history_valid[5] && history_late && history_word[45 +: 9] == walk_word)
-      walk_hazard = 1'b1;
-  end
-
-  wire walk_check = walk_run && !walk_half;
-  wire walk_issue = walk_run && (walk_half || !walk_hazard);
-  wire walk_update = walk_check && !walk_hazard;
+  wire walk_issue = walk_run;
+  wire walk_update = walk_run && !walk_half;
   wire walk_step = walk_issue && (LANES == 16 || walk_half);
   wire walk_end = walk_side && walk_key == walk_key_hi && walk_group == group_last && walk_pair == 3'd7;
 
-  always @(posedge clk) begin
-    if (!rst_n) begin
-      history_valid <= 6'd0;
-      history_late <= 1'b0;
-    end else begin
-      history_valid <= {history_valid[4:0], walk_update};
-      history_late <= history_valid[4] && walk_update && history_bank[9:8] == walk_bank;
-    end
-  end
-
-  always @(posedge clk) begin
-    history_word <= {history_word[44:0], walk_word};
-    history_bank <= {history_bank[9:0], walk_bank};
-  end
-
   // outside its phase the walk is parked on the first valid key
   always @(posedge clk) begin
     if (!walk_run) begin
@@ -608,12 +573,13 @@
     if (!rst_n) begin
       tile_ready <= 1'b0;
       busy <= 1'b1;
-      stall <= 1'b0;
     end else begin
       tile_ready <= (phase == PH_CLEAR && clear_count == 8'd255) || dq_enter;
       busy <= (phase != PH_IDLE) || desc_held || drain_k_pending || drain_v_pending || !quiet || !result_idle;
-      stall <= walk_check && walk_hazard;
     end
   end
 
+  // the lanes never wait for the accumulator, so the stall status stays low
+  assign stall = 1'b0;
+
 endmodule
