Broken copy of the RTL: pass 2 sets HEAD_MISS again as it shifts chip 512 in from an absent head.
test: head_miss
expect: BENCH FAIL read 18: register 2 read 0010, expected 0000

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -641,7 +641,7 @@
   // head miss
   // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
   // stage holds that shift for one cycle only, so the bit sets once for the block
-  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
+  assign status_head_miss = mode == IM_PASS && issue_shift && issue_shift_source == FROM_HEAD
                             && issue_shift_index == 2'd0 && head_absent;
   assign issue_valid = issue_lanes & {LANES{proceed}};
 
