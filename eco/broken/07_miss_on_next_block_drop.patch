Broken copy of the RTL: the pairing's drop of a sample block after a block with NEXT sets HEAD_MISS.
test: head_miss
expect: BENCH FAIL read 10: register 2 read 0018, expected 0008

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -641,8 +641,19 @@
   // head miss
   // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
   // stage holds that shift for one cycle only, so the bit sets once for the block
-  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
-                            && issue_shift_index == 2'd0 && head_absent;
+  logic dropped_after_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_after_next <= 1'b0;
+    end else begin
+      dropped_after_next <= state == ST_IDLE && wait_count == 4'd0 && block_ready && stored_valid
+                            && tag_difference == 2'd3 && tail_valid;
+    end
+  end
+
+  assign status_head_miss = (mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
+                             && issue_shift_index == 2'd0 && head_absent) || dropped_after_next;
   assign issue_valid = issue_lanes & {LANES{proceed}};
 
   logic [1:0] row_branch;
