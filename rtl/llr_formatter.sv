module llr_formatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] blk_desc,
  input  logic         pass_begin,
  input  logic         eq_pass,
  input  logic         gain_done,
  input  logic         gain_pass,
  input  logic [1:0]   gain_count,
  input  logic [19:0]  gain_norm,
  input  logic [35:0]  gain_threshold0,
  input  logic [35:0]  gain_threshold1,
  input  logic [9:0]   noise_mantissa,
  input  logic [4:0]   noise_shift,
  output logic         ss1_read_request,
  output logic [7:0]   ss1_read_address,
  input  logic [47:0]  ss1_read_data,
  output logic         ss1_free,
  output logic         llr_valid,
  output logic [31:0]  llr_data,
  output logic         llr_last,
  input  logic         llr_ready
);

  localparam int BUFFER_DEPTH = 2;

  typedef enum logic [1:0] {
    FORMAT_IDLE,
    FORMAT_WEIGHT,
    FORMAT_RUN
  } format_state_t;

  format_state_t      format_state;
  logic [1:0]         block_enable;
  logic [1:0]         block_sf4;
  logic [4:0]         block_gc;
  logic [5:0]         scale;
  logic [2:0]         weight_count;
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic [4:0]         level_shift [2];
  logic [9:0]         mantissa;
  logic [3:0]         output_shift;
  logic [5:0]         threshold_bits [2];

  logic               read_slot;
  logic [6:0]         read_word;
  logic               reads_done;
  logic               read_last;
  logic               read_issue;
  logic [2:0]         read_track;
  logic [2:0]         read_track_slot;
  logic [2:0]         read_track_last;
  logic [1:0]         in_flight;
  logic               block_busy;
  logic               block_clk;

  logic [47:0]        buffer_data [BUFFER_DEPTH];
  logic [1:0]         buffer_slot_last [BUFFER_DEPTH];
  logic               buffer_write;
  logic               buffer_read;
  logic [1:0]         buffer_count;
  logic               buffer_pop;
  logic               half;

  logic               advance;
  logic               feed;
  logic               load;
  logic               pipe_holds;
  logic               pipe_enable;
  logic               pipe_clk;

  logic               symbol_valid;
  logic               symbol_slot;
  logic               symbol_last;
  logic [1:0]         symbol_phase;
  logic [23:0]        symbol_data;
  logic signed [11:0] factor_symbol;
  logic signed [15:0] factor_weight;

  logic               product_valid;
  logic [1:0]         product_phase;
  logic               product_slot;
  logic               product_last;
  logic signed [27:0] product;

  logic               rotated_done;
  logic               rotated_slot;
  logic               rotated_last;
  logic signed [28:0] rotated;

  logic               value_valid;
  logic               value_second;
  logic               value_slot;
  logic               value_last;
  logic               value_last_next;
  logic signed [36:0] value;

  logic               clamped_valid;
  logic               clamped_last;
  logic signed [20:0] clamped;

  logic               scaled_valid;
  logic               scaled_last;
  logic signed [24:0] scaled;

  logic [1:0]         byte_count;
  logic [7:0]         llr_byte;

  // 64 |u| - t in one adder: a negative u enters as its complement and the carry makes up the difference
  function automatic logic signed [36:0] level_of(input logic signed [28:0] rotated_value, input logic [35:0] limit);
    logic [28:0] flipped;
    flipped = rotated_value[28] ? ~rotated_value : rotated_value;
    return signed'({2'b00, flipped, 6'd0} + ~{1'b0, limit} + (rotated_value[28] ? 37'd65 : 37'd1));
  endfunction

  function automatic logic signed [20:0] clamp_shift(input logic signed [36:0] level, input logic [4:0] shift);
    logic signed [36:0] shifted;
    shifted = level >>> shift;
    if (shifted > 37'sd1048575) begin
      return 21'sd1048575;
    end else if (shifted < -37'sd1048576) begin
      return -21'sd1048576;
    end
    return 21'(shifted);
  endfunction

  function automatic logic [7:0] saturate(input logic signed [24:0] level, input logic [3:0] shift);
    logic signed [24:0] shifted;
    shifted = level >>> shift;
    if (shifted > 25'sd127) begin
      return 8'h7f;
    end else if (shifted < -25'sd128) begin
      return 8'h80;
    end
    return 8'(shifted);
  endfunction

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      threshold_bits[m] = '0;
      for (int b = 0; b < 36; b++) begin
        if (m == 0 ? gain_threshold0[b] : gain_threshold1[b]) begin
          threshold_bits[m] = 6'(b + 1);
        end
      end
    end
  end

  // block clock, open while the formatter is busy and at the two loads that come while it is idle
  assign block_busy = format_state != FORMAT_IDLE || pass_begin || gain_done;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_busy),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // block parameters, held while the block drains
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      format_state   <= FORMAT_IDLE;
      block_enable   <= '0;
      block_sf4      <= '0;
      block_gc       <= '0;
      scale          <= '0;
      weight_count   <= '0;
      weight_i       <= '0;
      weight_q       <= '0;
      level_shift[0] <= '0;
      level_shift[1] <= '0;
      mantissa       <= '0;
      output_shift   <= '0;
      ss1_free       <= 1'b1;
    end else begin
      if (pass_begin && eq_pass) begin
        block_enable <= {blk_desc[96], blk_desc[64]};
        block_sf4    <= {blk_desc[97], blk_desc[65]};
        block_gc     <= blk_desc[36:32];
        ss1_free     <= 1'b0;
      end
      case (format_state)
        FORMAT_IDLE: begin
          if (gain_done && gain_pass) begin
            scale        <= (gain_count == 2'd2) ? {block_gc, 1'b0} : {1'b0, block_gc};
            weight_count <= 3'd5;
            weight_i     <= '0;
            weight_q     <= '0;
            for (int m = 0; m < 2; m++) begin
              level_shift[m] <= (threshold_bits[m] > 6'd10) ? 5'(threshold_bits[m] - 6'd10) : 5'd0;
            end
            mantissa     <= noise_mantissa;
            output_shift <= 4'(noise_shift - 5'd10);
            if (block_enable == 2'b00) begin
              ss1_free <= 1'b1;
            end else begin
              format_state <= FORMAT_WEIGHT;
            end
          end
        end
        FORMAT_WEIGHT: begin
          // weight = gn * gc * k, msb of the scale first
          weight_i     <= (weight_i <<< 1) + (scale[5] ? 16'(signed'(gain_norm[9:0])) : 16'sd0);
          weight_q     <= (weight_q <<< 1) + (scale[5] ? 16'(signed'(gain_norm[19:10])) : 16'sd0);
          scale        <= scale << 1;
          weight_count <= weight_count - 3'd1;
          if (weight_count == 3'd0) begin
            format_state <= FORMAT_RUN;
          end
        end
        default: begin
          if (reads_done && read_track == '0 && buffer_count == '0 && !pipe_holds) begin
            ss1_free     <= 1'b1;
            format_state <= FORMAT_IDLE;
          end
        end
      endcase
    end
  end

  // reads of u_ss1, slot 0 first
  assign in_flight = 2'(read_track[0]) + 2'(read_track[1]) + 2'(read_track[2]);
  assign read_issue = format_state == FORMAT_RUN && !reads_done && 3'(buffer_count) + 3'(in_flight) < 3'(BUFFER_DEPTH);
  assign read_last = read_word == (block_sf4[read_slot] ? 7'd63 : 7'd127);
  assign ss1_read_request = read_issue;
  assign ss1_read_address = {read_slot, read_word};

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot       <= 1'b0;
      read_word       <= '0;
      reads_done      <= 1'b1;
      read_track      <= '0;
      read_track_slot <= '0;
      read_track_last <= '0;
    end else begin
      read_track      <= {read_track[1:0], read_issue};
      read_track_slot <= {read_track_slot[1:0], read_slot};
      read_track_last <= {read_track_last[1:0], read_last && (read_slot || !block_enable[1])};
      if (format_state == FORMAT_WEIGHT) begin
        read_slot  <= !block_enable[0];
        read_word  <= '0;
        reads_done <= 1'b0;
      end else if (read_issue) begin
        read_word <= read_word + 7'd1;
        if (read_last && !read_slot && block_enable[1]) begin
          read_slot <= 1'b1;
          read_word <= '0;
        end else if (read_last) begin
          reads_done <= 1'b1;
        end
      end
    end
  end

  // word buffer behind the store's read latency
  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read  <= 1'b0;
      buffer_count <= '0;
      half         <= 1'b0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        buffer_data[e]      <= '0;
        buffer_slot_last[e] <= '0;
      end
    end else begin
      if (read_track[2]) begin
        buffer_data[buffer_write]      <= ss1_read_data;
        buffer_slot_last[buffer_write] <= {read_track_slot[2], read_track_last[2]};
        buffer_write                   <= ~buffer_write;
      end
      if (load && advance) begin
        half <= ~half;
      end
      if (buffer_pop) begin
        buffer_read <= ~buffer_read;
      end
      buffer_count <= buffer_count + 2'(read_track[2]) - 2'(buffer_pop);
    end
  end

  // pipeline clock runs while it holds work and the output can move
  assign advance = !llr_valid || llr_ready;
  assign feed = format_state == FORMAT_RUN && buffer_count != '0;
  assign load = feed && (!symbol_valid || symbol_phase == 2'd3);
  assign buffer_pop = load && advance && half;
  assign pipe_holds = symbol_valid || product_valid || rotated_done || value_valid || value_second || clamped_valid || scaled_valid;
  assign pipe_enable = advance && (feed || pipe_holds || llr_valid);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // one symbol per four cycles, one real product per cycle
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_slot  <= 1'b0;
      symbol_last  <= 1'b0;
      symbol_phase <= '0;
      symbol_data  <= '0;
    end else if (load) begin
      symbol_valid <= 1'b1;
      symbol_slot  <= buffer_slot_last[buffer_read][1];
      symbol_last  <= buffer_slot_last[buffer_read][0] && half;
      symbol_phase <= '0;
      symbol_data  <= half ? buffer_data[buffer_read][47:24] : buffer_data[buffer_read][23:0];
    end else if (symbol_valid && symbol_phase != 2'd3) begin
      symbol_phase <= symbol_phase + 2'd1;
    end else begin
      symbol_valid <= 1'b0;
    end
  end

  // phases 0 to 3: si wi, sq wq, sq wi, si wq
  assign factor_symbol = (symbol_phase[0] ^ symbol_phase[1]) ? symbol_data[23:12] : symbol_data[11:0];
  assign factor_weight = symbol_phase[0] ? weight_q : weight_i;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_phase <= '0;
      product_slot  <= 1'b0;
      product_last  <= 1'b0;
      product       <= '0;
    end else begin
      product_valid <= symbol_valid;
      product_phase <= symbol_phase;
      product_slot  <= symbol_slot;
      product_last  <= symbol_last;
      product       <= 28'(factor_symbol) * 28'(factor_weight);
    end
  end

  // u gc k = s * conj(weight)
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_done <= 1'b0;
      rotated_slot <= 1'b0;
      rotated_last <= 1'b0;
      rotated      <= '0;
    end else begin
      rotated_done <= product_valid && product_phase[0];
      rotated_slot <= product_slot;
      rotated_last <= product_last && product_phase == 2'd3;
      if (!product_phase[0]) begin
        rotated <= 29'(product);
      end else if (product_phase[1]) begin
        rotated <= rotated - 29'(product);
      end else begin
        rotated <= rotated + 29'(product);
      end
    end
  end

  // l_sign then l_level of each component
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid     <= 1'b0;
      value_second    <= 1'b0;
      value_slot      <= 1'b0;
      value_last      <= 1'b0;
      value_last_next <= 1'b0;
      value           <= '0;
    end else if (rotated_done) begin
      value_valid     <= 1'b1;
      value_second    <= 1'b1;
      value_slot      <= rotated_slot;
      value_last      <= 1'b0;
      value_last_next <= rotated_last;
      value           <= 37'(rotated) <<< 6;
    end else begin
      value_valid  <= value_second;
      value_second <= 1'b0;
      value_last   <= value_last_next;
      if (value_second) begin
        value <= level_of(value[34:6], value_slot ? gain_threshold1 : gain_threshold0);
      end
    end
  end

  // shift by q and clamp to 21 bits
  // a clamped value still saturates its llr, because the mantissa is at least 256
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped_valid <= 1'b0;
      clamped_last  <= 1'b0;
      clamped       <= '0;
    end else begin
      clamped_valid <= value_valid;
      clamped_last  <= value_last;
      clamped       <= clamp_shift(value, level_shift[value_slot]);
    end
  end

  // noise scaling; the reciprocal exponent is at least 10, so six low bits never reach the llr
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_last  <= 1'b0;
      scaled       <= '0;
    end else begin
      scaled_valid <= clamped_valid;
      scaled_last  <= clamped_last;
      scaled       <= 25'((31'(clamped) * signed'({21'd0, mantissa})) >>> 6);
    end
  end

  // four llrs to a beat, the first in the low byte
  // llr_data takes each byte as it comes, since it only has to hold still while a beat is offered
  assign llr_byte = saturate(scaled, output_shift);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      llr_valid  <= 1'b0;
      llr_last   <= 1'b0;
      llr_data   <= '0;
    end else begin
      llr_valid <= scaled_valid && byte_count == 2'd3;
      if (scaled_valid) begin
        byte_count <= byte_count + 2'd1;
        llr_data   <= {llr_byte, llr_data[31:8]};
        llr_last   <= scaled_last;
      end
    end
  end

  // the 21-bit clamp needs a mantissa of at least 256, and the reciprocal never gives less than 511
  assert property (@(posedge clk) disable iff (!rst_n) !(format_state == FORMAT_RUN && mantissa < 10'd256));

  // the thresholds are the despreader's, and only the end of a pass 2 rewrites them
  assert property (@(posedge clk) disable iff (!rst_n) !(pass_begin && eq_pass && format_state != FORMAT_IDLE));

  // the engine starts a pass 2 only once ss1_free is high
  assert property (@(posedge clk) disable iff (!rst_n) !(gain_done && gain_pass && format_state != FORMAT_IDLE));

  // a closed block gate finds no read in flight, an empty buffer and settled read tracks
  assert property (@(posedge clk) disable iff (!rst_n) !block_busy |-> !read_issue && read_track == '0
    && buffer_count == '0 && read_track_slot == {3{read_slot}} && read_track_last == '0);

  // an idle formatter has read_word at 0 or 64, which is never a last word, so the new block_sf4
  // of a pass_begin changes no read_track_last while the gate is closed
  assert property (@(posedge clk) disable iff (!rst_n) format_state == FORMAT_IDLE |-> read_word[5:0] == '0);

endmodule
