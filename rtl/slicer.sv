module slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        blk_start,
  input  logic        rebuild_begin,
  input  logic        gain_done,
  input  logic        gain_pass,
  input  logic [1:0]  gain_count,
  input  logic [19:0] gain_norm,
  input  logic [1:0]  threshold_load,
  input  logic [35:0] threshold_value,
  input  logic [4:0]  dpcch_gain,
  input  logic        symbol_valid,
  input  logic        symbol_slot,
  input  logic [23:0] symbol_data,
  output logic        decision_valid,
  output logic        decision_slot,
  output logic [3:0]  decision,
  output logic        gain_valid
);

  // a bound of 2^22 - 1 is above every |u|, so the outer level is never taken
  localparam logic [29:0] NEVER = 30'h3fffff;

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_DIVIDE,
    SETUP_LIMIT
  } setup_state_t;

  setup_state_t       setup_state;
  logic [4:0]         divide_count;
  logic [5:0]         scale;
  logic [29:0]        quotient [2];
  logic [6:0]         remainder [2];
  logic [6:0]         partial [2];
  logic [1:0]         numerator_zero;
  logic [1:0]         fraction;
  logic signed [9:0]  coef_c;
  logic signed [11:0] coef_k2;
  logic signed [10:0] coef_k3;

  logic               sum_valid;
  logic               sum_slot;
  logic signed [12:0] sum_iq;
  logic signed [11:0] sum_i;
  logic signed [11:0] sum_q;
  logic               product_valid;
  logic               product_slot;
  logic signed [22:0] product_k1;
  logic signed [22:0] product_k2;
  logic signed [22:0] product_k3;
  logic               rotated_valid;
  logic               rotated_slot;
  logic signed [23:0] rotated_i;
  logic signed [23:0] rotated_q;
  logic signed [23:0] slot_bound;
  logic [22:0]        magnitude_i;
  logic [22:0]        magnitude_q;
  logic signed [24:0] margin_i;
  logic signed [24:0] margin_q;
  logic               outer_i;
  logic               outer_q;

  logic               setup_busy;
  logic               setup_clk;
  logic               setup_moved;
  logic [2:0]         restart_count;
  logic               pipe_busy;
  logic               pipe_clk;

  assign partial[0] = {remainder[0][5:0], quotient[0][29]};
  assign partial[1] = {remainder[1][5:0], quotient[1][29]};

  // setup clock, open for the threshold loads, the gain start, the divide and the limit, and the
  // block start that clears gain_valid
  assign setup_busy = setup_state != SETUP_IDLE || threshold_load != 2'b00 || gain_done || blk_start;

  clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_busy),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  // per-block setup: limit = ceil(t / (64 gc k)), so that |u| >= limit exactly when |u| gc 64 k >= t
  // each t is taken from the despreader as it is found, t / 64 is divided and its six dropped bits
  // only round the quotient up. The quotient register then keeps limit - 1 as the slot's bound.
  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state    <= SETUP_IDLE;
      divide_count   <= '0;
      scale          <= '0;
      quotient[0]    <= '0;
      quotient[1]    <= '0;
      remainder[0]   <= '0;
      remainder[1]   <= '0;
      numerator_zero <= '0;
      fraction       <= '0;
      coef_c         <= '0;
      coef_k2        <= '0;
      coef_k3        <= '0;
      gain_valid     <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (threshold_load[m]) begin
          quotient[m]       <= threshold_value[35:6];
          numerator_zero[m] <= threshold_value == '0;
          fraction[m]       <= threshold_value[5:0] != '0;
        end
      end
      case (setup_state)
        SETUP_IDLE: begin
          if (gain_done && !gain_pass) begin
            scale          <= (gain_count == 2'd2) ? {dpcch_gain, 1'b0} : {1'b0, dpcch_gain};
            remainder[0]   <= '0;
            remainder[1]   <= '0;
            coef_c         <= signed'(gain_norm[9:0]);
            coef_k2        <= -12'(signed'(gain_norm[19:10])) - 12'(signed'(gain_norm[9:0]));
            coef_k3        <= 11'(signed'(gain_norm[9:0])) - 11'(signed'(gain_norm[19:10]));
            divide_count   <= 5'd29;
            setup_state    <= SETUP_DIVIDE;
          end
        end
        SETUP_DIVIDE: begin
          for (int m = 0; m < 2; m++) begin
            if (partial[m] >= 7'(scale)) begin
              remainder[m] <= partial[m] - 7'(scale);
              quotient[m]  <= {quotient[m][28:0], 1'b1};
            end else begin
              remainder[m] <= partial[m];
              quotient[m]  <= {quotient[m][28:0], 1'b0};
            end
          end
          divide_count <= divide_count - 5'd1;
          if (divide_count == 5'd0) begin
            setup_state <= SETUP_LIMIT;
          end
        end
        default: begin
          for (int m = 0; m < 2; m++) begin
            if (scale == '0) begin
              quotient[m] <= numerator_zero[m] ? '1 : NEVER;
            end else if (quotient[m] >= NEVER) begin
              quotient[m] <= NEVER;
            end else if (remainder[m] == '0 && !fraction[m]) begin
              quotient[m] <= quotient[m] - 30'd1;
            end
          end
          gain_valid  <= 1'b1;
          setup_state <= SETUP_IDLE;
        end
      endcase
      if (blk_start) begin
        gain_valid <= 1'b0;
      end
    end
  end

  // pipeline clock
  // symbol_data moves only when the respreader raises symbol_valid or when rebuild_begin drops that
  // symbol, and every stage copies the one before it whether or not it is valid. The gate therefore
  // stays open for four edges after a restart and for the edge after any setup edge, which can change
  // a quotient or a coefficient. The divide that follows a coefficient load covers the later stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_moved   <= 1'b0;
      restart_count <= '0;
    end else begin
      setup_moved <= setup_busy;
      if (rebuild_begin) begin
        restart_count <= 3'd4;
      end else if (restart_count != '0) begin
        restart_count <= restart_count - 3'd1;
      end
    end
  end

  assign pipe_busy = symbol_valid || sum_valid || product_valid || rotated_valid || decision_valid
    || restart_count != '0 || setup_moved;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_busy),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // u = s * conj(gn) with three products; a restart drops the symbols in flight
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_slot  <= 1'b0;
      sum_iq    <= '0;
      sum_i     <= '0;
      sum_q     <= '0;
    end else begin
      sum_valid <= symbol_valid && !rebuild_begin;
      sum_slot  <= symbol_slot;
      sum_iq    <= 13'(signed'(symbol_data[11:0])) + 13'(signed'(symbol_data[23:12]));
      sum_i     <= symbol_data[11:0];
      sum_q     <= symbol_data[23:12];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_slot  <= 1'b0;
      product_k1    <= '0;
      product_k2    <= '0;
      product_k3    <= '0;
    end else begin
      product_valid <= sum_valid && !rebuild_begin;
      product_slot  <= sum_slot;
      product_k1    <= 23'(sum_iq) * 23'(coef_c);
      product_k2    <= 23'(sum_i) * 23'(coef_k2);
      product_k3    <= 23'(sum_q) * 23'(coef_k3);
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_slot  <= 1'b0;
      rotated_i     <= '0;
      rotated_q     <= '0;
    end else begin
      rotated_valid <= product_valid && !rebuild_begin;
      rotated_slot  <= product_slot;
      rotated_i     <= 24'(product_k1) - 24'(product_k3);
      rotated_q     <= 24'(product_k1) + 24'(product_k2);
    end
  end

  // |u| >= limit is ~u >= bound for a negative u and u > bound otherwise
  assign slot_bound = quotient[rotated_slot][23:0];
  assign magnitude_i = rotated_i[23] ? ~rotated_i[22:0] : rotated_i[22:0];
  assign magnitude_q = rotated_q[23] ? ~rotated_q[22:0] : rotated_q[22:0];
  assign margin_i = signed'({2'b00, magnitude_i}) - 25'(slot_bound) - 25'(!rotated_i[23]);
  assign margin_q = signed'({2'b00, magnitude_q}) - 25'(slot_bound) - 25'(!rotated_q[23]);
  assign outer_i = !margin_i[24];
  assign outer_q = !margin_q[24];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_slot  <= 1'b0;
      decision       <= '0;
    end else begin
      decision_valid <= rotated_valid && !rebuild_begin;
      decision_slot  <= rotated_slot;
      decision       <= {outer_q, rotated_q[23], outer_i, rotated_i[23]};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(threshold_load != 2'b00 && setup_state != SETUP_IDLE));

  // a closed pipeline gate finds every stage equal to what it would take
  assert property (@(posedge clk) disable iff (!rst_n) !pipe_busy |-> sum_slot == symbol_slot
    && sum_i == symbol_data[11:0] && sum_q == symbol_data[23:12]
    && sum_iq == 13'(signed'(symbol_data[11:0])) + 13'(signed'(symbol_data[23:12]))
    && product_slot == sum_slot && product_k1 == 23'(sum_iq) * 23'(coef_c)
    && product_k2 == 23'(sum_i) * 23'(coef_k2) && product_k3 == 23'(sum_q) * 23'(coef_k3)
    && rotated_slot == product_slot && rotated_i == 24'(product_k1) - 24'(product_k3)
    && rotated_q == 24'(product_k1) + 24'(product_k2) && decision_slot == rotated_slot
    && decision == {outer_q, rotated_q[23], outer_i, rotated_i[23]});

endmodule
