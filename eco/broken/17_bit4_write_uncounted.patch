Broken copy of the RTL: a STATUS write counts only with bits 3:0 not all zero, as in release 1.1, so a write of
0x10 alone sends no request and the NOISE write after it reaches the core copy before block 0 starts.
test: head_miss
expect: BENCH FAIL LLR mismatch in block 0

--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -60,7 +60,7 @@
   assign access = reg_req & ~reg_ack;
   assign write_noise = access & reg_we & (reg_addr == 4'h0);
   assign write_sweeps = access & reg_we & (reg_addr == 4'h1);
-  assign write_status = access & reg_we & (reg_addr == 4'h2) & (reg_wdata[4:0] != 5'd0);
+  assign write_status = access & reg_we & (reg_addr == 4'h2) & (reg_wdata[3:0] != 4'd0);
   assign sweeps_legal = (reg_wdata[2:0] != 3'd0) & (reg_wdata[2:0] <= 3'd4);
 
   always_comb begin
