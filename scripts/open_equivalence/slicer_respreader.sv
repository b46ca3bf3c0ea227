// the slicer and the respreader connected as in the block, with the symbol and decision links also as outputs
module slicer_respreader (
  input  logic        clk,
  input  logic        rst_n,
`ifdef SCAN_EN
  input  logic        scan_en,
`endif
  input  logic        blk_start,
  input  logic        rebuild_begin,
  input  logic        gain_done,
  input  logic        gain_pass,
  input  logic [1:0]  gain_count,
  input  logic [19:0] gain_norm,
  input  logic [1:0]  threshold_load,
  input  logic [35:0] threshold_value,
  input  logic [4:0]  dpcch_gain,
  output logic        gain_valid,
  output logic        rb_valid,
  output logic [19:0] rb_chip,
  input  logic        rb_ready,
  input  logic        code_sign,
  input  logic        code_quad,
  output logic        rebuild_step,
  input  logic [1:0]  slot_enable,
  input  logic [1:0]  slot_sf4,
  input  logic [3:0]  slot_code,
  input  logic [9:0]  slot_gain,
  input  logic        dpcch_only,
  input  logic [8:0]  fallback_level,
  input  logic [1:0]  gain_bits,
  output logic        ss0_read_request,
  output logic [7:0]  ss0_read_address,
  input  logic [47:0] ss0_read_data,
  output logic        symbol_valid,
  output logic        symbol_slot,
  output logic [23:0] symbol_data,
  output logic        decision_valid,
  output logic        decision_slot,
  output logic [3:0]  decision
);

  slicer u_slicer (
`ifdef SCAN_EN
    .scan_en         (scan_en),
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .blk_start       (blk_start),
    .rebuild_begin   (rebuild_begin),
    .gain_done       (gain_done),
    .gain_pass       (gain_pass),
    .gain_count      (gain_count),
    .gain_norm       (gain_norm),
    .threshold_load  (threshold_load),
    .threshold_value (threshold_value),
    .dpcch_gain      (dpcch_gain),
    .symbol_valid    (symbol_valid),
    .symbol_slot     (symbol_slot),
    .symbol_data     (symbol_data),
    .decision_valid  (decision_valid),
    .decision_slot   (decision_slot),
    .decision        (decision),
    .gain_valid      (gain_valid)
  );

  respreader u_respreader (
`ifdef SCAN_EN
    .scan_en          (scan_en),
`endif
    .clk              (clk),
    .rst_n            (rst_n),
    .rebuild_begin    (rebuild_begin),
    .rb_valid         (rb_valid),
    .rb_chip          (rb_chip),
    .rb_ready         (rb_ready),
    .code_sign        (code_sign),
    .code_quad        (code_quad),
    .rebuild_step     (rebuild_step),
    .slot_enable      (slot_enable),
    .slot_sf4         (slot_sf4),
    .slot_code        (slot_code),
    .slot_gain        (slot_gain),
    .dpcch_gain       (dpcch_gain),
    .dpcch_only       (dpcch_only),
    .fallback_level   (fallback_level),
    .gain_bits        (gain_bits),
    .ss0_read_request (ss0_read_request),
    .ss0_read_address (ss0_read_address),
    .ss0_read_data    (ss0_read_data),
    .symbol_valid     (symbol_valid),
    .symbol_slot      (symbol_slot),
    .symbol_data      (symbol_data),
    .decision_valid   (decision_valid),
    .decision_slot    (decision_slot),
    .decision         (decision)
  );

endmodule
