Broken copy of the RTL: the core takes the clear of HEAD_MISS from bit 3 of the clear mask, so 0x0F clears it.
test: head_miss
expect: BENCH FAIL read 2: register 2 read 0000, expected 0010

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -194,7 +194,7 @@
 
   assign capture = req_synced & ~transfer_ack;
   assign status_events = {status_head_miss, status_pair, status_desc_frame, status_smp_frame, status_sat};
-  assign status_clear = capture ? transfer_clear : 5'd0;
+  assign status_clear = capture ? {transfer_clear[3], transfer_clear[3:0]} : 5'd0;
 
   // core_stale starts high so the control side resends its values after a core reset
   always_ff @(posedge clk or negedge rst_n) begin
