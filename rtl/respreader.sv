module respreader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rebuild_begin,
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
  input  logic [4:0]  dpcch_gain,
  input  logic        dpcch_only,
  input  logic [8:0]  fallback_level,
  input  logic [1:0]  gain_bits,
  output logic        ss0_read_request,
  output logic [7:0]  ss0_read_address,
  input  logic [47:0] ss0_read_data,
  output logic        symbol_valid,
  output logic        symbol_slot,
  output logic [23:0] symbol_data,
  input  logic        decision_valid,
  input  logic        decision_slot,
  input  logic [3:0]  decision
);

  localparam int QUEUE_DEPTH = 8;

  logic              rebuilding;
  logic [9:0]        chip_index;
  logic [7:0]        word_next [2];
  logic [3:0]        allocated [2];
  logic [1:0]        fetch_wanted;
  logic              issue;
  logic              issue_slot;
  logic              issue_hold;
  logic              last_slot;
  logic [2:0]        read_track;
  logic [2:0]        read_slot;
  logic [23:0]       upper_data;
  logic              upper_pending;

  logic [3:0]        queue_data [2][QUEUE_DEPTH];
  logic [3:0]        queue_write [2];
  logic [3:0]        queue_read [2];
  logic [1:0]        queue_ready;
  logic [1:0]        pop;
  logic              advance;
  logic              emit;

  logic [1:0]        code_reversed [2];
  logic              term_valid;
  logic [3:0]        term_decision [2];
  logic [1:0]        term_negate;
  logic              term_dpcch;
  logic              term_sign;
  logic              term_quad;
  logic signed [9:0] value_i [2];
  logic signed [9:0] value_q [2];
  logic signed [9:0] rebuilt_i;
  logic signed [9:0] rebuilt_q;
  logic [8:0]        dpcch_level;

  logic              sum_valid;
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;
  logic              sum_quad;
  logic signed [9:0] rotated_i;
  logic signed [9:0] rotated_q;

  logic              rebuild_busy;
  logic              rebuild_clk;

  // rebuild clock
  // the term, sum and chip data registers stay on clk, because they follow the scrambler's code
  // bits, the gain bits and the descriptor outside the rebuild as well
  assign rebuild_busy = rebuild_begin || rebuilding || issue_hold || read_track != '0 || read_slot != '0
    || upper_pending || symbol_valid || decision_valid || term_valid || sum_valid || rb_valid;

  clock_gate u_rebuild_gate (
    .clk         (clk),
    .enable      (rebuild_busy),
    .test_enable (scan_en),
    .gated_clk   (rebuild_clk)
  );

  // word fetch, one word every other cycle, slots alternating
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      fetch_wanted[m] = rebuilding && slot_enable[m] && word_next[m] != (slot_sf4[m] ? 8'd64 : 8'd128) && allocated[m] <= 4'(QUEUE_DEPTH - 2);
    end
  end

  assign issue = !issue_hold && fetch_wanted != 2'b00;
  assign issue_slot = (fetch_wanted == 2'b11) ? ~last_slot : fetch_wanted[1];
  assign ss0_read_request = issue;
  assign ss0_read_address = {issue_slot, word_next[issue_slot][6:0]};

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_next[0] <= '0;
      word_next[1] <= '0;
      allocated[0] <= '0;
      allocated[1] <= '0;
      issue_hold   <= 1'b0;
      last_slot    <= 1'b0;
    end else if (rebuild_begin) begin
      word_next[0] <= '0;
      word_next[1] <= '0;
      allocated[0] <= '0;
      allocated[1] <= '0;
      issue_hold   <= 1'b0;
      last_slot    <= 1'b1;
    end else begin
      issue_hold <= issue;
      if (issue) begin
        last_slot <= issue_slot;
        word_next[issue_slot] <= word_next[issue_slot] + 8'd1;
      end
      for (int m = 0; m < 2; m++) begin
        allocated[m] <= allocated[m] + ((issue && issue_slot == m[0]) ? 4'd2 : 4'd0) - (pop[m] ? 4'd1 : 4'd0);
      end
    end
  end

  // read data three cycles after the request, low symbol first
  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_track    <= '0;
      read_slot     <= '0;
      upper_data    <= '0;
      upper_pending <= 1'b0;
      symbol_valid  <= 1'b0;
      symbol_slot   <= 1'b0;
      symbol_data   <= '0;
    end else begin
      read_track    <= rebuild_begin ? 3'b000 : {read_track[1:0], issue};
      read_slot     <= {read_slot[1:0], issue_slot};
      upper_pending <= read_track[2] && !rebuild_begin;
      symbol_valid  <= (read_track[2] || upper_pending) && !rebuild_begin;
      if (read_track[2]) begin
        upper_data  <= ss0_read_data[47:24];
        symbol_slot <= read_slot[2];
        symbol_data <= ss0_read_data[23:0];
      end else if (upper_pending) begin
        symbol_data <= upper_data;
      end
    end
  end

  // decisions waiting per slot
  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        queue_write[m] <= '0;
        queue_read[m]  <= '0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          queue_data[m][e] <= '0;
        end
      end
    end else if (rebuild_begin) begin
      for (int m = 0; m < 2; m++) begin
        queue_write[m] <= '0;
        queue_read[m]  <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (decision_valid && decision_slot == m[0]) begin
          queue_data[m][queue_write[m][2:0]] <= decision;
          queue_write[m] <= queue_write[m] + 4'd1;
        end
        if (pop[m]) begin
          queue_read[m] <= queue_read[m] + 4'd1;
        end
      end
    end
  end

  // chip issue, stalled only by the output
  assign advance = !rb_valid || rb_ready;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      queue_ready[m] = !slot_enable[m] || queue_write[m] != queue_read[m];
    end
  end

  assign emit = rebuilding && queue_ready == 2'b11;
  assign rebuild_step = advance && emit;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pop[m] = rebuild_step && slot_enable[m] && (slot_sf4[m] ? chip_index[1:0] == 2'd3 : chip_index[0]);
    end
  end

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuilding <= 1'b0;
      chip_index <= '0;
    end else if (rebuild_begin) begin
      rebuilding <= 1'b1;
      chip_index <= '0;
    end else if (rebuild_step) begin
      chip_index <= chip_index + 10'd1;
      if (chip_index == 10'd511) begin
        rebuilding <= 1'b0;
      end
    end
  end

  // symbol decisions, code signs and the dpcch bit of the chip
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      code_reversed[m] = slot_sf4[m] ? {slot_code[2*m], slot_code[2*m+1]} : {1'b0, slot_code[2*m]};
    end
  end

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else if (rebuild_begin) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_decision[0] <= '0;
      term_decision[1] <= '0;
      term_negate      <= '0;
      term_dpcch       <= 1'b0;
      term_sign        <= 1'b0;
      term_quad        <= 1'b0;
    end else if (advance) begin
      for (int m = 0; m < 2; m++) begin
        term_decision[m] <= queue_data[m][queue_read[m][2:0]];
        term_negate[m]   <= ^(code_reversed[m] & chip_index[1:0]);
      end
      term_dpcch <= gain_bits[chip_index[8]];
      term_sign  <= code_sign;
      term_quad  <= code_quad;
    end
  end

  // c1 x = c1 (j gc p + sum of g o a), or c1 j gc 2^k p alone in the fallback
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [6:0] gain;
      logic [6:0] magnitude_i;
      logic [6:0] magnitude_q;
      gain = 7'(slot_gain[5*m +: 5]);
      magnitude_i = term_decision[m][1] ? gain + (gain << 1) : gain;
      magnitude_q = term_decision[m][3] ? gain + (gain << 1) : gain;
      if (!slot_enable[m] || dpcch_only) begin
        value_i[m] = '0;
        value_q[m] = '0;
      end else begin
        value_i[m] = (term_decision[m][0] ^ term_negate[m] ^ term_sign) ? -10'(magnitude_i) : 10'(magnitude_i);
        value_q[m] = (term_decision[m][2] ^ term_negate[m] ^ term_sign) ? -10'(magnitude_q) : 10'(magnitude_q);
      end
    end
  end

  assign dpcch_level = dpcch_only ? fallback_level : 9'(dpcch_gain);
  assign rebuilt_i = value_i[0] + value_i[1];
  assign rebuilt_q = value_q[0] + value_q[1] + ((term_dpcch ^ term_sign) ? -10'(dpcch_level) : 10'(dpcch_level));

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (rebuild_begin) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= term_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i    <= '0;
      sum_q    <= '0;
      sum_quad <= 1'b0;
    end else if (advance) begin
      sum_i    <= rebuilt_i;
      sum_q    <= rebuilt_q;
      sum_quad <= term_quad;
    end
  end

  // r = sc x, with c1 already applied
  assign rotated_i = sum_quad ? sum_i + sum_q : sum_i - sum_q;
  assign rotated_q = sum_quad ? sum_q - sum_i : sum_q + sum_i;

  always_ff @(posedge rebuild_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else if (rebuild_begin) begin
      rb_valid <= 1'b0;
    end else if (advance) begin
      rb_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_chip <= '0;
    end else if (advance) begin
      rb_chip <= {rotated_q, rotated_i};
    end
  end

  // a closed rebuild gate finds no fetch wanted, slot 0 on the read address and no chip step
  assert property (@(posedge clk) disable iff (!rst_n) !rebuild_busy |-> fetch_wanted == 2'b00
    && !issue_slot && !emit && pop == 2'b00);

endmodule
