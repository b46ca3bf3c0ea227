Broken copy of the RTL: HEAD_MISS is set only when the head turns absent while a block with NEXT is in processing.
test: head_miss
expect: BENCH FAIL read 13: register 2 read 0002, expected 0012

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -641,8 +641,17 @@
   // head miss
   // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
   // stage holds that shift for one cycle only, so the bit sets once for the block
-  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
-                            && issue_shift_index == 2'd0 && head_absent;
+  logic head_absent_before;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_absent_before <= 1'b0;
+    end else begin
+      head_absent_before <= head_absent;
+    end
+  end
+
+  assign status_head_miss = head_absent && !head_absent_before && state != ST_IDLE && next_block;
   assign issue_valid = issue_lanes & {LANES{proceed}};
 
   logic [1:0] row_branch;
