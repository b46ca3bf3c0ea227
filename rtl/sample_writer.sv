module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_last,
  input  logic [1:0]  smp_tag,
  input  logic [63:0] smp_data,

  output logic        block_ready,
  output logic        block_buffer,
  output logic [1:0]  block_tag,
  input  logic        block_release,
  input  logic        chip_read,
  input  logic [7:0]  chip_pair,
  output logic        block_follows,
  output logic        block_done,
  output logic        block_done_buffer,

  output logic        head_ready,
  output logic        head_absent,
  input  logic [1:0]  head_index,
  output logic [63:0] head_chip,

  output logic        cb0_enable,
  output logic        cb0_write,
  output logic [7:0]  cb0_address,
  output logic [63:0] cb0_write_data,
  output logic        cb1_enable,
  output logic        cb1_write,
  output logic [7:0]  cb1_address,
  output logic [63:0] cb1_write_data,
  output logic        cb2_enable,
  output logic        cb2_write,
  output logic [7:0]  cb2_address,
  output logic [63:0] cb2_write_data,
  output logic        cb3_enable,
  output logic        cb3_write,
  output logic [7:0]  cb3_address,
  output logic [63:0] cb3_write_data,

  output logic        status_smp_frame,
  output logic [3:0]  block_lost
);

  logic        running;
  logic        discarding;
  logic [8:0]  chip;
  logic        fill_buffer;
  logic        read_buffer;
  logic [1:0]  full;
  logic [1:0]  tag_a;
  logic [1:0]  tag_b;

  logic        accept;
  logic        chip_last;
  logic        keep_word;
  logic        early_last;
  logic        missing_last;

  logic        write_valid;
  logic        write_buffer;
  logic [8:0]  write_chip;
  logic        write_done;
  logic [63:0] write_data;

  logic        release_valid;

  logic        after_end;
  logic        follow_a;
  logic        follow_b;

  // input handshake
  assign smp_ready = running & ~full[fill_buffer];
  assign accept = smp_valid & smp_ready;

  // framing
  assign chip_last = chip == 9'd511;
  assign keep_word = accept & ~discarding & (smp_last == chip_last);
  assign early_last = accept & ~discarding & smp_last & ~chip_last;
  assign missing_last = accept & ~discarding & ~smp_last & chip_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      discarding <= 1'b1;
      chip <= 9'd0;
      fill_buffer <= 1'b0;
      tag_a <= 2'd0;
      tag_b <= 2'd0;
      follow_a <= 1'b0;
      follow_b <= 1'b0;
      after_end <= 1'b0;
      status_smp_frame <= 1'b0;
    end else begin
      running <= 1'b1;
      status_smp_frame <= early_last | missing_last;

      if (accept & discarding) begin
        discarding <= ~smp_last;
      end

      if (early_last | missing_last) begin
        chip <= 9'd0;
      end else if (keep_word) begin
        chip <= chip + 9'd1;
      end

      if (keep_word & chip_last) begin
        fill_buffer <= ~fill_buffer;
      end

      if (keep_word & (chip == 9'd0) & ~fill_buffer) begin
        tag_a <= smp_tag;
        follow_a <= after_end;
      end
      if (keep_word & (chip == 9'd0) & fill_buffer) begin
        tag_b <= smp_tag;
        follow_b <= after_end;
      end

      // the block that ends a chip 511 can be dropped before the next word comes
      if (accept) begin
        after_end <= keep_word & chip_last;
      end else if (release_valid & (read_buffer != fill_buffer)) begin
        after_end <= 1'b0;
      end
    end
  end

  // framing losses for the pairing, one bit per tag
  // a lost frame counts as a lost block only when its tag is the one due, the tag after that of the last
  // block taken whole or counted as lost. A frame that a stray word starts or leaves behind seldom carries
  // it, and the tag rule then settles its descriptor.
  // Until a tag is due after a core reset, a lost frame is held, and so is each later frame lost at its
  // first word with the tag of the last held frame or the next. The held frames are counted together at
  // the first word of the next frame that goes on, if it carries one of those two tags, and given up
  // otherwise.
  // The event comes a cycle after the status bit, as a block's hand-over comes after its last write,
  // so a drop that it causes is decided at the edge at which a block ending with that word would start
  logic        turn_known;
  logic [1:0]  turn_tag;
  logic        held;
  logic [3:0]  held_mask;
  logic [1:0]  held_tag;
  logic        first_word;
  logic        continues;
  logic        frame_lost;
  logic [1:0]  frame_tag;
  logic        confirm;
  logic        due_known;
  logic [1:0]  due_tag;
  logic        lost_in_turn;
  logic [3:0]  lost_mask;

  assign first_word = accept & ~discarding & (chip == 9'd0);
  assign continues = held & ((smp_tag == held_tag) | (smp_tag == held_tag + 2'd1));
  assign frame_lost = early_last | missing_last;
  assign frame_tag = (chip == 9'd0) ? smp_tag : (fill_buffer ? tag_b : tag_a);
  assign confirm = first_word & ~smp_last & continues;
  assign due_known = turn_known | confirm;
  assign due_tag = confirm ? smp_tag : turn_tag;
  assign lost_in_turn = frame_lost & due_known & (frame_tag == due_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_known <= 1'b0;
      turn_tag <= 2'd0;
      held <= 1'b0;
      held_mask <= 4'd0;
      held_tag <= 2'd0;
      lost_mask <= 4'd0;
      block_lost <= 4'd0;
    end else begin
      lost_mask <= (confirm ? held_mask : 4'd0) | (lost_in_turn ? 4'd1 << frame_tag : 4'd0);
      block_lost <= lost_mask;

      if (lost_in_turn) begin
        turn_known <= 1'b1;
        turn_tag <= frame_tag + 2'd1;
      end else if (keep_word & chip_last) begin
        turn_known <= 1'b1;
        turn_tag <= (fill_buffer ? tag_b : tag_a) + 2'd1;
      end else if (confirm) begin
        turn_known <= 1'b1;
        turn_tag <= smp_tag;
      end

      if (frame_lost & ~due_known) begin
        held <= 1'b1;
        held_mask <= (first_word & continues ? held_mask : 4'd0) | 4'd1 << frame_tag;
        held_tag <= frame_tag;
      end else if (first_word) begin
        held <= 1'b0;
      end
    end
  end

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_buffer <= 1'b0;
      write_chip <= 9'd0;
      write_done <= 1'b0;
    end else begin
      write_valid <= keep_word;
      write_buffer <= fill_buffer;
      write_chip <= chip;
      write_done <= keep_word & chip_last;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= smp_data;
  end

  // buffer hand-over
  // a block is marked full with its last write, so the engine can never read chip 511 before it lands
  assign release_valid = block_release & full[read_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      read_buffer <= 1'b0;
    end else begin
      if (write_done & ~write_buffer) begin
        full[0] <= 1'b1;
      end else if (release_valid & ~read_buffer) begin
        full[0] <= 1'b0;
      end

      if (write_done & write_buffer) begin
        full[1] <= 1'b1;
      end else if (release_valid & read_buffer) begin
        full[1] <= 1'b0;
      end

      if (release_valid) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  assign block_ready = full[read_buffer];
  assign block_buffer = read_buffer;
  assign block_tag = read_buffer ? tag_b : tag_a;
  assign block_follows = read_buffer ? follow_b : follow_a;

  // a block taken whole, in the cycle after its chip 511 was accepted
  assign block_done = write_done;
  assign block_done_buffer = write_buffer;

  // head: the three words after a chip 511, kept for the block that ends with it
  // the release of that block frees them, and the words after the next chip 511 wait for that
  // release in any case, since both buffers are full until then
  typedef enum logic [1:0] {
    HEAD_NONE,
    HEAD_COLLECT,
    HEAD_VALID,
    HEAD_ABSENT
  } head_state_t;

  head_state_t head_state;
  logic [1:0]  head_count;
  logic        head_open;
  logic        head_first_good;
  logic [1:0]  end_tag;
  logic [63:0] head_word [3];

  assign end_tag = fill_buffer ? tag_a : tag_b;
  assign head_open = accept & after_end;
  assign head_first_good = ~smp_last & (smp_tag == end_tag + 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_NONE;
      head_count <= 2'd0;
    end else if (release_valid) begin
      head_state <= HEAD_NONE;
    end else if (head_open) begin
      head_state <= head_first_good ? HEAD_COLLECT : HEAD_ABSENT;
      head_count <= 2'd1;
    end else if (head_state == HEAD_COLLECT && accept) begin
      head_count <= head_count + 2'd1;
      if (smp_last) begin
        head_state <= HEAD_ABSENT;
      end else if (head_count == 2'd2) begin
        head_state <= HEAD_VALID;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_head
    logic head_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (i == 0 ? head_open : (head_state == HEAD_COLLECT && accept && head_count == 2'(i))),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_word[i] <= 64'd0;
      end else begin
        head_word[i] <= smp_data;
      end
    end
  end

  assign head_ready = head_state == HEAD_VALID || head_state == HEAD_ABSENT;
  assign head_absent = head_state == HEAD_ABSENT;

  always_comb begin
    head_chip = 64'd0;
    if (head_state == HEAD_VALID) begin
      case (head_index)
        2'd0: head_chip = head_word[0];
        2'd1: head_chip = head_word[1];
        default: head_chip = head_word[2];
      endcase
    end
  end

  // macro requests
  // the fill buffer takes the writes and the other buffer serves the engine's reads
  assign cb0_write = write_valid & ~write_buffer & ~write_chip[0];
  assign cb1_write = write_valid & ~write_buffer & write_chip[0];
  assign cb2_write = write_valid & write_buffer & ~write_chip[0];
  assign cb3_write = write_valid & write_buffer & write_chip[0];

  assign cb0_enable = cb0_write | (chip_read & ~read_buffer);
  assign cb1_enable = cb1_write | (chip_read & ~read_buffer);
  assign cb2_enable = cb2_write | (chip_read & read_buffer);
  assign cb3_enable = cb3_write | (chip_read & read_buffer);

  assign cb0_address = cb0_write ? write_chip[8:1] : chip_pair;
  assign cb1_address = cb1_write ? write_chip[8:1] : chip_pair;
  assign cb2_address = cb2_write ? write_chip[8:1] : chip_pair;
  assign cb3_address = cb3_write ? write_chip[8:1] : chip_pair;

  assign cb0_write_data = write_data;
  assign cb1_write_data = write_data;
  assign cb2_write_data = write_data;
  assign cb3_write_data = write_data;

endmodule
