module sram_access_count #(
  parameter string NAME = "",
  parameter int    SEGMENTS = 64
) (
  input logic        macro_clk,
  input logic        macro_enable,
  input logic        macro_write,
  input logic        macro_read,
  input int unsigned segment
);

  // edges per segment and per state of {A_MEN, A_WEN, A_REN}
  longint unsigned edges[SEGMENTS][8];

  always @(posedge macro_clk) begin
    if (segment < SEGMENTS) edges[segment][{macro_enable, macro_write, macro_read}]++;
  end

  function automatic void write_counts(int file);
    for (int s = 0; s < SEGMENTS; s++) begin
      longint unsigned total;
      total = 0;
      for (int state = 0; state < 8; state++) total += edges[s][state];
      if (total == 0) continue;
      $fwrite(file, "macro %s %0d", NAME, s);
      for (int state = 0; state < 8; state++) $fwrite(file, " %0d", edges[s][state]);
      $fwrite(file, "\n");
    end
  endfunction

endmodule

module eigg_eq_sram_access;

  localparam int SEGMENTS = 64;

  int          count_file;
  string       count_path;
  int unsigned segment;
  int unsigned core_cycles[SEGMENTS];

  initial begin
    segment = 0;
    count_file = 0;
    if ($value$plusargs("sram_counts=%s", count_path)) begin
      count_file = $fopen(count_path, "w");
      if (count_file == 0) $fatal(1, "SRAM counts cannot open %s", count_path);
    end
  end

  // a segment ends at the edge that takes the last beat of a block, so segment k holds block k
  always @(posedge eigg_eq_tb.clk) begin
    if (segment < SEGMENTS) core_cycles[segment]++;
    if (eigg_eq_tb.dut.llr_valid && eigg_eq_tb.dut.llr_ready && eigg_eq_tb.dut.llr_last) segment <= segment + 1;
  end

  sram_access_count #(.NAME("u_cb0"), .SEGMENTS(SEGMENTS)) cb0 (
    .macro_clk(eigg_eq_tb.dut.u_cb0.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_cb0.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_cb0.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_cb0.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_cb1"), .SEGMENTS(SEGMENTS)) cb1 (
    .macro_clk(eigg_eq_tb.dut.u_cb1.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_cb1.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_cb1.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_cb1.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_cb2"), .SEGMENTS(SEGMENTS)) cb2 (
    .macro_clk(eigg_eq_tb.dut.u_cb2.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_cb2.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_cb2.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_cb2.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_cb3"), .SEGMENTS(SEGMENTS)) cb3 (
    .macro_clk(eigg_eq_tb.dut.u_cb3.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_cb3.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_cb3.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_cb3.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_ss0"), .SEGMENTS(SEGMENTS)) ss0 (
    .macro_clk(eigg_eq_tb.dut.u_ss0.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_ss0.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_ss0.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_ss0.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_ss1"), .SEGMENTS(SEGMENTS)) ss1 (
    .macro_clk(eigg_eq_tb.dut.u_ss1.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_ss1.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_ss1.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_ss1.u_macro.A_REN), .segment(segment));
  sram_access_count #(.NAME("u_ts"), .SEGMENTS(SEGMENTS)) ts (
    .macro_clk(eigg_eq_tb.dut.u_ts.u_macro.A_CLK), .macro_enable(eigg_eq_tb.dut.u_ts.u_macro.A_MEN),
    .macro_write(eigg_eq_tb.dut.u_ts.u_macro.A_WEN), .macro_read(eigg_eq_tb.dut.u_ts.u_macro.A_REN), .segment(segment));

  final begin
    if (count_file != 0) begin
      for (int s = 0; s < SEGMENTS; s++)
        if (core_cycles[s] != 0) $fdisplay(count_file, "core %0d %0d", s, core_cycles[s]);
      if (segment >= SEGMENTS) $fdisplay(count_file, "overflow %0d", segment);
      cb0.write_counts(count_file);
      cb1.write_counts(count_file);
      cb2.write_counts(count_file);
      cb3.write_counts(count_file);
      ss0.write_counts(count_file);
      ss1.write_counts(count_file);
      ts.write_counts(count_file);
      $fclose(count_file);
    end
  end

endmodule

bind eigg_eq_tb eigg_eq_sram_access sram_access ();
