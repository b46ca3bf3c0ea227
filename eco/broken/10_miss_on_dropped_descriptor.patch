Broken copy of the RTL: a pairing decision that meets an absent head and a stored descriptor with NEXT sets
HEAD_MISS, also when it drops that descriptor.
test: head_miss
expect: BENCH FAIL read 15: register 2 read 0018, expected 0008

--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -641,8 +641,10 @@
   // head miss
   // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
   // stage holds that shift for one cycle only, so the bit sets once for the block
-  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
-                            && issue_shift_index == 2'd0 && head_absent;
+  assign status_head_miss = (mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
+                             && issue_shift_index == 2'd0 && head_absent)
+                            || (state == ST_IDLE && wait_count == 4'd0 && block_ready && stored_valid
+                                && stored_words[44] && head_absent);
   assign issue_valid = issue_lanes & {LANES{proceed}};
 
   logic [1:0] row_branch;
