Broken copy of the RTL: the clear mask leaves the control reset with bit 4 set, so the defaults that follow the
release clear HEAD_MISS.
test: head_miss
expect: BENCH FAIL read 23: register 2 read 0000, expected 0010

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -101,7 +101,7 @@
   always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
     if (!ctrl_rst_n) begin
       pending <= 1'b1;
-      clear_mask <= 5'd0;
+      clear_mask <= 5'b10000;
       transfer_req <= 1'b0;
     end else begin
       if (write_noise | write_sweeps | write_status) begin
