Broken copy of the RTL: HEAD_MISS leaves out a head shown absent by smp_last on the first word after chip 511.
test: head_miss
expect: BENCH FAIL read 1: register 2 read 0002, expected 0012

--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -240,7 +240,17 @@
   end
 
   assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
-  assign head_absent = head_state == HEAD_ABSENT;
+  logic        first_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_last <= 1'b0;
+    end else if (head_open) begin
+      first_last <= smp_last;
+    end
+  end
+
+  assign head_absent = head_state == HEAD_ABSENT && !first_last;
 
   always_comb begin
     head_chip = 64'd0;
