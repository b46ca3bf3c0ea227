diff -ru a/rtl/eigg_eq.sv b/rtl/eigg_eq.sv
--- a/rtl/eigg_eq.sv	2026-12-23 07:23:26.906870200 +0000
+++ b/rtl/eigg_eq.sv	2026-12-23 07:23:43.891779447 +0000
@@ -96,6 +96,8 @@
   logic         status_smp_frame;
   logic         status_desc_frame;
   logic         status_pair;
+  logic         status_head_miss;
+  logic         head_absent;
 
   // engine to symbol path
   logic         blk_start;
@@ -211,6 +213,7 @@
     .chip_pair        (chip_pair),
     .block_follows    (block_follows),
     .head_ready       (head_ready),
+    .head_absent      (head_absent),
     .head_index       (shift_index),
     .head_chip        (head_chip),
     .cb0_enable       (cb0_enable),
@@ -261,6 +264,7 @@
     .status_smp_frame  (status_smp_frame),
     .status_desc_frame (status_desc_frame),
     .status_pair       (status_pair),
+    .status_head_miss  (status_head_miss),
     .cfg_noise         (cfg_noise),
     .cfg_sweeps        (cfg_sweeps)
   );
@@ -333,6 +337,7 @@
     .block_tag      (block_tag),
     .block_follows  (block_follows),
     .head_ready     (head_ready),
+    .head_absent    (head_absent),
     .block_release  (block_release),
     .chip_read      (chip_read),
     .chip_pair      (chip_pair),
@@ -342,6 +347,7 @@
     .cfg_noise      (cfg_noise),
     .cfg_sweeps     (cfg_sweeps),
     .status_pair    (status_pair),
+    .status_head_miss (status_head_miss),
     .blk_start      (blk_start),
     .blk_desc       (blk_desc),
     .scrambler_ready(scrambler_ready),
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv	2026-12-23 07:23:26.907122572 +0000
+++ b/rtl/reg_port.sv	2026-12-23 07:23:43.891512757 +0000
@@ -15,6 +15,7 @@
   input  logic        status_smp_frame,
   input  logic        status_desc_frame,
   input  logic        status_pair,
+  input  logic        status_head_miss,
 
   output logic [15:0] cfg_noise,
   output logic [2:0]  cfg_sweeps
@@ -33,40 +34,40 @@
 
   logic [15:0] noise;
   logic [2:0]  sweeps;
-  logic [3:0]  clear_mask;
+  logic [4:0]  clear_mask;
   logic        pending;
   logic        send;
 
   logic        transfer_req;
   logic [15:0] transfer_noise;
   logic [2:0]  transfer_sweeps;
-  logic [3:0]  transfer_clear;
+  logic [4:0]  transfer_clear;
 
   logic        ack_synced;
   logic        stale_synced;
-  logic [3:0]  status_synced;
+  logic [4:0]  status_synced;
 
   // core side
   logic        req_synced;
   logic        transfer_ack;
   logic        capture;
   logic        core_stale;
-  logic [3:0]  status_core;
-  logic [3:0]  status_events;
-  logic [3:0]  status_clear;
+  logic [4:0]  status_core;
+  logic [4:0]  status_events;
+  logic [4:0]  status_clear;
 
   // register access
   assign access = reg_req & ~reg_ack;
   assign write_noise = access & reg_we & (reg_addr == 4'h0);
   assign write_sweeps = access & reg_we & (reg_addr == 4'h1);
-  assign write_status = access & reg_we & (reg_addr == 4'h2) & (reg_wdata[3:0] != 4'd0);
+  assign write_status = access & reg_we & (reg_addr == 4'h2) & (reg_wdata[4:0] != 5'd0);
   assign sweeps_legal = (reg_wdata[2:0] != 3'd0) & (reg_wdata[2:0] <= 3'd4);
 
   always_comb begin
     case (reg_addr)
       4'h0: read_value = noise;
       4'h1: read_value = {13'd0, sweeps};
-      4'h2: read_value = {12'd0, status_synced};
+      4'h2: read_value = {11'd0, status_synced};
       default: read_value = 16'd0;
     endcase
   end
@@ -100,7 +101,7 @@
   always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
     if (!ctrl_rst_n) begin
       pending <= 1'b1;
-      clear_mask <= 4'd0;
+      clear_mask <= 5'd0;
       transfer_req <= 1'b0;
     end else begin
       if (write_noise | write_sweeps | write_status) begin
@@ -110,9 +111,9 @@
       end
 
       if (write_status) begin
-        clear_mask <= reg_wdata[3:0] | (send ? 4'd0 : clear_mask);
+        clear_mask <= reg_wdata[4:0] | (send ? 5'd0 : clear_mask);
       end else if (send) begin
-        clear_mask <= 4'd0;
+        clear_mask <= 5'd0;
       end
 
       if (send) begin
@@ -176,6 +177,13 @@
     .q     (status_synced[3])
   );
 
+  sync_bit u_head_miss_sync (
+    .clk   (ctrl_clk),
+    .rst_n (1'b1),
+    .d     (status_core[4]),
+    .q     (status_synced[4])
+  );
+
   // core copy
   sync_bit u_req_sync (
     .clk   (clk),
@@ -185,8 +193,8 @@
   );
 
   assign capture = req_synced & ~transfer_ack;
-  assign status_events = {status_pair, status_desc_frame, status_smp_frame, status_sat};
-  assign status_clear = capture ? transfer_clear : 4'd0;
+  assign status_events = {status_head_miss, status_pair, status_desc_frame, status_smp_frame, status_sat};
+  assign status_clear = capture ? transfer_clear : 5'd0;
 
   // core_stale starts high so the control side resends its values after a core reset
   always_ff @(posedge clk or negedge rst_n) begin
@@ -195,7 +203,7 @@
       core_stale <= 1'b1;
       cfg_noise <= NOISE_DEFAULT;
       cfg_sweeps <= SWEEPS_DEFAULT;
-      status_core <= 4'd0;
+      status_core <= 5'd0;
     end else begin
       transfer_ack <= req_synced;
       status_core <= (status_core & ~status_clear) | status_events;
diff -ru a/rtl/sample_writer.sv b/rtl/sample_writer.sv
--- a/rtl/sample_writer.sv	2026-12-23 07:23:26.907266852 +0000
+++ b/rtl/sample_writer.sv	2026-12-23 07:23:43.890708191 +0000
@@ -18,6 +18,7 @@
   output logic        block_follows,
 
   output logic        head_ready,
+  output logic        head_absent,
   input  logic [1:0]  head_index,
   output logic [63:0] head_chip,
 
@@ -239,6 +240,7 @@
   end
 
   assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
+  assign head_absent = head_state == HEAD_ABSENT;
 
   always_comb begin
     head_chip = 64'd0;
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-23 07:23:26.907359947 +0000
+++ b/rtl/sequencer.sv	2026-12-23 07:23:52.401763717 +0000
@@ -10,6 +10,7 @@
   input  logic [1:0]          block_tag,
   input  logic                block_follows,
   input  logic                head_ready,
+  input  logic                head_absent,
   output logic                block_release,
   output logic                chip_read,
   output logic [7:0]          chip_pair,
@@ -21,6 +22,7 @@
   input  logic [15:0]         cfg_noise,
   input  logic [2:0]          cfg_sweeps,
   output logic                status_pair,
+  output logic                status_head_miss,
 
   output logic                blk_start,
   output logic [127:0]        blk_desc,
@@ -635,6 +637,12 @@
                    && !(issue_shift && issue_shift_source == FROM_HEAD && !head_ready)
                    && !(issue_needs_rebuilt && rb_count == 4'd0);
   assign rb_pop = issue_active && issue_needs_rebuilt && proceed;
+
+  // head miss
+  // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
+  // stage holds that shift for one cycle only, so the bit sets once for the block
+  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
+                            && issue_shift_index == 2'd0 && head_absent;
   assign issue_valid = issue_lanes & {LANES{proceed}};
 
   logic [1:0] row_branch;
Only in b: rtl.patch
