module eigg_eq #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_last,
  input  logic [1:0]  smp_tag,
  input  logic [63:0] smp_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,
  output logic        llr_last,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic        desc_last,
  input  logic [31:0] desc_data,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic control_rst_n;

  // sample buffers
  logic         block_ready;
  logic         block_buffer;
  logic         block_done;
  logic         block_done_buffer;
  logic         stored_slot;
  logic         stored_push;
  logic         push_slot;
  logic [1:0]   block_tag;
  logic         block_follows;
  logic [3:0]   block_lost;
  logic         head_ready;
  logic [63:0]  head_chip;
  logic [1:0]   shift_index;
  logic         tail_write;
  logic         block_release;
  logic         chip_read;
  logic [7:0]   chip_pair;
  logic         cb0_enable;
  logic         cb0_write;
  logic [7:0]   cb0_address;
  logic [63:0]  cb0_write_data;
  logic [63:0]  cb0_read_data;
  logic         cb1_enable;
  logic         cb1_write;
  logic [7:0]   cb1_address;
  logic [63:0]  cb1_write_data;
  logic [63:0]  cb1_read_data;
  logic         cb2_enable;
  logic         cb2_write;
  logic [7:0]   cb2_address;
  logic [63:0]  cb2_write_data;
  logic [63:0]  cb2_read_data;
  logic         cb3_enable;
  logic         cb3_write;
  logic [7:0]   cb3_address;
  logic [63:0]  cb3_write_data;
  logic [63:0]  cb3_read_data;

  // soft symbol stores
  logic         ss0_enable;
  logic         ss0_write;
  logic [7:0]   ss0_address;
  logic [47:0]  ss0_write_data;
  logic [47:0]  ss0_read_data;
  logic         ss1_enable;
  logic         ss1_write;
  logic [7:0]   ss1_address;
  logic [47:0]  ss1_write_data;
  logic [47:0]  ss1_read_data;

  // descriptors
  logic         stored_valid;
  logic [127:0] stored_words;
  logic         stored_pop;
  logic [3:0]   descriptor_lost;

  // registers and status
  logic [15:0]  cfg_noise;
  logic [2:0]   cfg_sweeps;
  logic         status_sat;
  logic         status_smp_frame;
  logic         status_desc_frame;
  logic         status_pair;
  logic         status_head_miss;
  logic         head_absent;

  // engine to symbol path
  logic         blk_start;
  logic [127:0] blk_desc;
  logic         scrambler_ready;
  logic         pass_begin;
  logic         eq_pass;
  logic         eq_valid;
  logic [19:0]  eq_chip;
  logic         gain_valid;
  logic         rebuild_begin;
  logic         rb_valid;
  logic [19:0]  rb_chip;
  logic         rb_ready;
  logic [9:0]   noise_mantissa;
  logic [4:0]   noise_shift;
  logic         ss1_free;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (control_rst_n)
  );

  // chip buffers
  sram_256x64 u_cb0 (
    .clk        (clk),
    .enable     (cb0_enable),
    .write      (cb0_write),
    .address    (cb0_address),
    .write_data (cb0_write_data),
    .scan_en    (scan_en),
    .read_data  (cb0_read_data)
  );

  sram_256x64 u_cb1 (
    .clk        (clk),
    .enable     (cb1_enable),
    .write      (cb1_write),
    .address    (cb1_address),
    .write_data (cb1_write_data),
    .scan_en    (scan_en),
    .read_data  (cb1_read_data)
  );

  sram_256x64 u_cb2 (
    .clk        (clk),
    .enable     (cb2_enable),
    .write      (cb2_write),
    .address    (cb2_address),
    .write_data (cb2_write_data),
    .scan_en    (scan_en),
    .read_data  (cb2_read_data)
  );

  sram_256x64 u_cb3 (
    .clk        (clk),
    .enable     (cb3_enable),
    .write      (cb3_write),
    .address    (cb3_address),
    .write_data (cb3_write_data),
    .scan_en    (scan_en),
    .read_data  (cb3_read_data)
  );

  // soft symbol stores
  sram_256x48 u_ss0 (
    .clk        (clk),
    .enable     (ss0_enable),
    .write      (ss0_write),
    .address    (ss0_address),
    .write_data (ss0_write_data),
    .scan_en    (scan_en),
    .read_data  (ss0_read_data)
  );

  sram_256x48 u_ss1 (
    .clk        (clk),
    .enable     (ss1_enable),
    .write      (ss1_write),
    .address    (ss1_address),
    .write_data (ss1_write_data),
    .scan_en    (scan_en),
    .read_data  (ss1_read_data)
  );

  // input ports
  sample_writer u_sample_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_last         (smp_last),
    .smp_tag          (smp_tag),
    .smp_data         (smp_data),
    .block_ready      (block_ready),
    .block_buffer     (block_buffer),
    .block_tag        (block_tag),
    .block_release    (block_release),
    .chip_read        (chip_read),
    .chip_pair        (chip_pair),
    .block_follows    (block_follows),
    .block_done       (block_done),
    .block_done_buffer (block_done_buffer),
    .head_ready       (head_ready),
    .head_absent      (head_absent),
    .head_index       (shift_index),
    .head_chip        (head_chip),
    .cb0_enable       (cb0_enable),
    .cb0_write        (cb0_write),
    .cb0_address      (cb0_address),
    .cb0_write_data   (cb0_write_data),
    .cb1_enable       (cb1_enable),
    .cb1_write        (cb1_write),
    .cb1_address      (cb1_address),
    .cb1_write_data   (cb1_write_data),
    .cb2_enable       (cb2_enable),
    .cb2_write        (cb2_write),
    .cb2_address      (cb2_address),
    .cb2_write_data   (cb2_write_data),
    .cb3_enable       (cb3_enable),
    .cb3_write        (cb3_write),
    .cb3_address      (cb3_address),
    .cb3_write_data   (cb3_write_data),
    .status_smp_frame (status_smp_frame),
    .block_lost       (block_lost)
  );

  desc_store u_desc_store (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_last         (desc_last),
    .desc_data         (desc_data),
    .stored_valid      (stored_valid),
    .stored_words      (stored_words),
    .stored_pop        (stored_pop),
    .stored_slot       (stored_slot),
    .stored_push       (stored_push),
    .push_slot         (push_slot),
    .status_desc_frame (status_desc_frame),
    .lost              (descriptor_lost)
  );

  reg_port u_reg_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (control_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .status_sat        (status_sat),
    .status_smp_frame  (status_smp_frame),
    .status_desc_frame (status_desc_frame),
    .status_pair       (status_pair),
    .status_head_miss  (status_head_miss),
    .cfg_noise         (cfg_noise),
    .cfg_sweeps        (cfg_sweeps)
  );

  // engine: window, shuffle, lanes, tree and accumulator
  localparam int LANE_SELECT = (LANES == 8) ? 2 : 5;
  logic [2:0]            fifo_count;
  logic                  chip_push;
  logic                  shift_enable;
  logic [2:0]            shift_source;
  logic                  row_stage;
  logic [639:0]          window_samples;
  logic [639:0]          taps;
  logic [LANES-1:0]      issue_valid;
  logic [LANE_SELECT*LANES-1:0] sample_select;
  logic [LANES-1:0]      sample_conj;
  logic [LANE_SELECT*LANES-1:0] tap_select;
  logic [2*LANES-1:0]    operand_source;
  logic [2*LANES-1:0]    column_branch;
  logic [LANES-1:0]      column_conj;
  logic [6*LANES-1:0]    issue_control;
  logic [19:0]           rebuilt_chip;
  logic [LANES-1:0]      lane_valid;
  logic [20*LANES-1:0]   lane_sample;
  logic [20*LANES-1:0]   lane_operand;
  logic [2*LANES-1:0]    lane_conj;
  logic [2*LANES-1:0]    lane_shift_code;
  logic [4*LANES-1:0]    lane_task_control;
  logic [LANES-1:0]      drain_select;
  logic [48*LANES-1:0]   lane_sums;
  logic [LANES-1:0]      lane_saturated;
  logic                  tree_enable;
  logic [47:0]           tree_sum;
  logic                  acc_add;
  logic                  acc_first;
  logic                  acc_load;
  logic                  acc_subtract;
  logic                  acc_close;
  logic [43:0]           load_value;
  logic [47:0]           acc_value;
  logic                  update_start;
  logic [4:0]            update_index;
  logic                  recip_start;
  logic                  recip_busy;
  logic [15:0]           recip_value;
  logic [2:0]            recip_tag;
  logic                  recip_done;
  logic [2:0]            recip_done_tag;
  logic [9:0]            recip_mantissa;
  logic [4:0]            recip_exponent;
  logic [4:0]            tap_read_index;
  logic [19:0]           tap_read_value;
  logic                  tap_write;
  logic [4:0]            tap_write_index;
  logic [19:0]           tap_write_value;
  logic                  ts_enable;
  logic                  ts_write;
  logic [7:0]            ts_address;
  logic [47:0]           ts_write_data;
  logic [47:0]           ts_read_data;
  logic                  status_sat_engine;

  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .block_ready    (block_ready),
    .block_tag      (block_tag),
    .block_follows  (block_follows),
    .block_buffer   (block_buffer),
    .block_done     (block_done),
    .block_done_buffer (block_done_buffer),
    .head_ready     (head_ready),
    .head_absent    (head_absent),
    .block_lost     (block_lost),
    .block_release  (block_release),
    .chip_read      (chip_read),
    .chip_pair      (chip_pair),
    .stored_valid   (stored_valid),
    .stored_words   (stored_words),
    .stored_pop     (stored_pop),
    .stored_slot    (stored_slot),
    .stored_push    (stored_push),
    .push_slot      (push_slot),
    .descriptor_lost     (descriptor_lost),
    .cfg_noise      (cfg_noise),
    .cfg_sweeps     (cfg_sweeps),
    .status_pair    (status_pair),
    .status_head_miss (status_head_miss),
    .blk_start      (blk_start),
    .blk_desc       (blk_desc),
    .scrambler_ready(scrambler_ready),
    .pass_begin     (pass_begin),
    .eq_pass        (eq_pass),
    .gain_valid     (gain_valid),
    .rebuild_begin  (rebuild_begin),
    .rb_valid       (rb_valid),
    .rb_chip        (rb_chip),
    .rb_ready       (rb_ready),
    .noise_mantissa (noise_mantissa),
    .noise_shift    (noise_shift),
    .ss1_free       (ss1_free),
    .ts_enable      (ts_enable),
    .ts_write       (ts_write),
    .ts_address     (ts_address),
    .ts_write_data  (ts_write_data),
    .ts_read_data   (ts_read_data[43:0]),
    .fifo_count     (fifo_count),
    .chip_push      (chip_push),
    .shift_enable   (shift_enable),
    .shift_source   (shift_source),
    .shift_index    (shift_index),
    .tail_write     (tail_write),
    .row_stage      (row_stage),
    .issue_valid    (issue_valid),
    .sample_select  (sample_select),
    .sample_conj    (sample_conj),
    .tap_select     (tap_select),
    .operand_source (operand_source),
    .column_branch  (column_branch),
    .column_conj    (column_conj),
    .issue_control  (issue_control),
    .rebuilt_chip   (rebuilt_chip),
    .drain_select   (drain_select),
    .tree_enable    (tree_enable),
    .acc_add        (acc_add),
    .acc_first      (acc_first),
    .acc_load       (acc_load),
    .acc_subtract   (acc_subtract),
    .acc_close      (acc_close),
    .load_value     (load_value),
    .acc_value      (acc_value),
    .update_start   (update_start),
    .update_index   (update_index),
    .recip_start    (recip_start),
    .recip_value    (recip_value),
    .recip_tag      (recip_tag),
    .recip_busy     (recip_busy),
    .recip_done     (recip_done),
    .recip_done_tag (recip_done_tag),
    .recip_mantissa (recip_mantissa),
    .recip_exponent (recip_exponent)
  );

  sram_256x48 u_ts (
    .clk       (clk),
    .enable    (ts_enable),
    .write     (ts_write),
    .address   (ts_address),
    .write_data(ts_write_data),
    .scan_en   (scan_en),
    .read_data (ts_read_data)
  );

  window u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .block_buffer  (block_buffer),
    .cb0_read_data (cb0_read_data),
    .cb1_read_data (cb1_read_data),
    .cb2_read_data (cb2_read_data),
    .cb3_read_data (cb3_read_data),
    .chip_push     (chip_push),
    .shift_enable  (shift_enable),
    .shift_source  (shift_source),
    .shift_index   (shift_index),
    .tail_write    (tail_write),
    .head_chip     (head_chip),
    .row_stage     (row_stage),
    .ts_read_data  (ts_read_data),
    .fifo_count    (fifo_count),
    .window_samples(window_samples)
  );

  shuffle #(
    .LANES(LANES)
  ) u_shuffle (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .window_samples(window_samples),
    .taps          (taps),
    .rebuilt_chip  (rebuilt_chip),
    .issue_valid   (issue_valid),
    .sample_select (sample_select),
    .sample_conj   (sample_conj),
    .tap_select    (tap_select),
    .operand_source(operand_source),
    .column_branch (column_branch),
    .column_conj   (column_conj),
    .issue_control (issue_control),
    .lane_valid    (lane_valid),
    .lane_sample   (lane_sample),
    .lane_operand  (lane_operand),
    .lane_conj     (lane_conj),
    .lane_shift_code  (lane_shift_code),
    .lane_task_control(lane_task_control)
  );

  for (genvar i = 0; i < LANES; i++) begin : u_lane
    mac_lane u_mac (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .sample        (lane_sample[20*i +: 20]),
      .operand       (lane_operand[20*i +: 20]),
      .conj          (lane_conj[2*i +: 2]),
      .valid         (lane_valid[i]),
      .shift_code    (lane_shift_code[2*i +: 2]),
      .task_control  (lane_task_control[4*i +: 4]),
      .drain_select  (drain_select[i]),
      .lane_sum      (lane_sums[48*i +: 48]),
      .lane_saturated(lane_saturated[i])
    );
  end

  reduction_tree #(
    .LANES(LANES)
  ) u_reduction_tree (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tree_enable(tree_enable),
    .lane_sums  (lane_sums),
    .tree_sum   (tree_sum)
  );

  accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tree_sum      (tree_sum),
    .acc_add       (acc_add),
    .acc_first     (acc_first),
    .acc_load      (acc_load),
    .acc_subtract  (acc_subtract),
    .acc_close     (acc_close),
    .load_value    (load_value),
    .lane_saturated(lane_saturated),
    .acc_value     (acc_value),
    .eq_valid      (eq_valid),
    .eq_chip       (eq_chip),
    .status_sat    (status_sat_engine)
  );

  // engine: solver
  tap_bank u_tap_bank (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tap_write      (tap_write),
    .tap_write_index(tap_write_index),
    .tap_write_value(tap_write_value),
    .tap_read_index (tap_read_index),
    .tap_read_value (tap_read_value),
    .taps           (taps)
  );

  solver_update u_solver_update (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .acc_value      (acc_value),
    .update_start   (update_start),
    .update_index   (update_index),
    .recip_done     (recip_done),
    .recip_tag      (recip_done_tag),
    .recip_mantissa (recip_mantissa),
    .recip_exponent (recip_exponent),
    .tap_read_index (tap_read_index),
    .tap_read_value (tap_read_value),
    .tap_write      (tap_write),
    .tap_write_index(tap_write_index),
    .tap_write_value(tap_write_value)
  );

  reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .start    (recip_start),
    .value    (recip_value),
    .tag      (recip_tag),
    .busy     (recip_busy),
    .done     (recip_done),
    .mantissa (recip_mantissa),
    .exponent (recip_exponent),
    .done_tag (recip_done_tag)
  );

  // symbol path
  logic        code_sign;
  logic        code_quad;
  logic        pass_step;
  logic        rebuild_step;
  logic        ss0_read_request;
  logic [7:0]  ss0_read_address;
  logic        ss1_read_request;
  logic [7:0]  ss1_read_address;
  logic [1:0]  slot_enable;
  logic [1:0]  slot_sf4;
  logic [3:0]  slot_code;
  logic [9:0]  slot_gain;
  logic [4:0]  dpcch_gain;
  logic        gain_done;
  logic        gain_pass;
  logic [1:0]  gain_bits;
  logic [1:0]  gain_count;
  logic [19:0] gain_norm;
  logic [35:0] gain_threshold0;
  logic [35:0] gain_threshold1;
  logic [1:0]  threshold_load;
  logic [35:0] threshold_value;
  logic        dpcch_only;
  logic [8:0]  fallback_level;
  logic        symbol_valid;
  logic        symbol_slot;
  logic [23:0] symbol_data;
  logic        decision_valid;
  logic        decision_slot;
  logic [3:0]  decision;

  scrambler u_scrambler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .blk_start       (blk_start),
    .blk_desc        (blk_desc),
    .pass_begin      (pass_begin),
    .rebuild_begin   (rebuild_begin),
    .pass_step       (pass_step),
    .rebuild_step    (rebuild_step),
    .scrambler_ready (scrambler_ready),
    .code_sign       (code_sign),
    .code_quad       (code_quad)
  );

  despreader u_despreader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .blk_desc         (blk_desc),
    .pass_begin       (pass_begin),
    .eq_pass          (eq_pass),
    .eq_valid         (eq_valid),
    .eq_chip          (eq_chip),
    .code_sign        (code_sign),
    .code_quad        (code_quad),
    .pass_step        (pass_step),
    .ss0_read_request (ss0_read_request),
    .ss0_read_address (ss0_read_address),
    .ss1_read_request (ss1_read_request),
    .ss1_read_address (ss1_read_address),
    .ss0_enable       (ss0_enable),
    .ss0_write        (ss0_write),
    .ss0_address      (ss0_address),
    .ss0_write_data   (ss0_write_data),
    .ss1_enable       (ss1_enable),
    .ss1_write        (ss1_write),
    .ss1_address      (ss1_address),
    .ss1_write_data   (ss1_write_data),
    .slot_enable      (slot_enable),
    .slot_sf4         (slot_sf4),
    .slot_code        (slot_code),
    .slot_gain        (slot_gain),
    .dpcch_gain       (dpcch_gain),
    .gain_done        (gain_done),
    .gain_pass        (gain_pass),
    .gain_bits        (gain_bits),
    .gain_count       (gain_count),
    .gain_norm        (gain_norm),
    .gain_threshold0  (gain_threshold0),
    .gain_threshold1  (gain_threshold1),
    .threshold_load   (threshold_load),
    .threshold_value  (threshold_value),
    .dpcch_only       (dpcch_only),
    .fallback_level   (fallback_level)
  );

  slicer u_slicer (
    .scan_en          (scan_en),
    .clk             (clk),
    .rst_n           (core_rst_n),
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
    .scan_en          (scan_en),
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  llr_formatter u_llr_formatter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .blk_desc         (blk_desc),
    .pass_begin       (pass_begin),
    .eq_pass          (eq_pass),
    .gain_done        (gain_done),
    .gain_pass        (gain_pass),
    .gain_count       (gain_count),
    .gain_norm        (gain_norm),
    .gain_threshold0  (gain_threshold0),
    .gain_threshold1  (gain_threshold1),
    .noise_mantissa   (noise_mantissa),
    .noise_shift      (noise_shift),
    .ss1_read_request (ss1_read_request),
    .ss1_read_address (ss1_read_address),
    .ss1_read_data    (ss1_read_data),
    .ss1_free         (ss1_free),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_last         (llr_last),
    .llr_ready        (llr_ready)
  );

  assign status_sat = status_sat_engine;

endmodule
