module desc_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [31:0]  desc_data,

  output logic         stored_valid,
  output logic [127:0] stored_words,
  input  logic         stored_pop,
  output logic         stored_slot,
  output logic         stored_push,
  output logic         push_slot,

  output logic         status_desc_frame,
  output logic [3:0]   lost
);

  logic        running;
  logic        discarding;
  logic [1:0]  word_index;
  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;

  logic        accept;
  logic        take_word;
  logic        word_last;
  logic        push;
  logic        pop;
  logic        early_last;
  logic        missing_last;

  logic        word0_enable;
  logic        word1_enable;
  logic        word2_enable;
  logic        slot0_enable;
  logic        slot1_enable;
  logic        word0_clk;
  logic        word1_clk;
  logic        word2_clk;
  logic        slot0_clk;
  logic        slot1_clk;

  // reserved descriptor bits are not stored and read back as 0
  logic [31:0] word0;
  logic [9:0]  word1;
  logic [8:0]  word2;
  logic [59:0] packed_words;
  logic [59:0] slot0;
  logic [59:0] slot1;
  logic [59:0] head;

  // handshake and framing
  assign desc_ready = running & ~(word_last & (count == 2'd2));
  assign accept = desc_valid & desc_ready;
  assign take_word = accept & ~discarding;
  assign word_last = word_index == 2'd3;
  assign push = take_word & desc_last & word_last;
  assign pop = stored_pop & stored_valid;
  assign early_last = take_word & desc_last & ~word_last;
  assign missing_last = take_word & ~desc_last & word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      discarding <= 1'b1;
      word_index <= 2'd0;
      status_desc_frame <= 1'b0;
    end else begin
      running <= 1'b1;
      status_desc_frame <= early_last | missing_last;

      if (accept & discarding) begin
        discarding <= ~desc_last;
      end

      if (early_last | (take_word & word_last)) begin
        word_index <= 2'd0;
      end else if (take_word) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  // framing losses for the pairing, one bit per tag, with status_desc_frame
  // a lost frame counts as a lost descriptor only when its tag is the one due, the tag after that of the
  // last descriptor stored or counted as lost. Until a tag is due after a core reset, a lost frame is
  // held, and so is each later frame lost at its word 0 with the tag of the last held frame or the next.
  // The held frames are counted together at word 0 of the next frame that goes on, if it carries one of
  // those two tags, and given up otherwise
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

  assign first_word = take_word & (word_index == 2'd0);
  assign continues = held & ((desc_data[31:30] == held_tag) | (desc_data[31:30] == held_tag + 2'd1));
  assign frame_lost = early_last | missing_last;
  assign frame_tag = (word_index == 2'd0) ? desc_data[31:30] : word0[31:30];
  assign confirm = first_word & ~desc_last & continues;
  assign due_known = turn_known | confirm;
  assign due_tag = confirm ? desc_data[31:30] : turn_tag;
  assign lost_in_turn = frame_lost & due_known & (frame_tag == due_tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_known <= 1'b0;
      turn_tag <= 2'd0;
      held <= 1'b0;
      held_mask <= 4'd0;
      held_tag <= 2'd0;
      lost <= 4'd0;
    end else begin
      lost <= (confirm ? held_mask : 4'd0) | (lost_in_turn ? 4'd1 << frame_tag : 4'd0);

      if (lost_in_turn) begin
        turn_known <= 1'b1;
        turn_tag <= frame_tag + 2'd1;
      end else if (push) begin
        turn_known <= 1'b1;
        turn_tag <= word0[31:30] + 2'd1;
      end else if (confirm) begin
        turn_known <= 1'b1;
        turn_tag <= desc_data[31:30];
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

  // two-entry queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end

      if (push) begin
        write_slot <= ~write_slot;
      end

      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  // gated word and slot registers
  assign word0_enable = take_word & (word_index == 2'd0);
  assign word1_enable = take_word & (word_index == 2'd1);
  assign word2_enable = take_word & (word_index == 2'd2);
  assign slot0_enable = push & ~write_slot;
  assign slot1_enable = push & write_slot;

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (word0_enable),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1_enable),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  clock_gate u_word2_gate (
    .clk         (clk),
    .enable      (word2_enable),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (slot0_enable),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_enable),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= desc_data;
  end

  always_ff @(posedge word1_clk) begin
    word1 <= {desc_data[12:8], desc_data[4:0]};
  end

  always_ff @(posedge word2_clk) begin
    word2 <= desc_data[8:0];
  end

  assign packed_words = {desc_data[8:0], word2, word1, word0};

  always_ff @(posedge slot0_clk) begin
    slot0 <= packed_words;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= packed_words;
  end

  // oldest descriptor
  assign head = read_slot ? slot1 : slot0;
  assign stored_valid = count != 2'd0;
  assign stored_slot = read_slot;
  assign stored_push = push;
  assign push_slot = write_slot;
  assign stored_words[31:0] = head[31:0];
  assign stored_words[63:32] = {19'd0, head[41:37], 3'd0, head[36:32]};
  assign stored_words[95:64] = {23'd0, head[50:42]};
  assign stored_words[127:96] = {23'd0, head[59:51]};

endmodule
