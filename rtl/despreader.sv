module despreader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] blk_desc,
  input  logic         pass_begin,
  input  logic         eq_pass,
  input  logic         eq_valid,
  input  logic [19:0]  eq_chip,
  input  logic         code_sign,
  input  logic         code_quad,
  output logic         pass_step,
  input  logic         ss0_read_request,
  input  logic [7:0]   ss0_read_address,
  input  logic         ss1_read_request,
  input  logic [7:0]   ss1_read_address,
  output logic         ss0_enable,
  output logic         ss0_write,
  output logic [7:0]   ss0_address,
  output logic [47:0]  ss0_write_data,
  output logic         ss1_enable,
  output logic         ss1_write,
  output logic [7:0]   ss1_address,
  output logic [47:0]  ss1_write_data,
  output logic [1:0]   slot_enable,
  output logic [1:0]   slot_sf4,
  output logic [3:0]   slot_code,
  output logic [9:0]   slot_gain,
  output logic [4:0]   dpcch_gain,
  output logic         gain_done,
  output logic         gain_pass,
  output logic [1:0]   gain_bits,
  output logic [1:0]   gain_count,
  output logic [19:0]  gain_norm,
  output logic [35:0]  gain_threshold0,
  output logic [35:0]  gain_threshold1,
  output logic [1:0]   threshold_load,
  output logic [35:0]  threshold_value,
  output logic         dpcch_only,
  output logic [8:0]   fallback_level
);

  typedef enum logic [4:0] {
    FINISH_IDLE,
    FINISH_LOAD,
    FINISH_GAIN_I,
    FINISH_GAIN_Q,
    FINISH_DECIDE0,
    FINISH_DECIDE1,
    FINISH_NORM,
    FINISH_SCALE,
    FINISH_POWER,
    FINISH_THRESH0,
    FINISH_THRESH1,
    COHERE_RANGE0,
    COHERE_RANGE1,
    COHERE_SCALE1,
    COHERE_SCALE0,
    COHERE_CROSS,
    COHERE_ENERGY
  } finish_state_t;

  logic               pass_store;
  logic [1:0]         dpcch_known;
  logic [1:0]         dpcch_value;
  logic               pass_active;
  logic               path_enable;
  logic               path_clk;
  logic               control_enable;
  logic               control_clk;
  logic               write_enable;
  logic               write_clk;

  logic               chip_valid;
  logic [19:0]        chip_data;
  logic [8:0]         chip_count;
  logic signed [9:0]  chip_i;
  logic signed [9:0]  chip_q;
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;

  logic               spread_valid;
  logic [8:0]         spread_index;
  logic signed [11:0] spread_i;
  logic signed [11:0] spread_q;

  logic [1:0]         chip_phase [2];
  logic [1:0]         code_reversed [2];
  logic [1:0]         chip_negate;
  logic signed [12:0] base_i [2];
  logic signed [12:0] base_q [2];
  logic signed [12:0] acc_i [2];
  logic signed [12:0] acc_q [2];
  logic signed [19:0] dpcch_i [2];
  logic signed [19:0] dpcch_q [2];
  logic [1:0]         symbol_done;
  logic [7:0]         symbol_index [2];
  logic               pass_last;
  logic [23:0]        even_symbol [2];
  logic [23:0]        odd_symbol [2];
  logic [23:0]        symbol_word [2];

  logic [1:0]         pending;
  logic [1:0]         pending_store;
  logic [6:0]         pending_word [2];
  logic               write_any;
  logic               write_slot;
  logic               write_store;
  logic [7:0]         write_address;
  logic [47:0]        write_data;

  finish_state_t      finish_state;
  logic [1:0]         finish_known;
  logic [1:0]         finish_value;
  logic [9:0]         finish_gain;
  logic               finish_store;
  logic signed [19:0] pilot_i [2];
  logic signed [19:0] pilot_q [2];
  logic signed [20:0] gain_i;
  logic signed [20:0] gain_q;
  logic signed [20:0] gref_i;
  logic signed [20:0] gref_q;
  logic [3:0]         gain_shift;
  logic [19:0]        gain_power;
  logic [1:0]         weight [2];
  logic [20:0]        magnitude;
  logic [4:0]         magnitude_bits;
  logic [3:0]         range_shift;
  logic [9:0]         scaled_i;
  logic [9:0]         scaled_q;

  logic signed [41:0] mac_acc;
  logic [20:0]        mac_b1;
  logic [20:0]        mac_b2;
  logic [4:0]         mac_left;
  logic               mac_first;
  logic signed [21:0] mac_a1;
  logic signed [21:0] mac_a2;
  logic signed [41:0] mac_sum;
  logic signed [41:0] mac_base;
  logic signed [41:0] mac_next;
  logic               mac_last;
  logic               mac_armed;
  logic               mac_wanted;
  logic               cross_sign;
  logic signed [9:0]  coherence_operand [2];
  logic signed [11:0] coherence_triple [2];
  logic signed [13:0] coherence_term [2];
  logic               fallback;
  logic [20:0]        load_b1;
  logic [20:0]        load_b2;
  logic [4:0]         load_count;

  // setup and end-of-pass gate
  // gain_done and threshold_load keep the gate open for the cycle that clears them.
  assign control_enable = pass_begin | pass_last | (finish_state != FINISH_IDLE) | mac_armed | gain_done
                        | (|threshold_load);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // pass setup
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_store  <= 1'b0;
      slot_enable <= '0;
      slot_sf4    <= '0;
      slot_code   <= '0;
      slot_gain   <= '0;
      dpcch_gain  <= '0;
      dpcch_known <= '0;
      dpcch_value <= '0;
    end else if (pass_begin) begin
      pass_store  <= eq_pass;
      slot_enable <= {blk_desc[96], blk_desc[64]};
      slot_sf4    <= {blk_desc[97], blk_desc[65]};
      slot_code   <= {blk_desc[99:98], blk_desc[67:66]};
      slot_gain   <= {blk_desc[104:100], blk_desc[72:68]};
      dpcch_gain  <= blk_desc[36:32];
      dpcch_known <= {blk_desc[43], blk_desc[41]};
      dpcch_value <= {blk_desc[42], blk_desc[40]};
    end
  end

  // pass_active sits behind its own gate, which pass_begin opens for the set and pass_active
  // holds open for the clear on pass_last.
  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_begin) begin
      pass_active <= 1'b1;
    end else if (pass_last) begin
      pass_active <= 1'b0;
    end
  end

  assign path_enable = pass_begin | pass_active;

  clock_gate u_path_gate (
    .clk         (clk),
    .enable      (path_enable),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  // input register
  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_data  <= '0;
      chip_count <= '0;
    end else begin
      chip_valid <= eq_valid;
      if (eq_valid) begin
        chip_data <= eq_chip;
      end
      if (pass_begin) begin
        chip_count <= '0;
      end else if (chip_valid) begin
        chip_count <= chip_count + 9'd1;
      end
    end
  end

  assign pass_step = chip_valid;

  // descramble
  assign chip_i = chip_data[9:0];
  assign chip_q = chip_data[19:10];
  assign sum_i = code_quad ? 12'(chip_i) - 12'(chip_q) : 12'(chip_i) + 12'(chip_q);
  assign sum_q = code_quad ? 12'(chip_q) + 12'(chip_i) : 12'(chip_q) - 12'(chip_i);

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_valid <= 1'b0;
      spread_index <= '0;
      spread_i     <= '0;
      spread_q     <= '0;
    end else begin
      spread_valid <= chip_valid;
      if (chip_valid) begin
        spread_index <= chip_count;
        spread_i     <= code_sign ? -sum_i : sum_i;
        spread_q     <= code_sign ? -sum_q : sum_q;
      end
    end
  end

  // despread per code slot and dpcch half
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      chip_phase[m] = slot_sf4[m] ? spread_index[1:0] : {1'b0, spread_index[0]};
      code_reversed[m] = slot_sf4[m] ? {slot_code[2*m], slot_code[2*m+1]} : {1'b0, slot_code[2*m]};
      chip_negate[m] = ^(code_reversed[m] & chip_phase[m]);
      base_i[m] = (chip_phase[m] == 2'd0) ? 13'sd0 : acc_i[m];
      base_q[m] = (chip_phase[m] == 2'd0) ? 13'sd0 : acc_q[m];
    end
  end

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        acc_i[m]        <= '0;
        acc_q[m]        <= '0;
        symbol_index[m] <= '0;
        dpcch_i[m]      <= '0;
        dpcch_q[m]      <= '0;
      end
      symbol_done <= '0;
      pass_last   <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        symbol_done[m] <= spread_valid && chip_phase[m] == {slot_sf4[m], 1'b1};
        if (spread_valid) begin
          acc_i[m]        <= chip_negate[m] ? base_i[m] - 13'(spread_i) : base_i[m] + 13'(spread_i);
          acc_q[m]        <= chip_negate[m] ? base_q[m] - 13'(spread_q) : base_q[m] + 13'(spread_q);
          symbol_index[m] <= slot_sf4[m] ? {1'b0, spread_index[8:2]} : spread_index[8:1];
        end
      end
      pass_last <= spread_valid && spread_index == 9'd511;
      if (spread_valid) begin
        if (spread_index[7:0] == 8'd0) begin
          dpcch_i[spread_index[8]] <= 20'(spread_i);
          dpcch_q[spread_index[8]] <= 20'(spread_q);
        end else begin
          dpcch_i[spread_index[8]] <= dpcch_i[spread_index[8]] + 20'(spread_i);
          dpcch_q[spread_index[8]] <= dpcch_q[spread_index[8]] + 20'(spread_q);
        end
      end
    end
  end

  // soft symbols, two to a word
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [11:0] scaled_acc_i;
      logic [11:0] scaled_acc_q;
      scaled_acc_i = 12'(slot_sf4[m] ? acc_i[m] >>> 1 : acc_i[m]);
      scaled_acc_q = 12'(slot_sf4[m] ? acc_q[m] >>> 1 : acc_q[m]);
      // q alternates within every chip pair, so a symbol stays within 12 bits although a chip can reach 1024
      symbol_word[m] = {scaled_acc_q, scaled_acc_i};
    end
  end

  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        even_symbol[m] <= '0;
        odd_symbol[m]  <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (symbol_done[m] && !symbol_index[m][0]) begin
          even_symbol[m] <= symbol_word[m];
        end
        if (symbol_done[m] && symbol_index[m][0]) begin
          odd_symbol[m] <= symbol_word[m];
        end
      end
    end
  end

  // store writes, slot 0 first
  assign write_any = |pending;
  assign write_slot = ~pending[0];
  assign write_store = pending_store[write_slot];
  assign write_address = {write_slot, pending_word[write_slot]};

  assign write_enable = (|symbol_done) | write_any;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      pending_store <= '0;
      for (int m = 0; m < 2; m++) begin
        pending_word[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (symbol_done[m] && symbol_index[m][0] && slot_enable[m]) begin
          pending[m]       <= 1'b1;
          pending_store[m] <= pass_store;
          pending_word[m]  <= symbol_index[m][7:1];
        end else if (write_any && write_slot == m[0]) begin
          pending[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ss0_enable  <= 1'b0;
      ss0_write   <= 1'b0;
      ss0_address <= '0;
      ss1_enable  <= 1'b0;
      ss1_write   <= 1'b0;
      ss1_address <= '0;
    end else begin
      ss0_enable  <= (write_any && !write_store) || ss0_read_request;
      ss0_write   <= write_any && !write_store;
      ss0_address <= (write_any && !write_store) ? write_address : ss0_read_address;
      ss1_enable  <= (write_any && write_store) || ss1_read_request;
      ss1_write   <= write_any && write_store;
      ss1_address <= (write_any && write_store) ? write_address : ss1_read_address;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (write_any) begin
      write_data <= {odd_symbol[write_slot], even_symbol[write_slot]};
    end
  end

  assign ss0_write_data = write_data;
  assign ss1_write_data = write_data;

  // coherence terms 8 p b - 3 a and -3 b, written over the pilots as each run loads
  assign cross_sign = gain_bits[0] ^ gain_bits[1];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [9:0] pilot_a;
      logic signed [9:0] pilot_b;
      logic signed [13:0] eight_b;
      pilot_a = (c == 0) ? pilot_i[0][9:0] : pilot_q[0][9:0];
      pilot_b = (c == 0) ? pilot_i[1][9:0] : pilot_q[1][9:0];
      coherence_operand[c] = (finish_state == COHERE_ENERGY) ? pilot_b : pilot_a;
      coherence_triple[c] = 12'(coherence_operand[c]) + (12'(coherence_operand[c]) <<< 1);
      eight_b = (finish_state == COHERE_ENERGY) ? 14'sd0 : 14'(pilot_b) <<< 3;
      coherence_term[c] = (cross_sign ? -eight_b : eight_b) - 14'(coherence_triple[c]);
    end
  end

  // serial multiply-accumulate over two products, multiplier bits taken msb first
  always_comb begin
    mac_a1 = 22'(pilot_i[0]);
    mac_a2 = 22'(pilot_i[1]);
    load_b1 = '0;
    load_b2 = '0;
    load_count = 5'd2;
    case (finish_state)
      FINISH_GAIN_I: begin
        load_b1 = {weight[0], 19'd0};
        load_b2 = {weight[1], 19'd0};
      end
      FINISH_GAIN_Q: begin
        mac_a1 = 22'(pilot_q[0]);
        mac_a2 = 22'(pilot_q[1]);
        load_b1 = {weight[0], 19'd0};
        load_b2 = {weight[1], 19'd0};
      end
      FINISH_DECIDE0: begin
        mac_a1 = 22'(pilot_i[0]);
        mac_a2 = 22'(pilot_q[0]);
        load_b1 = gain_i;
        load_b2 = gain_q;
        load_count = 5'd21;
      end
      FINISH_DECIDE1: begin
        mac_a1 = 22'(pilot_i[1]);
        mac_a2 = 22'(pilot_q[1]);
        load_b1 = gain_i;
        load_b2 = gain_q;
        load_count = 5'd21;
      end
      FINISH_POWER: begin
        mac_a1 = 22'(signed'(gain_norm[9:0]));
        mac_a2 = 22'(signed'(gain_norm[19:10]));
        load_b1 = {gain_norm[9:0], 11'd0};
        load_b2 = {gain_norm[19:10], 11'd0};
        load_count = 5'd10;
      end
      FINISH_THRESH0: begin
        mac_a1 = signed'({2'b00, gain_power});
        mac_a2 = '0;
        load_b1 = {1'b0, 16'(finish_gain[4:0]) << gain_shift, 4'd0};
        load_count = 5'd17;
      end
      FINISH_THRESH1: begin
        mac_a1 = signed'({2'b00, gain_power});
        mac_a2 = '0;
        load_b1 = {1'b0, 16'(finish_gain[9:5]) << gain_shift, 4'd0};
        load_count = 5'd17;
      end
      COHERE_CROSS: begin
        mac_a1 = 22'(pilot_i[0]);
        mac_a2 = 22'(pilot_q[0]);
        load_b1 = {coherence_operand[0], 11'd0};
        load_b2 = {coherence_operand[1], 11'd0};
        load_count = 5'd10;
      end
      default: begin
        mac_a1 = {pilot_i[1][11:0], 10'd0};
        mac_a2 = {pilot_q[1][11:0], 10'd0};
        load_b1 = {coherence_operand[0], 11'd0};
        load_b2 = {coherence_operand[1], 11'd0};
        load_count = 5'd10;
      end
    endcase
  end

  // the energy run keeps the cross run's sum, so the pair gives 2^10 (8 c - 3 e)
  assign mac_sum = (mac_b1[20] ? 42'(mac_a1) : 42'sd0) + (mac_b2[20] ? 42'(mac_a2) : 42'sd0);
  assign mac_base = (mac_first && finish_state != COHERE_ENERGY) ? 42'sd0 : mac_acc <<< 1;
  assign mac_next = mac_first ? mac_base - mac_sum : mac_base + mac_sum;
  assign mac_last = mac_armed && mac_left == 5'd1;

  // pass 1's thresholds go to the slicer as they are found, so the outputs keep pass 2's
  // for the llr formatter
  assign threshold_value = mac_acc[35:0];

  always_comb begin
    case (finish_state)
      FINISH_IDLE, FINISH_LOAD, FINISH_NORM, FINISH_SCALE: mac_wanted = 1'b0;
      COHERE_RANGE0, COHERE_RANGE1, COHERE_SCALE1, COHERE_SCALE0: mac_wanted = 1'b0;
      default: mac_wanted = 1'b1;
    endcase
  end

  // +1, -1 or 0 per dpcch half; with no known bit both decided bits count
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (finish_known == 2'b00 || finish_known[h]) begin
        weight[h] = gain_bits[h] ? 2'b11 : 2'b01;
      end else begin
        weight[h] = 2'b00;
      end
    end
  end

  // normalizing shift
  assign magnitude = (gain_i[20] ? -gain_i : gain_i) | (gain_q[20] ? -gain_q : gain_q);

  always_comb begin
    magnitude_bits = '0;
    for (int b = 0; b < 21; b++) begin
      if (magnitude[b]) begin
        magnitude_bits = 5'(b + 1);
      end
    end
  end

  assign range_shift = (magnitude_bits > 5'd9) ? 4'(magnitude_bits - 5'd9) : 4'd0;
  assign scaled_i = 10'(gain_i >>> gain_shift);
  assign scaled_q = 10'(gain_q >>> gain_shift);

  // dpcch-only rebuild: ptot = gc^2 + 10 g^2 of each enabled slot, then the largest k with
  // gc^2 2^k <= ptot that keeps gc 2^k within 9 bits
  function automatic logic [14:0] chip_power(input logic [4:0] gc, input logic [1:0] enable, input logic [9:0] gains);
    logic [14:0] total;
    total = 15'(10'(gc) * 10'(gc));
    for (int m = 0; m < 2; m++) begin
      logic [9:0] slot_square;
      slot_square = 10'(gains[5*m +: 5]) * 10'(gains[5*m +: 5]);
      if (enable[m]) begin
        total = total + 15'(slot_square) * 15'd10;
      end
    end
    return total;
  endfunction

  function automatic logic [3:0] fallback_shift(input logic [4:0] gc, input logic [14:0] total);
    logic [9:0] square;
    logic [3:0] shift;
    square = 10'(gc) * 10'(gc);
    shift = '0;
    for (int k = 1; k < 9; k++) begin
      if ((23'(square) << k) <= 23'(total) && (14'(gc) << k) < 14'd512) begin
        shift = 4'(k);
      end
    end
    return shift;
  endfunction

  assign fallback = finish_known != 2'b00 && dpcch_gain != 5'd0 && mac_next < 0;

  // end of pass: dpcch bits, gain, power and thresholds
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_state    <= FINISH_IDLE;
      finish_known    <= '0;
      finish_value    <= '0;
      finish_gain     <= '0;
      finish_store    <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        pilot_i[h] <= '0;
        pilot_q[h] <= '0;
      end
      gain_i          <= '0;
      gain_q          <= '0;
      gref_i          <= 21'sd512;
      gref_q          <= '0;
      gain_shift      <= '0;
      gain_power      <= '0;
      gain_norm       <= '0;
      gain_bits       <= '0;
      gain_count      <= '0;
      gain_threshold0 <= '0;
      gain_threshold1 <= '0;
      threshold_load  <= '0;
      gain_done       <= 1'b0;
      gain_pass       <= 1'b0;
      dpcch_only      <= 1'b0;
      fallback_level  <= '0;
      mac_acc         <= '0;
      mac_b1          <= '0;
      mac_b2          <= '0;
      mac_left        <= '0;
      mac_first       <= 1'b0;
      mac_armed       <= 1'b0;
    end else begin
      gain_done      <= 1'b0;
      threshold_load <= '0;
      if (mac_left != 5'd0) begin
        mac_acc   <= mac_next;
        mac_b1    <= mac_b1 << 1;
        mac_b2    <= mac_b2 << 1;
        mac_left  <= mac_left - 5'd1;
        mac_first <= 1'b0;
      end
      if (mac_wanted && !mac_armed) begin
        mac_b1    <= load_b1;
        mac_b2    <= load_b2;
        mac_left  <= load_count;
        mac_first <= 1'b1;
        mac_armed <= 1'b1;
      end
      if (mac_last) begin
        mac_armed <= 1'b0;
      end
      case (finish_state)
        FINISH_IDLE: begin
          if (pass_last) begin
            for (int h = 0; h < 2; h++) begin
              pilot_i[h] <= dpcch_q[h];
              pilot_q[h] <= -dpcch_i[h];
            end
            finish_known <= dpcch_known;
            finish_value <= dpcch_value;
            finish_gain  <= slot_gain;
            finish_store <= pass_store;
            finish_state <= FINISH_LOAD;
          end
        end
        FINISH_LOAD: begin
          gain_i     <= gref_i;
          gain_q     <= gref_q;
          gain_bits  <= finish_known & finish_value;
          gain_count <= (finish_known == 2'b00) ? 2'd2 : 2'(finish_known[0]) + 2'(finish_known[1]);
          finish_state <= (finish_known == 2'b00) ? FINISH_DECIDE0 : FINISH_GAIN_I;
        end
        FINISH_GAIN_I: begin
          if (mac_last) begin
            gain_i       <= 21'(mac_next);
            finish_state <= FINISH_GAIN_Q;
          end
        end
        FINISH_GAIN_Q: begin
          if (mac_last) begin
            gain_q <= 21'(mac_next);
            if (finish_known == 2'b00 || finish_known == 2'b11) begin
              finish_state <= FINISH_NORM;
            end else if (!finish_known[0]) begin
              finish_state <= FINISH_DECIDE0;
            end else begin
              finish_state <= FINISH_DECIDE1;
            end
          end
        end
        FINISH_DECIDE0: begin
          if (mac_last) begin
            gain_bits[0] <= mac_next < 0;
            finish_state <= finish_known[1] ? FINISH_NORM : FINISH_DECIDE1;
          end
        end
        FINISH_DECIDE1: begin
          if (mac_last) begin
            gain_bits[1] <= mac_next < 0;
            finish_state <= (finish_known == 2'b00) ? FINISH_GAIN_I : FINISH_NORM;
          end
        end
        FINISH_NORM: begin
          gain_shift   <= range_shift;
          finish_state <= FINISH_SCALE;
        end
        FINISH_SCALE: begin
          gain_norm    <= {scaled_q, scaled_i};
          gref_i       <= gain_i;
          gref_q       <= gain_q;
          finish_state <= FINISH_POWER;
        end
        FINISH_POWER: begin
          if (mac_last) begin
            gain_power   <= 20'(mac_next);
            finish_state <= FINISH_THRESH0;
          end
        end
        FINISH_THRESH0: begin
          if (mac_last) begin
            if (finish_store) begin
              gain_threshold0 <= 36'(mac_next);
            end
            threshold_load[0] <= !finish_store;
            finish_state      <= FINISH_THRESH1;
          end
        end
        FINISH_THRESH1: begin
          if (mac_last) begin
            if (finish_store) begin
              gain_threshold1 <= 36'(mac_next);
            end
            threshold_load[1] <= !finish_store;
            gain_i            <= 21'(pilot_i[0]);
            gain_q            <= 21'(pilot_q[0]);
            if (finish_store) begin
              gain_done    <= 1'b1;
              gain_pass    <= 1'b1;
              finish_state <= FINISH_IDLE;
            end else begin
              finish_state <= COHERE_RANGE0;
            end
          end
        end

        // pass 1 only: do the two dpcch halves agree, on pilots scaled to 10 bits
        // gain_power is free once the thresholds are out, so it holds ptot until the level is set
        COHERE_RANGE0: begin
          gain_power   <= 20'(chip_power(dpcch_gain, slot_enable, slot_gain));
          gain_shift   <= range_shift;
          gain_i       <= 21'(pilot_i[1]);
          gain_q       <= 21'(pilot_q[1]);
          finish_state <= COHERE_RANGE1;
        end
        COHERE_RANGE1: begin
          if (range_shift > gain_shift) begin
            gain_shift <= range_shift;
          end
          finish_state <= COHERE_SCALE1;
        end
        COHERE_SCALE1: begin
          pilot_i[1][9:0] <= scaled_i;
          pilot_q[1][9:0] <= scaled_q;
          gain_i          <= 21'(pilot_i[0]);
          gain_q          <= 21'(pilot_q[0]);
          finish_state    <= COHERE_SCALE0;
        end
        COHERE_SCALE0: begin
          pilot_i[0][9:0] <= scaled_i;
          pilot_q[0][9:0] <= scaled_q;
          finish_state    <= COHERE_CROSS;
        end
        COHERE_CROSS: begin
          if (!mac_armed) begin
            pilot_i[0] <= 20'(coherence_term[0]);
            pilot_q[0] <= 20'(coherence_term[1]);
          end
          if (mac_last) begin
            finish_state <= COHERE_ENERGY;
          end
        end
        COHERE_ENERGY: begin
          if (!mac_armed) begin
            pilot_i[1] <= 20'(coherence_term[0]);
            pilot_q[1] <= 20'(coherence_term[1]);
          end
          if (mac_last) begin
            dpcch_only     <= fallback;
            fallback_level <= 9'(dpcch_gain) << fallback_shift(dpcch_gain, gain_power[14:0]);
            gain_done      <= 1'b1;
            gain_pass      <= 1'b0;
            finish_state   <= FINISH_IDLE;
          end
        end
        default: begin
          finish_state <= FINISH_IDLE;
        end
      endcase
    end
  end

  // a pass ends long before the next one, and reads never meet this pass's writes
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_last && finish_state != FINISH_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_any && !write_store && ss0_read_request));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_any && write_store && ss1_read_request));

  // gate enables cover their state
  assert property (@(posedge clk) disable iff (!rst_n) !path_enable |-> !pass_last);
  assert property (@(posedge clk) disable iff (!rst_n) (mac_left != 5'd0) |-> mac_armed);

endmodule
