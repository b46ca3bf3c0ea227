Broken copy of the RTL: a framing error of the next block after its chip 2 makes a valid head count as absent.
test: head_miss
expect: BENCH FAIL read 8: register 2 read 0012, expected 0002

--- a/rtl/sample_writer.sv
+++ b/rtl/sample_writer.sv
@@ -240,7 +240,19 @@
   end
 
   assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
-  assign head_absent = head_state == HEAD_ABSENT;
+  logic        head_spoiled;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_spoiled <= 1'b0;
+    end else if (release_valid | head_open) begin
+      head_spoiled <= 1'b0;
+    end else if (head_state == HEAD_VALID && early_last) begin
+      head_spoiled <= 1'b1;
+    end
+  end
+
+  assign head_absent = head_state == HEAD_ABSENT || head_spoiled;
 
   always_comb begin
     head_chip = 64'd0;
