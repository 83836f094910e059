diff -ruN a/rtl/iqc_correlator.sv b/rtl/iqc_correlator.sv
--- a/rtl/iqc_correlator.sv	2026-12-26 18:10:29.883872480 +0000
+++ b/rtl/iqc_correlator.sv	2026-12-26 18:10:34.935927326 +0000
@@ -56,6 +56,7 @@
   logic       ts_accumulate;
   logic       ends_symbol;
   logic       skipped;
+  logic       symbol_dropped;
 
   assign ts_address = {ts_antenna, ts_tone[11:7]};
   assign ts_position = ~ts_first;
@@ -64,12 +65,15 @@
   assign ends_symbol = in_symbol & ~ts_first & ts_last;
   assign skipped = ts_valid & ts_symbol_start & ts_pilot & antenna_enable[ts_antenna] & (corr_done | complete[ts_antenna]);
 
+  // a release ends the symbol under way, and one of an enabled antenna counts as skipped
+  assign symbol_dropped = release_pin & ((|(collecting & antenna_enable)) | (ts_valid & ts_symbol_start & start_accepted));
+
   // the second tone of (0, 0) or (-2048, -2048) repeats the first
   assign self_pair = ~ts_first & (ts_tone[10:0] == 11'd0);
   assign ts_accumulate = in_symbol & ~self_pair;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_pin) begin
       collecting <= '0;
     end else if (ts_valid & ts_symbol_start & start_accepted) begin
       collecting[ts_antenna] <= 1'b1;
@@ -90,7 +94,7 @@
     if (!rst_n) begin
       symbol_skipped <= 1'b0;
     end else begin
-      symbol_skipped <= skipped;
+      symbol_skipped <= skipped | symbol_dropped;
     end
   end
 
@@ -106,7 +110,7 @@
   assign ts_close = ts_accumulate & track_valid[ts_position] & ~ts_same;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_pin) begin
       track_valid <= '0;
     end else begin
       for (int p = 0; p < 2; p++) begin
@@ -148,7 +152,7 @@
   );
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_pin) begin
       front_accumulate <= 1'b0;
     end else begin
       front_accumulate <= ts_accumulate;
@@ -208,7 +212,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_pin) begin
       sum_valid <= '0;
     end else begin
       sum_valid <= (sum_valid | sum_enable) & ~flush;
@@ -232,7 +236,7 @@
   assign flush_decide[1] = flush_room & ~flush_decide[0] & sum_valid[1] & ~collecting[sum_address[1][7:5]];
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_pin) begin
       flush <= '0;
     end else begin
       flush <= flush_decide;
@@ -294,4 +298,19 @@
     end
   end
 
+  // assertions
+  // The flag is low from power-up and set at the first edge in reset, so that a random
+  // start state is never judged. Only the assertion reads it, and synthesis drops it.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    push |-> sum_valid[push_position])
+    else $error("pushed sum is not open");
+
 endmodule
diff -ruN a/rtl/iqc_correlator_writeback.sv b/rtl/iqc_correlator_writeback.sv
--- a/rtl/iqc_correlator_writeback.sv	2026-12-26 18:10:29.883941599 +0000
+++ b/rtl/iqc_correlator_writeback.sv	2026-12-26 19:08:34.164501221 +0000
@@ -65,8 +65,9 @@
   assign unissued = write_pointer != issue_pointer;
   assign issue = (unissued | push) & ~read_request & ~add_stage;
 
+  // a release drops every queued and in-flight write
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || release_memories) begin
       write_pointer <= '0;
       issue_pointer <= '0;
       retire_pointer <= '0;
@@ -128,7 +129,7 @@
       sram_we <= 1'b0;
     end else begin
       sram_ce <= issue | add_stage | (read_pin & held);
-      sram_we <= add_stage;
+      sram_we <= add_stage & ~release_memories;
     end
   end
 
@@ -271,4 +272,19 @@
     end
   end
 
+  // assertions
+  // The flag is low from power-up and set at the first edge in reset, so that a random
+  // start state is never judged. Only the assertion reads it, and synthesis drops it.
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+    release_memories |=> !sram_we)
+    else $error("correlation memory written after a release");
+
 endmodule
