Broken copy of the RTL: a STATUS write counts with bit 4 set, but bit 4 never enters the clear mask.
test: head_miss
expect: BENCH FAIL read 3: register 2 read 0010, expected 0000

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -111,7 +111,7 @@
       end
 
       if (write_status) begin
-        clear_mask <= reg_wdata[4:0] | (send ? 5'd0 : clear_mask);
+        clear_mask <= {1'b0, reg_wdata[3:0]} | (send ? 5'd0 : clear_mask);
       end else if (send) begin
         clear_mask <= 5'd0;
       end
