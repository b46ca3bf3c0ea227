module eigg_eq_trace;

  int    trace_file;
  string trace_path;
  int    core_cycle;
  int    control_cycle;

  initial begin
    trace_file = 0;
    core_cycle = 0;
    control_cycle = 0;
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $fatal(1, "TRACE cannot open %s", trace_path);
      $fdisplay(trace_file, "ports smp_ready desc_ready llr_valid llr_data llr_last reg_ack reg_rdata scan_out");
    end
  end

  // both clocks write the outputs as they stand at the edge, before the edge's own updates
  always @(posedge eigg_eq_tb.clk) begin
    core_cycle <= core_cycle + 1;
    if (trace_file != 0) write_line("clk", core_cycle);
  end

  always @(posedge eigg_eq_tb.ctrl_clk) begin
    control_cycle <= control_cycle + 1;
    if (trace_file != 0) write_line("ctrl_clk", control_cycle);
  end

  task automatic write_line(string clock, int count);
    $fdisplay(trace_file, "%s %0d %h %h %h %h %h %h %h %h", clock, count,
              eigg_eq_tb.dut.smp_ready, eigg_eq_tb.dut.desc_ready, eigg_eq_tb.dut.llr_valid,
              eigg_eq_tb.dut.llr_data, eigg_eq_tb.dut.llr_last, eigg_eq_tb.dut.reg_ack,
              eigg_eq_tb.dut.reg_rdata, eigg_eq_tb.dut.scan_out);
  endtask

  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d %0d", core_cycle, control_cycle);
      $fclose(trace_file);
    end
  end

endmodule

bind eigg_eq_tb eigg_eq_trace trace ();
