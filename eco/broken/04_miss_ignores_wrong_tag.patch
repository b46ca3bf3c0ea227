Broken copy of the RTL: HEAD_MISS leaves out a head shown absent by the tag of the first word after chip 511.
test: head_miss
expect: BENCH FAIL read 4: register 2 read 0000, expected 0010

--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -240,7 +240,17 @@
   end
 
   assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
-  assign head_absent = head_state == HEAD_ABSENT;
+  logic        first_bad_tag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_bad_tag <= 1'b0;
+    end else if (head_open) begin
+      first_bad_tag <= ~smp_last & (smp_tag != end_tag + 2'd1);
+    end
+  end
+
+  assign head_absent = head_state == HEAD_ABSENT && !first_bad_tag;
 
   always_comb begin
     head_chip = 64'd0;
