module sequencer #(
  parameter int LANES = 8,
  parameter int SELECT_WIDTH = (LANES == 8) ? 2 : 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                block_ready,
  input  logic [1:0]          block_tag,
  input  logic                block_follows,
  input  logic                block_buffer,
  input  logic                block_done,
  input  logic                block_done_buffer,
  input  logic                head_ready,
  input  logic                head_absent,
  input  logic [3:0]          block_lost,
  output logic                block_release,
  output logic                chip_read,
  output logic [7:0]          chip_pair,

  input  logic                stored_valid,
  input  logic [127:0]        stored_words,
  output logic                stored_pop,
  input  logic                stored_slot,
  input  logic                stored_push,
  input  logic                push_slot,
  input  logic [3:0]          descriptor_lost,

  input  logic [15:0]         cfg_noise,
  input  logic [2:0]          cfg_sweeps,
  output logic                status_pair,
  output logic                status_head_miss,

  output logic                blk_start,
  output logic [127:0]        blk_desc,
  input  logic                scrambler_ready,
  output logic                pass_begin,
  output logic                eq_pass,
  input  logic                gain_valid,
  output logic                rebuild_begin,
  input  logic                rb_valid,
  input  logic [19:0]         rb_chip,
  output logic                rb_ready,
  output logic [9:0]          noise_mantissa,
  output logic [4:0]          noise_shift,
  input  logic                ss1_free,

  output logic                ts_enable,
  output logic                ts_write,
  output logic [7:0]          ts_address,
  output logic [47:0]         ts_write_data,
  input  logic [43:0]         ts_read_data,

  input  logic [2:0]          fifo_count,
  output logic                chip_push,
  output logic                shift_enable,
  output logic [2:0]          shift_source,
  output logic [1:0]          shift_index,
  output logic                tail_write,
  output logic                row_stage,

  output logic [LANES-1:0]    issue_valid,
  output logic [SELECT_WIDTH*LANES-1:0] sample_select,
  output logic [LANES-1:0]    sample_conj,
  output logic [SELECT_WIDTH*LANES-1:0] tap_select,
  output logic [2*LANES-1:0]  operand_source,
  output logic [2*LANES-1:0]  column_branch,
  output logic [LANES-1:0]    column_conj,
  output logic [6*LANES-1:0]  issue_control,
  output logic [19:0]         rebuilt_chip,

  output logic [LANES-1:0]    drain_select,

  output logic                tree_enable,
  output logic                acc_add,
  output logic                acc_first,
  output logic                acc_load,
  output logic                acc_subtract,
  output logic                acc_close,
  output logic [43:0]         load_value,
  input  logic [47:0]         acc_value,

  output logic                update_start,
  output logic [4:0]          update_index,

  output logic                recip_start,
  output logic [15:0]         recip_value,
  output logic [2:0]          recip_tag,
  input  logic                recip_busy,
  input  logic                recip_done,
  input  logic [2:0]          recip_done_tag,
  input  logic [9:0]          recip_mantissa,
  input  logic [4:0]          recip_exponent
);

  // eight lanes own four window samples each, lane j samples 4j to 4j+3
  localparam bit GROUPED = LANES == 8;
  localparam int TASKS = 154;
  localparam int FIRST_CORRELATION = 122;
  localparam int ROUNDS = GROUPED ? 20 : (TASKS + LANES - 1) / LANES;
  localparam int FIRST_CORRELATION_ROUND = GROUPED ? 16 : FIRST_CORRELATION / LANES;
  localparam int STREAMS = ROUNDS - FIRST_CORRELATION_ROUND;
  localparam int USES = ROUNDS + 2;
  localparam int ROW_ISSUE = (32 + LANES - 1) / LANES;
  localparam int NORMAL_FRAME = 10;
  localparam int BRANCH_FRAME = 15 + ROW_ISSUE;
  localparam int RB_DEPTH = 4;

  // window shift sources
  localparam logic [2:0] FROM_ZERO = 3'd0;
  localparam logic [2:0] FROM_FIFO = 3'd1;
  localparam logic [2:0] FROM_ROW = 3'd2;
  localparam logic [2:0] FROM_TAIL = 3'd3;
  localparam logic [2:0] FROM_HEAD = 3'd4;
  localparam logic [2:0] FROM_DISCARD = 3'd5;

  // lane operand sources
  localparam logic [1:0] FROM_TAP = 2'd0;
  localparam logic [1:0] FROM_COLUMN = 2'd1;
  localparam logic [1:0] FROM_REBUILT = 2'd2;

  // product shift codes
  localparam logic [1:0] SHIFT_NONE = 2'd0;
  localparam logic [1:0] SHIFT_ROW = 2'd1;
  localparam logic [1:0] SHIFT_CORRELATION = 2'd2;

  // lane task kinds
  localparam logic [1:0] KIND_LAG = 2'd0;
  localparam logic [1:0] KIND_CORRELATION = 2'd1;
  localparam logic [1:0] KIND_NONE = 2'd2;

  // tap store read tags
  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_STAGE = 2'd1;
  localparam logic [1:0] TAG_SHIFT = 2'd2;
  localparam logic [1:0] TAG_LOAD = 2'd3;

  // tap store layout: lag chips of branch b from 32*b, loads from 128
  localparam logic [7:0] LOAD_BASE = 8'd128;

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] first;
    logic [1:0] second;
    logic signed [4:0] lag;
  } task_info_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] sample_select;
    logic       sample_conj;
    logic [1:0] operand_source;
    logic [1:0] column_branch;
    logic       column_conj;
    logic [1:0] shift;
  } lane_setup_t;

  typedef struct packed {
    logic       add;
    logic       first;
    logic       load;
    logic       subtract;
    logic       close;
    logic       row_done;
    logic [4:0] row;
  } acc_control_t;

  // lag tasks (first, second, lag) and correlation tasks (branch, -, k)
  function automatic task_info_t task_info(input logic [7:0] index);
    logic [7:0] offset;
    task_info_t info;
    info.kind = KIND_NONE;
    info.first = 2'd0;
    info.second = 2'd0;
    info.lag = 5'sd0;
    if (index < 8'd4) begin
      info.kind = KIND_LAG;
      info.first = index[1:0];
      info.second = index[1:0];
    end else if (index < 8'd32) begin
      offset = index - 8'd4;
      info.kind = KIND_LAG;
      for (int b = 0; b < 4; b++) begin
        if (offset >= 8'(7 * b)) begin
          info.first = 2'(b);
          info.second = 2'(b);
          info.lag = 5'(offset - 8'(7 * b) + 8'd1);
        end
      end
    end else if (index < 8'(FIRST_CORRELATION)) begin
      offset = index - 8'd32;
      info.kind = KIND_LAG;
      for (int p = 0; p < 6; p++) begin
        if (offset >= 8'(15 * p)) begin
          info.first = (p < 3) ? 2'd0 : ((p < 5) ? 2'd1 : 2'd2);
          info.second = (p < 3) ? 2'(p + 1) : ((p < 5) ? 2'(p - 1) : 2'd3);
          info.lag = 5'(offset - 8'(15 * p)) - 5'sd7;
        end
      end
    end else if (index < 8'(TASKS)) begin
      offset = index - 8'(FIRST_CORRELATION);
      info.kind = KIND_CORRELATION;
      info.first = offset[4:3];
      info.lag = {2'd0, offset[2:0]};
    end
    task_info = info;
  endfunction

  // grouped lanes: lane (b, half) takes the tasks whose sample lies in branch b and its half of
  // the window; round 0 holds the four diagonals, rounds 16 to 19 the correlations
  function automatic task_info_t grouped_task(input logic [4:0] round, input logic [2:0] lane);
    logic [1:0] branch;
    logic [1:0] other;
    logic [2:0] distance;
    task_info_t info;
    branch = lane[2:1];
    other = branch + round[1:0];
    distance = {!lane[0], round[3:2]};
    info.kind = KIND_LAG;
    info.first = branch;
    info.second = branch;
    info.lag = {2'd0, distance};
    if (round >= 5'd16) begin
      info.kind = KIND_CORRELATION;
      info.lag = {2'd0, lane[0], round[1:0]};
    end else if (other < branch) begin
      info.first = other;
    end else if (other > branch) begin
      info.second = other;
      info.lag = -$signed({2'd0, distance});
      if (distance == 3'd0) begin
        info.kind = KIND_NONE;
      end
    end
    grouped_task = info;
  endfunction

  // l >= 0 takes conj(x_c[m+l]) * x_a[m], l < 0 takes x_a[m-l] * conj(x_c[m])
  function automatic lane_setup_t lane_setup(input task_info_t info);
    lane_setup_t setup;
    logic [2:0] column;
    setup = '0;
    if (info.kind == KIND_LAG) begin
      setup.valid = 1'b1;
      setup.operand_source = FROM_COLUMN;
      setup.shift = SHIFT_NONE;
      if (info.lag >= 0) begin
        column = 3'd7 - 3'(info.lag);
        setup.sample_select = {info.second, column};
        setup.sample_conj = 1'b1;
        setup.column_branch = info.first;
        setup.column_conj = 1'b0;
      end else begin
        column = 3'd7 + 3'(info.lag);
        setup.sample_select = {info.first, column};
        setup.sample_conj = 1'b0;
        setup.column_branch = info.second;
        setup.column_conj = 1'b1;
      end
    end else if (info.kind == KIND_CORRELATION) begin
      setup.valid = 1'b1;
      setup.sample_select = {info.first, info.lag[2:0]};
      setup.sample_conj = 1'b1;
      setup.operand_source = FROM_REBUILT;
      setup.shift = SHIFT_CORRELATION;
    end
    lane_setup = setup;
  endfunction

  // chip shifted in at pass output n: n + 4 from the buffer, 512 to 514 from the head
  function automatic logic [2:0] edge_source(input logic [8:0] position, input logic with_head);
    if (position < 9'd508) begin
      edge_source = FROM_FIFO;
    end else if (with_head && position != 9'd511) begin
      edge_source = FROM_HEAD;
    end else begin
      edge_source = FROM_ZERO;
    end
  endfunction

  // chip shifted in at round step n: chips 508 to 515 read as zero in every round, and 508 to 511
  // still leave the fifo
  function automatic logic [2:0] round_source(input logic [8:0] position);
    if (position < 9'd504) begin
      round_source = FROM_FIFO;
    end else if (position < 9'd508) begin
      round_source = FROM_DISCARD;
    end else begin
      round_source = FROM_ZERO;
    end
  endfunction

  // block control

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_SEEK,
    ST_PASS1,
    ST_ROUNDS,
    ST_SOLVE,
    ST_SOLVE_TAIL,
    ST_PASS2_WAIT,
    ST_PASS2,
    ST_FINISH
  } block_state_t;

  block_state_t state;
  logic [3:0]   wait_count;
  logic [15:0]  noise_floor;
  logic [2:0]   sweeps;
  logic         pass_done;
  logic         rounds_done;
  logic         drain_busy;
  logic         solve_done;
  logic         noise_ready;
  logic [9:0]   noise_mantissa_next;
  logic [4:0]   noise_shift_next;
  logic         start_pass;
  logic         start_rounds;
  logic         start_solve;
  logic         start_pass2;
  logic [1:0]   tag_difference;

  logic         block_accept;
  logic         desc_clk;

  // neighbouring chips: NEXT is word 1 bit 12 of the descriptor
  logic         next_block;
  logic         tail_valid;
  logic         use_tail;
  logic         neighbours;

  assign next_block = blk_desc[44];
  assign neighbours = next_block || use_tail;

  // pending drops by tag
  // a block or descriptor lost to framing (one bit per tag from each link) leaves its partner on the
  // other link to be dropped, unless that partner was lost first, and two losses with one tag in the
  // same cycle cancel. A pending drop is given up once the oldest item on the other link carries the tag
  // after its own: its partner was then lost as well or has gone already. The block in the engine keeps
  // its buffer to the end, so only a block waiting in ST_IDLE counts, and neither counts an item that is
  // being released or popped
  logic [3:0]   drop_block;
  logic [3:0]   drop_descriptor;
  logic [3:0]   live_block;
  logic [3:0]   live_descriptor;
  logic [3:0]   expired_block;
  logic [3:0]   expired_descriptor;
  logic [3:0]   block_lost_only;
  logic [3:0]   descriptor_lost_only;
  logic [3:0]   pending_block;
  logic [3:0]   pending_descriptor;
  logic [1:0]   stored_tag;
  logic         drop_waiting_block;
  logic         drop_waiting_descriptor;
  logic         pairing;
  logic         both_ready;
  logic         stored_late;
  logic         descriptor_older;
  logic         block_older;
  logic         consume_block;
  logic         consume_descriptor;

  // order of arrival: stored_after[s][i] is set while the descriptor in store slot s was stored after
  // the block in buffer i was taken whole
  logic [1:0]   stored_after [2];

  assign stored_tag = stored_words[31:30];

  for (genvar t = 0; t < 4; t++) begin : g_expire
    logic [1:0] block_step;
    logic [1:0] stored_step;
    assign block_step = block_tag - 2'(t);
    assign stored_step = stored_tag - 2'(t);
    assign expired_block[t] = state == ST_IDLE && !block_release && block_ready && block_step == 2'd1;
    assign expired_descriptor[t] = !stored_pop && stored_valid && stored_step == 2'd1;
  end

  assign live_block = drop_block & ~expired_block;
  assign live_descriptor = drop_descriptor & ~expired_descriptor;
  assign block_lost_only = block_lost & ~descriptor_lost;
  assign descriptor_lost_only = descriptor_lost & ~block_lost;
  assign pending_block = (live_block & ~block_lost_only) | (descriptor_lost_only & ~live_descriptor);
  assign pending_descriptor = (live_descriptor & ~descriptor_lost_only) | (block_lost_only & ~live_block);

  // a tag difference of 2 is read by the order of arrival: under the neighbours timing the descriptor
  // two blocks before a block is complete before that block is, and the one two blocks after starts
  // after it
  assign both_ready = block_ready && stored_valid;
  assign stored_late = stored_after[stored_slot][block_buffer];
  assign descriptor_older = both_ready && (tag_difference == 2'd1 || (tag_difference == 2'd2 && !stored_late));
  assign block_older = both_ready && (tag_difference == 2'd3 || (tag_difference == 2'd2 && stored_late));

  assign drop_waiting_block = block_ready && live_block[block_tag];
  assign drop_waiting_descriptor = stored_valid && live_descriptor[stored_tag];
  assign pairing = state == ST_IDLE && wait_count == 4'd0;
  assign consume_block = pairing && !descriptor_older && drop_waiting_block;
  assign consume_descriptor = pairing && !descriptor_older && !drop_waiting_block && drop_waiting_descriptor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_block <= 4'd0;
      drop_descriptor <= 4'd0;
    end else begin
      drop_block <= pending_block & ~(consume_block ? 4'd1 << block_tag : 4'd0);
      drop_descriptor <= pending_descriptor
                         & ~(consume_descriptor || (pairing && descriptor_older) ? 4'd1 << stored_tag : 4'd0);
    end
  end

  // a push wins over a block taken whole in the same cycle, whose chip 511 came an edge earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_after[0] <= 2'b00;
      stored_after[1] <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < 2; i++) begin
          if (stored_push && push_slot == 1'(s)) begin
            stored_after[s][i] <= 1'b1;
          end else if (block_done && block_done_buffer == 1'(i)) begin
            stored_after[s][i] <= 1'b0;
          end
        end
      end
    end
  end

  assign tag_difference = block_tag - stored_tag;
  assign block_accept = pairing && both_ready && tag_difference == 2'd0
                        && !drop_waiting_block && !drop_waiting_descriptor;

  // the block's descriptor and settings, held until the next block starts
  clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (block_accept),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_desc <= 128'd0;
      noise_floor <= 16'd0;
      sweeps <= 3'd1;
      use_tail <= 1'b0;
    end else begin
      blk_desc <= stored_words;
      noise_floor <= cfg_noise;
      use_tail <= tail_valid && block_follows;
      if (cfg_sweeps == 3'd0) begin
        sweeps <= 3'd1;
      end else if (cfg_sweeps > 3'd4) begin
        sweeps <= 3'd4;
      end else begin
        sweeps <= cfg_sweeps;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      wait_count <= 4'd0;
      blk_start <= 1'b0;
      stored_pop <= 1'b0;
      block_release <= 1'b0;
      status_pair <= 1'b0;
      pass_begin <= 1'b0;
      eq_pass <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      blk_start <= 1'b0;
      stored_pop <= 1'b0;
      block_release <= 1'b0;
      status_pair <= 1'b0;
      pass_begin <= 1'b0;
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      case (state)
        // a descriptor older than the oldest block goes first, and with it a pending drop of its tag,
        // then the pending drops, which need no partner, then the tag rule
        ST_IDLE: begin
          if (pairing && descriptor_older) begin
            stored_pop <= 1'b1;
            status_pair <= 1'b1;
            wait_count <= 4'd3;
          end else if (consume_block) begin
            block_release <= 1'b1;
            status_pair <= 1'b1;
            wait_count <= 4'd3;
            tail_valid <= 1'b0;
          end else if (consume_descriptor) begin
            stored_pop <= 1'b1;
            status_pair <= 1'b1;
            wait_count <= 4'd3;
          end else if (block_accept) begin
            state <= ST_SEEK;
            wait_count <= 4'd3;
            blk_start <= 1'b1;
            stored_pop <= 1'b1;
          end else if (pairing && block_older) begin
            block_release <= 1'b1;
            status_pair <= 1'b1;
            wait_count <= 4'd3;
            tail_valid <= 1'b0;
          end
        end

        // the scrambler drops its ready a cycle or two after blk_start
        ST_SEEK: begin
          if (wait_count == 4'd0 && scrambler_ready) begin
            state <= ST_PASS1;
            pass_begin <= 1'b1;
            eq_pass <= 1'b0;
          end
        end

        ST_PASS1: begin
          if (pass_done) begin
            state <= ST_ROUNDS;
          end
        end

        ST_ROUNDS: begin
          if (rounds_done && !drain_busy) begin
            state <= ST_SOLVE;
          end
        end

        ST_SOLVE: begin
          if (solve_done) begin
            state <= ST_SOLVE_TAIL;
            wait_count <= 4'd12;
          end
        end

        // the last row's tap lands ten cycles after its last issue
        ST_SOLVE_TAIL: begin
          if (wait_count == 4'd0) begin
            state <= ST_PASS2_WAIT;
          end
        end

        ST_PASS2_WAIT: begin
          if (start_pass2) begin
            state <= ST_PASS2;
            pass_begin <= 1'b1;
            eq_pass <= 1'b1;
          end
        end

        ST_PASS2: begin
          if (pass_done) begin
            state <= ST_FINISH;
            wait_count <= 4'd10;
          end
        end

        ST_FINISH: begin
          if (wait_count == 4'd0) begin
            state <= ST_IDLE;
            block_release <= 1'b1;
            wait_count <= 4'd3;
            tail_valid <= next_block;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign start_pass = pass_begin;
  assign start_rounds = (state == ST_PASS1) && pass_done;
  assign start_solve = (state == ST_ROUNDS) && rounds_done && !drain_busy;
  assign start_pass2 = (state == ST_PASS2_WAIT) && ss1_free && noise_ready;

  // chip reads, USES passes over the block, four chips ahead at most

  logic [7:0] read_pair;
  logic [4:0] read_use;
  logic       reading;
  logic       read_flight1;
  logic [3:0] fifo_reserved;
  logic       read_next;

  assign fifo_reserved = 4'(fifo_count) + 4'({chip_read, 1'b0}) + 4'({read_flight1, 1'b0}) + 4'({chip_push, 1'b0});
  assign read_next = reading && fifo_reserved <= 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= 8'd0;
      read_use <= 5'd0;
      reading <= 1'b0;
      chip_read <= 1'b0;
      chip_pair <= 8'd0;
      read_flight1 <= 1'b0;
      chip_push <= 1'b0;
    end else begin
      chip_read <= read_next;
      read_flight1 <= chip_read;
      chip_push <= read_flight1;
      if (read_next) begin
        chip_pair <= read_pair;
        read_pair <= read_pair + 8'd1;
        if (read_pair == 8'd255) begin
          read_use <= read_use + 5'd1;
          if (read_use == 5'(USES - 1)) begin
            reading <= 1'b0;
          end
        end
      end
      if (blk_start) begin
        reading <= 1'b1;
        read_pair <= 8'd0;
        read_use <= 5'd0;
      end
    end
  end

  // rebuilt chips, one stream of 512 per correlation round

  logic [19:0]       rb_store [RB_DEPTH];
  logic [1:0]        rb_write;
  logic [1:0]        rb_read;
  logic [3:0]        rb_count;
  logic [9:0]        rb_accepted;
  logic [4:0]        rb_streams;
  logic              rb_push;
  logic              rb_pop;
  logic              rb_open;

  assign rb_ready = rb_open && !rebuild_begin && rb_accepted != 10'd512 && rb_count != 4'(RB_DEPTH);
  assign rb_push = rb_valid && rb_ready;
  assign rebuilt_chip = rb_store[rb_read];

  // one clock gate a slot, so the write needs no data select
  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_rebuilt
    logic        slot_clk;
    logic [19:0] slot;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (rb_push && rb_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 20'd0;
      end else begin
        slot <= rb_chip;
      end
    end

    assign rb_store[i] = slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_write <= 2'd0;
      rb_read <= 2'd0;
      rb_count <= 4'd0;
      rb_accepted <= 10'd0;
      rb_streams <= 5'd0;
      rb_open <= 1'b0;
      rebuild_begin <= 1'b0;
    end else begin
      rebuild_begin <= 1'b0;
      if (rb_push) begin
        rb_write <= rb_write + 2'd1;
        rb_accepted <= rb_accepted + 10'd1;
      end
      if (rb_pop) begin
        rb_read <= rb_read + 2'd1;
      end
      rb_count <= rb_count + (rb_push ? 4'd1 : 4'd0) - (rb_pop ? 4'd1 : 4'd0);
      if (state == ST_ROUNDS && gain_valid && !rebuild_begin && rb_streams != 5'(STREAMS)
          && (!rb_open || rb_accepted == 10'd512)) begin
        rebuild_begin <= 1'b1;
        rb_open <= 1'b1;
        rb_accepted <= 10'd0;
        rb_streams <= rb_streams + 5'd1;
      end
      if (blk_start) begin
        rb_streams <= 5'd0;
        rb_open <= 1'b0;
      end
    end
  end

  // issue register: what the window, shuffle and lanes do in this cycle

  typedef enum logic [2:0] {
    IM_IDLE,
    IM_PASS_FILL,
    IM_PASS,
    IM_ROUND_FILL,
    IM_ROUND,
    IM_SOLVE_PROLOGUE,
    IM_SOLVE
  } issue_mode_t;

  issue_mode_t  mode;
  logic [2:0]   fill_count;
  logic [4:0]   pass_offset;
  logic [8:0]   pass_output;
  logic [4:0]   round;
  logic [8:0]   step;
  logic [1:0]   prologue_count;
  logic [4:0]   frame_cycle;
  logic [4:0]   row;
  logic [2:0]   sweep;

  logic                 issue_active;
  logic [LANES-1:0]     issue_lanes;
  logic                 issue_shift;
  logic [2:0]           issue_shift_source;
  logic [1:0]           issue_shift_index;
  logic                 issue_tail_write;
  logic                 issue_needs_rebuilt;
  logic                 issue_pass_end;
  logic                 issue_round_end;
  acc_control_t         issue_acc;
  acc_control_t         acc_pipe [6];
  logic                 proceed;

  logic                 next_active;
  logic [LANES-1:0]     next_lanes;
  logic [SELECT_WIDTH*LANES-1:0] next_sample_select;
  logic [LANES-1:0]     next_sample_conj;
  logic [SELECT_WIDTH*LANES-1:0] next_tap_select;
  logic [2*LANES-1:0]   next_operand_source;
  logic [2*LANES-1:0]   next_column_branch;
  logic [LANES-1:0]     next_column_conj;
  logic [6*LANES-1:0]   next_control;
  logic                 next_shift;
  logic [2:0]           next_shift_source;
  logic [1:0]           next_shift_index;
  logic                 next_tail_write;
  logic                 next_needs_rebuilt;
  logic                 next_pass_end;
  logic                 next_round_end;
  acc_control_t         next_acc;

  // tap store access planned for the next cycle by the solve
  logic                 solve_read;
  logic [7:0]           solve_address;
  logic [1:0]           solve_tag;

  // pass 1 holds before the first output that needs chip 512 until the head is known
  assign proceed = !(issue_shift && (issue_shift_source == FROM_FIFO || issue_shift_source == FROM_DISCARD)
                     && fifo_count == 3'd0)
                   && !(issue_shift && issue_shift_source == FROM_HEAD && !head_ready)
                   && !(issue_needs_rebuilt && rb_count == 4'd0);
  assign rb_pop = issue_active && issue_needs_rebuilt && proceed;

  // head miss
  // pass 1 of a block with NEXT shifts chip 512 in from an absent head; with the head absent the issue
  // stage holds that shift for one cycle only, so the bit sets once for the block
  assign status_head_miss = mode == IM_PASS && !eq_pass && issue_shift && issue_shift_source == FROM_HEAD
                            && issue_shift_index == 2'd0 && head_absent;
  assign issue_valid = issue_lanes & {LANES{proceed}};

  logic [1:0] row_branch;
  logic [2:0] row_column;
  logic [4:0] frame_length;
  logic [4:0] previous_row;
  logic       last_row;
  logic [4:0] issue_slot_cycle;

  assign row_branch = row[4:3];
  assign row_column = row[2:0];
  assign frame_length = (row_column == 3'd0) ? 5'(BRANCH_FRAME) : 5'(NORMAL_FRAME);
  assign previous_row = row - 5'd1;
  assign last_row = (row == 5'd31) && (sweep == sweeps - 3'd1);
  assign issue_slot_cycle = frame_cycle - (frame_length - 5'(ROW_ISSUE));

  logic [5:0]  pass_position;
  logic        pass_next_output;
  logic [2:0]  pass_column;
  logic [1:0]  pass_branch;
  lane_setup_t round_setup;
  logic [6:0]  solve_slot;
  logic [4:0]  solve_index;

  always_comb begin
    pass_position = 6'd0;
    pass_next_output = 1'b0;
    pass_column = 3'd0;
    pass_branch = 2'd0;
    round_setup = '0;
    solve_slot = 7'd0;
    solve_index = 5'd0;
    next_active = 1'b0;
    next_lanes = '0;
    next_sample_select = '0;
    next_sample_conj = '0;
    next_tap_select = '0;
    next_operand_source = '0;
    next_column_branch = '0;
    next_column_conj = '0;
    next_control = '0;
    next_shift = 1'b0;
    next_shift_source = FROM_ZERO;
    next_shift_index = 2'd0;
    next_tail_write = 1'b0;
    next_needs_rebuilt = 1'b0;
    next_pass_end = 1'b0;
    next_round_end = 1'b0;
    next_acc = '0;
    solve_read = 1'b0;
    solve_address = 8'd0;
    solve_tag = TAG_NONE;

    case (mode)
      // chips -4 to -1, then chips 0 to 3
      IM_PASS_FILL: begin
        next_active = 1'b1;
        next_shift = 1'b1;
        next_shift_source = fill_count[2] ? FROM_FIFO : (use_tail ? FROM_TAIL : FROM_ZERO);
        next_shift_index = fill_count[1:0];
      end

      // products 32n .. 32n+31, k = 0 last, so a product of the next output never needs k = 0
      IM_PASS: begin
        next_active = 1'b1;
        for (int j = 0; j < LANES; j++) begin
          pass_position = 6'(pass_offset) + 6'(j);
          pass_next_output = pass_position[5];
          pass_column = 3'd7 - pass_position[4:2];
          pass_branch = pass_position[1:0];
          next_lanes[j] = !(pass_next_output && pass_output == 9'd511);
          if (GROUPED) begin
            next_sample_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(pass_offset[4:3]);
          end else begin
            next_tap_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'({pass_branch, pass_column});
            next_sample_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(pass_next_output ? {pass_branch, pass_column - 3'd1} : {pass_branch, pass_column});
          end
          next_operand_source[2*j +: 2] = FROM_TAP;
          next_control[6*j +: 6] = {3'b000, pass_next_output, SHIFT_NONE};
        end
        next_shift = 6'(pass_offset) + 6'(LANES) >= 6'd32;
        next_shift_source = edge_source(pass_output, next_block);
        next_shift_index = pass_output[1:0];
        next_tail_write = eq_pass && pass_output >= 9'd504 && pass_output < 9'd508;
        next_pass_end = next_shift && pass_output == 9'd511;
        next_acc.add = 1'b1;
        next_acc.first = pass_offset < 5'(LANES);
        next_acc.close = next_shift;
      end

      // a block with neighbours loads chips -4 to -1 again, over chips 512 to 515 of the round before
      IM_ROUND_FILL: begin
        next_active = 1'b1;
        next_shift = 1'b1;
        next_shift_source = (fill_count[2] || !neighbours) ? FROM_FIFO : (use_tail ? FROM_TAIL : FROM_ZERO);
        next_shift_index = fill_count[1:0];
      end

      // window position m = step - 4, shifting in chip m + 8
      IM_ROUND: begin
        next_active = 1'b1;
        for (int j = 0; j < LANES; j++) begin
          if (GROUPED) begin
            round_setup = lane_setup(grouped_task(round, 3'(j)));
          end else begin
            round_setup = lane_setup(task_info(8'(LANES) * 8'(round) + 8'(j)));
          end
          next_lanes[j] = round_setup.valid;
          next_sample_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(round_setup.sample_select);
          next_sample_conj[j] = round_setup.sample_conj;
          next_operand_source[2*j +: 2] = round_setup.operand_source;
          next_column_branch[2*j +: 2] = round_setup.column_branch;
          next_column_conj[j] = round_setup.column_conj;
          next_control[6*j +: 6] = {step == 9'd511, step == 9'd0, 1'b1, 1'b0, round_setup.shift};
        end
        next_shift = 1'b1;
        next_shift_source = round_source(step);
        next_shift_index = step[1:0];
        next_needs_rebuilt = round >= 5'(FIRST_CORRELATION_ROUND);
        next_round_end = step == 9'd511;
      end

      // first three words of branch 0
      IM_SOLVE_PROLOGUE: begin
        solve_read = 1'b1;
        solve_address = 8'(3 - prologue_count);
        solve_tag = prologue_count[0] ? TAG_STAGE : TAG_SHIFT;
      end

      // one row a frame, the product of the tap updated last issued last
      IM_SOLVE: begin
        if (frame_cycle >= frame_length - 5'(ROW_ISSUE)) begin
          next_active = 1'b1;
          for (int j = 0; j < LANES; j++) begin
            solve_slot = 7'(issue_slot_cycle) * 7'(LANES) + 7'(j);
            if (solve_slot == 7'd31) begin
              solve_index = previous_row;
            end else if (solve_slot < 7'(previous_row)) begin
              solve_index = solve_slot[4:0];
            end else begin
              solve_index = solve_slot[4:0] + 5'd1;
            end
            next_lanes[j] = solve_slot < 7'd32;
            if (GROUPED) begin
              next_sample_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(2'(previous_row[1:0] + 2'd1 + issue_slot_cycle[1:0]));
            end else begin
              next_sample_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(solve_index);
              next_tap_select[SELECT_WIDTH*j +: SELECT_WIDTH] = SELECT_WIDTH'(solve_index);
            end
            next_operand_source[2*j +: 2] = FROM_TAP;
            next_control[6*j +: 6] = {4'b0000, SHIFT_ROW};
          end
          next_acc.add = 1'b1;
          next_acc.first = issue_slot_cycle == 5'd0;
          next_acc.load = issue_slot_cycle == 5'd0;
          next_acc.subtract = 1'b1;
          next_acc.close = 1'b0;
          next_acc.row_done = issue_slot_cycle == 5'(ROW_ISSUE - 1);
          next_acc.row = row;
        end

        if (row_column == 3'd0) begin
          if (frame_cycle <= 5'd12) begin
            solve_read = 1'b1;
            solve_address = {1'b0, row_branch, 5'd0} + 8'(frame_cycle) + 8'd3;
            solve_tag = frame_cycle[0] ? TAG_STAGE : TAG_SHIFT;
          end else if (frame_cycle == 5'd13) begin
            solve_read = 1'b1;
            solve_address = LOAD_BASE + 8'(row);
            solve_tag = TAG_LOAD;
          end
        end else begin
          if (frame_cycle <= 5'd1) begin
            solve_read = 1'b1;
            solve_address = {1'b0, row_branch, 5'd0} + 8'd14 + {4'd0, row_column, 1'b0} + 8'(frame_cycle);
            solve_tag = frame_cycle[0] ? TAG_SHIFT : TAG_STAGE;
          end else if (frame_cycle == 5'd2) begin
            solve_read = 1'b1;
            solve_address = LOAD_BASE + 8'(row);
            solve_tag = TAG_LOAD;
          end else if (row_column == 3'd7 && !last_row && frame_cycle >= 5'd7) begin
            solve_read = 1'b1;
            solve_address = {1'b0, row_branch + 2'd1, 5'd0} + 8'(frame_cycle) - 8'd7;
            solve_tag = frame_cycle[0] ? TAG_STAGE : TAG_SHIFT;
          end
        end
      end

      default: begin
      end
    endcase
  end

  logic solve_issue_done;

  assign solve_issue_done = mode == IM_SOLVE && last_row && frame_cycle == frame_length - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IM_IDLE;
      fill_count <= 3'd0;
      round <= 5'd0;
      step <= 9'd0;
      prologue_count <= 2'd0;
      issue_active <= 1'b0;
      issue_lanes <= '0;
      sample_select <= '0;
      sample_conj <= '0;
      operand_source <= '0;
      column_branch <= '0;
      column_conj <= '0;
      issue_shift <= 1'b0;
      issue_shift_source <= FROM_ZERO;
      issue_shift_index <= 2'd0;
      issue_tail_write <= 1'b0;
      issue_needs_rebuilt <= 1'b0;
      issue_pass_end <= 1'b0;
      issue_round_end <= 1'b0;
    end else begin
      if (proceed) begin
        issue_active <= next_active;
        issue_lanes <= next_lanes;
        sample_select <= next_sample_select;
        sample_conj <= next_sample_conj;
        operand_source <= next_operand_source;
        column_branch <= next_column_branch;
        column_conj <= next_column_conj;
        issue_shift <= next_shift;
        issue_shift_source <= next_shift_source;
        issue_shift_index <= next_shift_index;
        issue_tail_write <= next_tail_write;
        issue_needs_rebuilt <= next_needs_rebuilt;
        issue_pass_end <= next_pass_end;
        issue_round_end <= next_round_end;

        case (mode)
          IM_PASS_FILL: begin
            fill_count <= fill_count + 3'd1;
            if (fill_count == 3'd7) begin
              mode <= IM_PASS;
            end
          end

          IM_PASS: begin
            if (next_shift && pass_output == 9'd511) begin
              mode <= IM_IDLE;
            end
          end

          IM_ROUND_FILL: begin
            fill_count <= fill_count + 3'd1;
            if (fill_count == (neighbours ? 3'd7 : 3'd3)) begin
              mode <= IM_ROUND;
              step <= 9'd0;
            end
          end

          IM_ROUND: begin
            step <= step + 9'd1;
            if (step == 9'd511) begin
              fill_count <= 3'd0;
              round <= round + 5'd1;
              mode <= (round == 5'(ROUNDS - 1)) ? IM_IDLE : IM_ROUND_FILL;
            end
          end

          IM_SOLVE_PROLOGUE: begin
            prologue_count <= prologue_count - 2'd1;
            if (prologue_count == 2'd1) begin
              mode <= IM_SOLVE;
            end
          end

          IM_SOLVE: begin
            if (frame_cycle == frame_length - 5'd1 && last_row) begin
              mode <= IM_IDLE;
            end
          end

          default: begin
          end
        endcase
      end

      if (mode == IM_IDLE) begin
        if (start_pass) begin
          mode <= IM_PASS_FILL;
          fill_count <= 3'd0;
        end else if (start_rounds) begin
          mode <= IM_ROUND_FILL;
          fill_count <= 3'd0;
          round <= 5'd0;
        end else if (start_solve) begin
          mode <= IM_SOLVE_PROLOGUE;
          prologue_count <= 2'd3;
        end
      end
    end
  end

  // pass and solve gates
  // outside the passes and the solve every accumulator control is zero, and a non-zero control
  // always has add set, so the add bits tell when the pipe still holds one
  logic acc_enable;
  logic acc_clk;
  logic solve_enable;
  logic solve_clk;

  assign acc_enable = mode == IM_PASS_FILL || mode == IM_PASS || mode == IM_SOLVE || issue_acc.add
                      || acc_pipe[0].add || acc_pipe[1].add || acc_pipe[2].add
                      || acc_pipe[3].add || acc_pipe[4].add || acc_pipe[5].add;
  assign solve_enable = mode == IM_SOLVE_PROLOGUE || mode == IM_SOLVE;

  clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_enable),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  clock_gate u_solve_gate (
    .clk        (clk),
    .enable     (solve_enable),
    .test_enable(scan_en),
    .gated_clk  (solve_clk)
  );

  assert property (@(posedge clk) disable iff (!rst_n) issue_acc == '0 || issue_acc.add);

  // pass position and accumulator control
  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_offset <= 5'd0;
      pass_output <= 9'd0;
      issue_acc <= '0;
    end else if (proceed) begin
      issue_acc <= next_acc;
      if (mode == IM_PASS_FILL && fill_count == 3'd7) begin
        pass_offset <= 5'd0;
        pass_output <= 9'd0;
      end else if (mode == IM_PASS) begin
        if (next_shift) begin
          pass_offset <= 5'(6'(pass_offset) + 6'(LANES) - 6'd32);
          pass_output <= pass_output + 9'd1;
        end else begin
          pass_offset <= pass_offset + 5'(LANES);
        end
      end
    end
  end

  // solve frame
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 5'd0;
      row <= 5'd0;
      sweep <= 3'd0;
    end else if (proceed) begin
      if (mode == IM_SOLVE_PROLOGUE && prologue_count == 2'd1) begin
        frame_cycle <= 5'd0;
        row <= 5'd0;
        sweep <= 3'd0;
      end else if (mode == IM_SOLVE) begin
        if (frame_cycle == frame_length - 5'd1) begin
          frame_cycle <= 5'd0;
          row <= row + 5'd1;
          if (row == 5'd31) begin
            sweep <= sweep + 3'd1;
          end
        end else begin
          frame_cycle <= frame_cycle + 5'd1;
        end
      end
    end
  end

  // grouped lanes share one lane control, taken from lane 0
  if (GROUPED) begin : g_shared_control
    logic [5:0] shared_control;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shared_control <= 6'd0;
      end else if (proceed) begin
        shared_control <= next_control[5:0];
      end
    end

    assign issue_control = {LANES{shared_control}};
  end else begin : g_lane_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_control <= '0;
      end else if (proceed) begin
        issue_control <= next_control;
      end
    end
  end

  // grouped lanes read the tap of their sample, so only the general form selects taps
  if (GROUPED) begin : g_grouped_taps
    assign tap_select = '0;
  end else begin : g_tap_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_select <= '0;
      end else if (proceed) begin
        tap_select <= next_tap_select;
      end
    end
  end

  assign pass_done = issue_active && issue_pass_end && proceed;
  assign rounds_done = mode == IM_IDLE && state == ST_ROUNDS && round == 5'(ROUNDS) && !issue_active;

  logic solve_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_finished <= 1'b0;
    end else begin
      solve_finished <= solve_issue_done;
    end
  end

  assign solve_done = solve_finished;

  // window shifts: issue register, or a covariance chip from the tap store
  logic [1:0] read_tag1;
  logic [1:0] read_tag2;
  logic [1:0] read_tag3;

  assign shift_enable = (issue_active && issue_shift && proceed) || read_tag3 == TAG_SHIFT;
  assign shift_source = (read_tag3 == TAG_SHIFT) ? FROM_ROW : issue_shift_source;
  assign shift_index = issue_shift_index;
  assign tail_write = issue_active && issue_shift && proceed && issue_tail_write;
  assign row_stage = read_tag3 == TAG_STAGE;

  // accumulator control, six cycles behind the issue

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        acc_pipe[i] <= '0;
      end
    end else begin
      acc_pipe[0] <= (issue_active && proceed) ? issue_acc : '0;
      for (int i = 1; i < 6; i++) begin
        acc_pipe[i] <= acc_pipe[i-1];
      end
    end
  end

  // drain of lane results through the tree, normalization into the tap store

  typedef enum logic [2:0] {
    DR_IDLE,
    DR_WAIT,
    DR_SCAN,
    DR_SCALE,
    DR_TASKS
  } drain_state_t;

  drain_state_t drain_state;
  logic [3:0]   drain_phase;
  logic [3:0]   drain_lane;
  logic [4:0]   drain_round;
  logic [3:0]   drain_tasks;
  logic [23:0]  diagonal_max;
  logic [12:0]  partial_sum;
  logic [20:0]  diagonal_load;
  logic [24:0]  loaded_max;
  logic [4:0]   base_scale;
  logic [4:0]   top_shift;
  logic         top_ones;
  logic [4:0]   scale;
  logic [15:0]  round_half;
  logic [21:0]  diagonal_offset;
  logic         drain_select_active;
  logic [3:0]   drain_slot;

  assign drain_busy = drain_state != DR_IDLE;

  // the drain clock also serves the reciprocal starts, the last of them at the solve start
  logic drain_enable;
  logic drain_clk;

  assign drain_enable = drain_busy || issue_round_end || (state == ST_ROUNDS && mode == IM_IDLE) || recip_start;

  clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (drain_enable),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  assign drain_select_active = (drain_state == DR_SCAN || drain_state == DR_TASKS) && drain_phase == 4'd0;

  // the scan visits the lanes of the four diagonals
  assign drain_slot = (GROUPED && drain_state == DR_SCAN) ? {1'b0, drain_lane[1:0], 1'b1} : drain_lane;

  for (genvar j = 0; j < LANES; j++) begin : g_drain_select
    assign drain_select[j] = drain_select_active && drain_slot == 4'(j);
  end

  // normalization
  function automatic logic [9:0] saturate10(input logic signed [30:0] value);
    if ((&value[30:9]) || !(|value[30:9])) begin
      saturate10 = value[9:0];
    end else begin
      saturate10 = value[30] ? 10'h200 : 10'h1ff;
    end
  endfunction

  function automatic logic [21:0] saturate22(input logic signed [30:0] value);
    if ((&value[30:21]) || !(|value[30:21])) begin
      saturate22 = value[21:0];
    end else begin
      saturate22 = value[30] ? 22'h200000 : 22'h1fffff;
    end
  endfunction

  function automatic logic [9:0] negate10(input logic [9:0] value);
    negate10 = (value == 10'h200) ? 10'h1ff : -value;
  endfunction

  task_info_t  drain_info;
  logic [7:0]  drain_task;
  logic signed [23:0] drain_real;
  logic signed [23:0] drain_imag;
  logic signed [30:0] raw_real;
  logic signed [30:0] raw_imag;
  logic [9:0]  drain_diagonal_scaled;
  logic [19:0] drain_entry;
  logic [43:0] drain_load;
  logic        drain_is_diagonal;

  assign drain_task = 8'(LANES) * 8'(drain_round) + 8'(drain_lane);
  assign drain_info = GROUPED ? grouped_task(drain_round, drain_lane[2:0]) : task_info(drain_task);
  assign drain_real = acc_value[23:0];
  assign drain_imag = acc_value[47:24];
  assign drain_is_diagonal = drain_info.kind == KIND_LAG && drain_info.first == drain_info.second && drain_info.lag == 5'sd0;

  // one shift a component serves lags, diagonals and loads, one cycle after the raw sum is
  // registered; lags and diagonals arrive with half of 2^s added, and a load is p << (6 - s),
  // taken as (p << 6) >> s so that it needs no shift of its own
  always_comb begin
    logic signed [30:0] real_shifted;
    logic signed [30:0] imag_shifted;
    real_shifted = raw_real >>> scale;
    imag_shifted = raw_imag >>> scale;
    drain_diagonal_scaled = saturate10(real_shifted);
    drain_entry = {saturate10(imag_shifted), saturate10(real_shifted)};
    drain_load = {saturate22(imag_shifted), saturate22(real_shifted)};
  end

  // bit length of the largest loaded diagonal
  logic [4:0] loaded_bits;

  always_comb begin
    loaded_bits = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (loaded_max[i]) begin
        loaded_bits = 5'(i + 1);
      end
    end
  end

  // a loaded maximum that would round up to 512 takes one more shift
  logic [24:0] loaded_top;

  assign loaded_top = loaded_max >> top_shift;

  // table words of a lag: T[b][b2][l] at 32*b + 2*(7 - l) + b2/2, half b2 % 2
  logic [7:0] drain_address;
  logic [7:0] drain_address_conj;

  always_comb begin
    logic [7:0] twice_lag;
    twice_lag = 8'(drain_info.lag <<< 1);
    if (drain_info.kind == KIND_CORRELATION) begin
      drain_address = LOAD_BASE + {3'd0, drain_info.first, drain_info.lag[2:0]};
    end else begin
      drain_address = {1'b0, drain_info.second, 5'd0} + 8'd14 - twice_lag + {7'd0, drain_info.first[1]};
    end
    drain_address_conj = {1'b0, drain_info.first, 5'd0} + 8'd14 + twice_lag + {7'd0, drain_info.second[1]};
  end

  logic recip_wait;

  assign recip_wait = drain_phase == 4'd4 && drain_is_diagonal && (recip_busy || recip_start);

  // entries of one drained task: table word, half, value
  logic        entry_second;
  logic        entry_lag;
  logic [7:0]  entry_address [2];
  logic        entry_half [2];
  logic [19:0] entry_value [2];

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_state <= DR_IDLE;
      drain_phase <= 4'd0;
      drain_lane <= 4'd0;
      drain_round <= 5'd0;
      drain_tasks <= 4'd0;
      diagonal_max <= 24'd0;
      partial_sum <= 13'd0;
      diagonal_load <= 21'd0;
      loaded_max <= 25'd0;
      base_scale <= 5'd0;
      top_shift <= 5'd0;
      top_ones <= 1'b0;
      scale <= 5'd0;
      round_half <= 16'd0;
      diagonal_offset <= 22'd0;
      raw_real <= 31'sd0;
      raw_imag <= 31'sd0;
      entry_second <= 1'b0;
      entry_lag <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        entry_address[e] <= 8'd0;
        entry_value[e] <= 20'd0;
      end
    end else begin
      case (drain_state)
        DR_IDLE: begin
          if (issue_active && issue_round_end && proceed) begin
            drain_state <= DR_WAIT;
            drain_phase <= 4'd0;
            drain_round <= round - 5'd1;
            if (!GROUPED && 8'(LANES) * 8'(round) > 8'(TASKS)) begin
              drain_tasks <= 4'(8'(TASKS) + 8'(LANES) - 8'(LANES) * 8'(round));
            end else begin
              drain_tasks <= 4'(LANES);
            end
          end
        end

        // the finished sums reach the lanes' held registers four cycles after the issue
        DR_WAIT: begin
          drain_phase <= drain_phase + 4'd1;
          drain_lane <= 4'd0;
          if (drain_phase == 4'd4) begin
            drain_phase <= 4'd0;
            drain_state <= (drain_round == 5'd0) ? DR_SCAN : DR_TASKS;
            diagonal_max <= 24'd0;
          end
        end

        DR_SCAN: begin
          drain_phase <= drain_phase + 4'd1;
          if (drain_phase == 4'd4) begin
            drain_phase <= 4'd0;
            if (drain_real > $signed(diagonal_max)) begin
              diagonal_max <= drain_real;
            end
            drain_lane <= drain_lane + 4'd1;
            if (drain_lane == 4'd3) begin
              drain_state <= DR_SCALE;
            end
          end
        end

        // load, loaded maximum, shift and rounding terms, a step a cycle
        // the wide sums take two steps each, low twelve bits first, so that no carry runs the
        // whole width in one cycle
        DR_SCALE: begin
          drain_phase <= drain_phase + 4'd1;
          case (drain_phase)
            4'd0: partial_sum <= 13'(diagonal_max[14:3]) + 13'd1;
            4'd1: diagonal_load <= {9'(diagonal_max[23:15]) + 9'(partial_sum[12]), partial_sum[11:0]};
            4'd2: partial_sum <= 13'(diagonal_max[11:0]) + 13'(diagonal_load[11:0]);
            4'd3: loaded_max <= {13'(diagonal_max[23:12]) + 13'(diagonal_load[20:12]) + 13'(partial_sum[12]),
                                 partial_sum[11:0]};
            4'd4: begin
              base_scale <= (loaded_bits > 5'd9) ? loaded_bits - 5'd9 : 5'd0;
              top_shift <= (loaded_bits > 5'd9) ? loaded_bits - 5'd10 : 5'd0;
            end
            4'd5: top_ones <= (base_scale != 5'd0) && (loaded_top[9:0] == 10'h3ff);
            4'd6: scale <= base_scale + 5'(top_ones);
            4'd7: round_half <= (scale != 5'd0) ? 16'd1 << (scale - 5'd1) : 16'd0;
            4'd8: partial_sum <= 13'(diagonal_load[11:0]) + 13'(round_half[11:0]);
            default: begin
              diagonal_offset <= {10'(diagonal_load[20:12]) + 10'(round_half[15:12]) + 10'(partial_sum[12]),
                                  partial_sum[11:0]};
              drain_phase <= 4'd0;
              drain_lane <= 4'd0;
              drain_state <= DR_TASKS;
            end
          endcase
        end

        // a diagonal waits at phase 4 while the reciprocal is busy
        DR_TASKS: begin
          if (!recip_wait) begin
            drain_phase <= drain_phase + 4'd1;
          end
          if (drain_phase == 4'd4) begin
            entry_lag <= drain_info.kind == KIND_LAG;
            entry_second <= drain_info.kind == KIND_LAG && !drain_is_diagonal;
            entry_address[0] <= drain_address;
            entry_address[1] <= drain_address_conj;
            if (drain_info.kind == KIND_CORRELATION) begin
              raw_real <= 31'($signed({drain_real, 6'd0}));
              raw_imag <= 31'($signed({drain_imag, 6'd0}));
            end else begin
              raw_real <= 31'(drain_real) + 31'(drain_is_diagonal ? diagonal_offset : 22'(round_half));
              raw_imag <= 31'(drain_imag) + 31'(round_half);
            end
          end
          if (drain_phase == 4'd5) begin
            entry_value[0] <= drain_is_diagonal ? {10'd0, drain_diagonal_scaled} : drain_entry;
          end

          // the mirrored entry is the conjugate of the rounded one
          if (drain_phase == 4'd6) begin
            entry_value[1] <= {negate10(entry_value[0][19:10]), entry_value[0][9:0]};
          end
          if (drain_phase == 4'd9) begin
            drain_phase <= 4'd0;
            drain_lane <= drain_lane + 4'd1;
            if (drain_lane == drain_tasks - 4'd1) begin
              drain_state <= DR_IDLE;
            end
          end
        end

        default: begin
          drain_state <= DR_IDLE;
        end
      endcase
    end
  end

  // entry halves
  // these two stay on the free-running clock, because synthesis retimes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        entry_half[e] <= 1'b0;
      end
    end else if (drain_state == DR_TASKS && drain_phase == 4'd4) begin
      entry_half[0] <= drain_info.first[0];
      entry_half[1] <= drain_info.second[0];
    end
  end

  // reciprocals: the four normalized diagonals during the first drain, the noise floor at the solve
  // a diagonal holds at phase 4 until the unit is free, and no other start comes before its phase 6
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
      recip_value <= 16'd0;
      recip_tag <= 3'd0;
    end else begin
      recip_start <= 1'b0;
      if (drain_state == DR_TASKS && drain_phase == 4'd6 && drain_is_diagonal) begin
        recip_start <= 1'b1;
        recip_value <= {6'd0, entry_value[0][9:0]};
        recip_tag <= {1'b0, drain_info.first};
      end else if (start_solve) begin
        recip_start <= 1'b1;
        recip_value <= noise_floor;
        recip_tag <= 3'd4;
      end
    end
  end

  // noise reciprocal
  logic noise_enable;
  logic noise_clk;

  assign noise_enable = blk_start || recip_done || state == ST_PASS2_WAIT;

  clock_gate u_noise_gate (
    .clk        (clk),
    .enable     (noise_enable),
    .test_enable(scan_en),
    .gated_clk  (noise_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_ready <= 1'b0;
      noise_mantissa_next <= 10'd0;
      noise_shift_next <= 5'd0;
      noise_mantissa <= 10'd0;
      noise_shift <= 5'd0;
    end else begin
      if (blk_start) begin
        noise_ready <= 1'b0;
      end else if (recip_done && recip_done_tag == 3'd4) begin
        noise_ready <= 1'b1;
        noise_mantissa_next <= recip_mantissa;
        noise_shift_next <= recip_exponent;
      end
      if (start_pass2) begin
        noise_mantissa <= noise_mantissa_next;
        noise_shift <= noise_shift_next;
      end
    end
  end

  // tap store port, registered; read data usable two cycles after the access

  logic [43:0] merged_word;

  always_comb begin
    logic entry;
    entry = drain_phase == 4'd8;
    if (entry_half[entry]) begin
      merged_word = {4'd0, entry_value[entry], ts_read_data[19:0]};
    end else begin
      merged_word = {4'd0, ts_read_data[39:20], entry_value[entry]};
    end
  end

  logic [43:0] load_register;
  logic [43:0] write_word;

  assign ts_write_data = {4'd0, write_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_enable <= 1'b0;
      ts_write <= 1'b0;
      ts_address <= 8'd0;
      write_word <= 44'd0;
      read_tag1 <= TAG_NONE;
      read_tag2 <= TAG_NONE;
      read_tag3 <= TAG_NONE;
    end else begin
      ts_enable <= 1'b0;
      ts_write <= 1'b0;
      read_tag1 <= TAG_NONE;
      read_tag2 <= read_tag1;
      read_tag3 <= read_tag2;

      if (solve_read) begin
        ts_enable <= 1'b1;
        ts_address <= solve_address;
        read_tag1 <= solve_tag;
      end else if (drain_state == DR_TASKS && drain_phase == 4'd4 && drain_info.kind != KIND_CORRELATION) begin
        ts_enable <= 1'b1;
        ts_address <= drain_address;
      end else if (drain_state == DR_TASKS && drain_phase == 4'd5 && drain_info.kind == KIND_CORRELATION) begin
        ts_enable <= 1'b1;
        ts_write <= 1'b1;
        ts_address <= drain_address;
        write_word <= drain_load;
      end else if (drain_state == DR_TASKS && drain_phase == 4'd5 && entry_second) begin
        ts_enable <= 1'b1;
        ts_address <= entry_address[1];
      end else if (drain_state == DR_TASKS && drain_phase == 4'd7 && entry_lag) begin
        ts_enable <= 1'b1;
        ts_write <= 1'b1;
        ts_address <= entry_address[0];
        write_word <= merged_word;
      end else if (drain_state == DR_TASKS && drain_phase == 4'd8 && entry_second) begin
        ts_enable <= 1'b1;
        ts_write <= 1'b1;
        ts_address <= entry_address[1];
        write_word <= merged_word;
      end
    end
  end

  // a load word arrives three cycles after its read, still inside the row's frame
  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_register <= 44'd0;
    end else if (read_tag3 == TAG_LOAD) begin
      load_register <= ts_read_data[43:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) read_tag3 != TAG_LOAD || solve_enable);

  assign load_value = load_register;

  // accumulator, tree and solver controls

  logic drain_add;
  logic drain_tree1;
  logic drain_tree2;

  assign drain_add = (drain_state == DR_SCAN || drain_state == DR_TASKS) && drain_phase == 4'd3;
  assign drain_tree1 = (drain_state == DR_SCAN || drain_state == DR_TASKS) && drain_phase == 4'd1;
  assign drain_tree2 = (drain_state == DR_SCAN || drain_state == DR_TASKS) && drain_phase == 4'd2;

  assign tree_enable = acc_pipe[3].add || acc_pipe[4].add || drain_tree1 || drain_tree2;
  assign acc_add = acc_pipe[5].add || drain_add;
  assign acc_first = acc_pipe[5].first || drain_add;
  assign acc_load = acc_pipe[5].load;
  assign acc_subtract = acc_pipe[5].subtract;
  assign acc_close = acc_pipe[5].close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_start <= 1'b0;
      update_index <= 5'd0;
    end else begin
      update_start <= acc_pipe[5].row_done;
      update_index <= acc_pipe[5].row;
    end
  end

endmodule
