Broken copy of the RTL: the core flop of HEAD_MISS has no reset, so a core reset leaves the bit set.
test: head_miss
expect: BENCH FAIL read 20: register 2 read 0010, expected 0000

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -180,7 +180,7 @@
   sync_bit u_head_miss_sync (
     .clk   (ctrl_clk),
     .rst_n (1'b1),
-    .d     (status_core[4]),
+    .d     (head_miss_core),
     .q     (status_synced[4])
   );
 
@@ -195,6 +195,12 @@
   assign capture = req_synced & ~transfer_ack;
   assign status_events = {status_head_miss, status_pair, status_desc_frame, status_smp_frame, status_sat};
   assign status_clear = capture ? transfer_clear : 5'd0;
+
+  logic head_miss_core;
+
+  always_ff @(posedge clk) begin
+    head_miss_core <= (head_miss_core & ~status_clear[4]) | status_events[4];
+  end
 
   // core_stale starts high so the control side resends its values after a core reset
   always_ff @(posedge clk or negedge rst_n) begin
