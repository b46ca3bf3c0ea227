Broken copy of the RTL: the synchronizer of HEAD_MISS is reset by the control reset.
test: head_miss
expect: BENCH FAIL read 22: register 2 read 0000, expected 0010

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -179,7 +179,7 @@
 
   sync_bit u_head_miss_sync (
     .clk   (ctrl_clk),
-    .rst_n (1'b1),
+    .rst_n (ctrl_rst_n),
     .d     (status_core[4]),
     .q     (status_synced[4])
   );
