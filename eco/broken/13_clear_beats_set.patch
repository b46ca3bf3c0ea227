Broken copy of the RTL: a clear of HEAD_MISS wins over a set in the same core cycle.
test: head_miss
expect: BENCH FAIL read 19: register 2 read 0000, expected 0010

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -206,7 +206,8 @@
       status_core <= 5'd0;
     end else begin
       transfer_ack <= req_synced;
-      status_core <= (status_core & ~status_clear) | status_events;
+      status_core <= {(status_core[4] | status_events[4]) & ~status_clear[4],
+                      (status_core[3:0] & ~status_clear[3:0]) | status_events[3:0]};
 
       if (capture) begin
         core_stale <= 1'b0;
