Broken copy of the RTL: HEAD_MISS leaves out a head shown absent by smp_last on the second or third word.
test: head_miss
expect: BENCH FAIL read 6: register 2 read 0002, expected 0012

--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -240,7 +240,19 @@
   end
 
   assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
-  assign head_absent = head_state == HEAD_ABSENT;
+  logic        later_last;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      later_last <= 1'b0;
+    end else if (head_open) begin
+      later_last <= 1'b0;
+    end else if (head_state == HEAD_COLLECT && accept && smp_last) begin
+      later_last <= 1'b1;
+    end
+  end
+
+  assign head_absent = head_state == HEAD_ABSENT && !later_last;
 
   always_comb begin
     head_chip = 64'd0;
