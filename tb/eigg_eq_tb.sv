`timescale 1ns / 1ps

module eigg_eq_tb;

  typedef struct packed {
    logic [3:0]  op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [63:0] data;
  } command_t;

  localparam logic [3:0] OP_WORD = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_SLEEP = 4'd3;
  localparam logic [3:0] OP_MARK = 4'd4;
  localparam logic [3:0] OP_WRITE = 4'd5;
  localparam logic [3:0] OP_READ = 4'd6;
  localparam logic [3:0] OP_ASSERT = 4'd7;
  localparam logic [3:0] OP_RELEASE = 4'd8;
  localparam logic [3:0] OP_HOLD = 4'd9;

  // events that a wait command can refer to
  localparam int EVENT_SMP = 0;
  localparam int EVENT_DESC = 1;
  localparam int EVENT_BEATS = 2;
  localparam int EVENT_BLOCKS = 3;
  localparam int EVENT_REGS = 4;
  localparam int EVENT_CORE_ASSERTED = 5;
  localparam int EVENT_CORE_RELEASED = 6;
  localparam int EVENT_CTRL_ASSERTED = 7;
  localparam int EVENT_CTRL_RELEASED = 8;
  localparam int EVENT_SMP_MARKS = 9;
  localparam int EVENT_DESC_MARKS = 10;
  localparam int EVENT_RESET_MARKS = 11;
  localparam int EVENT_REG_MARKS = 12;

  // start-up reset pulses, in cycles of each clock
  localparam int BOOT_CYCLES = 12;
  localparam int BOOT_GAP = 4;
  localparam int CTRL_BOOT_CYCLES = 4;
  localparam int CTRL_BOOT_GAP = 3;

  // block start after the edge that completes the block's samples or its descriptor, and the beat
  // spacing while llr_ready is high
  localparam int SAMPLE_TO_START = 3;
  localparam int DESCRIPTOR_TO_START = 2;
  localparam int BEAT_SPACING = 4;

  // pass 2 of a block starts this many cycles before the next block can start, and no earlier than
  // RELEASE_TO_PASS2 cycles after the last beat of the block before is offered
  localparam int PASS2_TO_NEXT_START = 2073;
  localparam int RELEASE_TO_PASS2 = 2;

  // the first beat of a block comes no earlier than this after the last beat of the block before is taken
  localparam int LAST_TO_FIRST = 11;

  // a word offered during a core reset is accepted at this rising edge after the release, where
  // smp_ready and desc_ready have risen at the edge before
  localparam int RELEASE_TO_ACCEPT = 4;

  // a pair on which the pairing drops a block or a descriptor holds the next decision back this long
  localparam int DROP_CYCLES = 4;

  // pass 1 of a block with NEXT holds its issue of chip 512 until the cycle after the edge that
  // accepts the sample word settling the head
  localparam int HEAD_TO_ISSUE = 1;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_last = 1'b0;
  logic [1:0]  smp_tag = 2'd0;
  logic [63:0] smp_data = 64'd0;
  logic        llr_valid;
  logic        llr_ready = 1'b0;
  logic [31:0] llr_data;
  logic        llr_last;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic        desc_last = 1'b0;
  logic [31:0] desc_data = 32'd0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [3:0]  reg_addr = 4'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  eigg_eq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_last   (smp_last),
    .smp_tag    (smp_tag),
    .smp_data   (smp_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_last  (desc_last),
    .desc_data  (desc_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case contents
  command_t    smp_commands[$];
  command_t    desc_commands[$];
  command_t    reset_commands[$];
  command_t    reg_commands[$];
  command_t    ready_commands[$];
  logic [31:0] expect_data[$];
  bit          expect_last[$];
  int          expect_block[$];
  int          expect_beat[$];
  int          check_index[$];
  int          check_reference[$];
  int          check_tolerance[$];
  int          timing_block[$];
  int          timing_first[$];
  int          timing_beats[$];
  int          timing_samples[$];
  int          timing_descriptors[$];
  bit          timing_follows[$];
  int          timing_cycles[$];
  int          timing_latency[$];
  int          timing_head[$];
  int          timing_head_cycles[$];
  int          drop_block[$];
  int          drop_samples[$];
  int          drop_descriptors[$];
  int          align_words[$];
  int          align_accesses[$];
  int          align_cycles[$];
  int          held_block[$];
  longint      cycle_budget = 400000;
  int          tail_cycles = 2000;
  int          llr_duty = 100;
  int          llr_seed = 1;
  int          figure_from = -1;
  int          block_limit = 0;
  bit          loaded = 1'b0;
  bit          failed = 1'b0;

  // progress counters, each written once per edge by its own thread
  int          smp_accepted = 0;
  int          desc_accepted = 0;
  int          llr_beats = 0;
  int          llr_blocks = 0;
  int          regs_done = 0;
  int          core_asserted = 0;
  int          core_released = 0;
  int          ctrl_asserted = 0;
  int          ctrl_released = 0;
  int          smp_marks = 0;
  int          desc_marks = 0;
  int          reset_marks = 0;
  int          reg_marks = 0;

  longint      cycle = 0;
  bit          running = 1'b0;
  bit          core_booted = 1'b0;
  bit          ctrl_booted = 1'b0;
  int          core_quiet = 0;
  int          ctrl_quiet = 0;
  longint      last_beat_cycle[$];
  longint      beat_cycle[$];
  longint      offer_cycle[$];
  longint      beat_offered = 0;
  longint      smp_cycle[$];
  longint      desc_cycle[$];
  longint      ack_cycle[$];

  // thread state
  int          tail_left = -1;
  bit          all_done = 1'b0;
  int          reset_index = 0;
  int          reset_sleep = 0;
  int          reset_mark_count = 0;
  int          core_asserted_count = 0;
  int          core_released_count = 0;
  int          smp_index = 0;
  int          smp_sleep = 0;
  bit          smp_busy = 1'b0;
  bit          smp_gap_taken = 1'b0;
  bit          smp_reset_offer = 1'b0;
  int          smp_mark_count = 0;
  int          smp_accepted_count = 0;
  int          desc_index = 0;
  int          desc_sleep = 0;
  bit          desc_busy = 1'b0;
  bit          desc_gap_taken = 1'b0;
  bit          desc_reset_offer = 1'b0;
  int          desc_mark_count = 0;
  int          desc_accepted_count = 0;
  int          beat_index = 0;
  int          block_count = 0;
  bit          llr_hold = 1'b0;
  logic [31:0] llr_held_data = 32'd0;
  logic        llr_held_last = 1'b0;
  logic [31:0] ready_lfsr = 32'h1;
  int          ready_index = 0;
  int          ready_sleep = 0;
  int          ready_hold_at = -1;
  int          reg_index = 0;
  int          reg_sleep = 0;
  bit          reg_busy = 1'b0;
  bit          reg_strict = 1'b0;
  int          reg_age = 0;
  bit          reg_write = 1'b0;
  logic [3:0]  reg_address = 4'd0;
  logic [15:0] reg_expect = 16'd0;
  logic [15:0] reg_mask = 16'd0;
  bit          reg_ack_before = 1'b0;
  int          reg_read_count = 0;
  int          reg_read_number = 0;
  int          reg_mark_count = 0;
  int          regs_done_count = 0;
  int          ctrl_asserted_count = 0;
  int          ctrl_released_count = 0;
  longint      ctrl_cycle = 0;

  // values for the next falling edge
  logic        drive_rst_n = 1'b0;
  logic        drive_ctrl_rst_n = 1'b0;
  logic        drive_smp_valid = 1'b0;
  logic        drive_smp_last = 1'b0;
  logic [1:0]  drive_smp_tag = 2'd0;
  logic [63:0] drive_smp_data = 64'd0;
  logic        drive_desc_valid = 1'b0;
  logic        drive_desc_last = 1'b0;
  logic [31:0] drive_desc_data = 32'd0;
  logic        drive_llr_ready = 1'b0;
  logic        drive_reg_req = 1'b0;
  logic        drive_reg_we = 1'b0;
  logic [3:0]  drive_reg_addr = 4'd0;
  logic [15:0] drive_reg_wdata = 16'd0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", message);
      $fatal(1, "testbench check failed");
    end
  endtask

  function automatic int event_code(input string name);
    if (name == "smp") return EVENT_SMP;
    if (name == "desc") return EVENT_DESC;
    if (name == "beats") return EVENT_BEATS;
    if (name == "blocks") return EVENT_BLOCKS;
    if (name == "regs") return EVENT_REGS;
    if (name == "core_asserted") return EVENT_CORE_ASSERTED;
    if (name == "core_released") return EVENT_CORE_RELEASED;
    if (name == "ctrl_asserted") return EVENT_CTRL_ASSERTED;
    if (name == "ctrl_released") return EVENT_CTRL_RELEASED;
    if (name == "smp_marks") return EVENT_SMP_MARKS;
    if (name == "desc_marks") return EVENT_DESC_MARKS;
    if (name == "reset_marks") return EVENT_RESET_MARKS;
    if (name == "reg_marks") return EVENT_REG_MARKS;
    return -1;
  endfunction

  function automatic int event_count(input logic [31:0] code);
    case (code)
      EVENT_SMP: return smp_accepted;
      EVENT_DESC: return desc_accepted;
      EVENT_BEATS: return llr_beats;
      EVENT_BLOCKS: return llr_blocks;
      EVENT_REGS: return regs_done;
      EVENT_CORE_ASSERTED: return core_asserted;
      EVENT_CORE_RELEASED: return core_released;
      EVENT_CTRL_ASSERTED: return ctrl_asserted;
      EVENT_CTRL_RELEASED: return ctrl_released;
      EVENT_SMP_MARKS: return smp_marks;
      EVENT_DESC_MARKS: return desc_marks;
      EVENT_RESET_MARKS: return reset_marks;
      default: return reg_marks;
    endcase
  endfunction

  function automatic command_t make_command(input logic [3:0] op, input longint a, input longint b,
                                            input longint c, input logic [63:0] data);
    command_t command;
    command.op = op;
    command.a = a[31:0];
    command.b = b[31:0];
    command.c = c[31:0];
    command.data = data;
    return command;
  endfunction

  // case file
  task automatic load_case(input string path);
    int          file;
    int          line_number;
    int          fields;
    string       line;
    string       thread;
    string       operation;
    string       name;
    int          a;
    int          b;
    int          c;
    logic [63:0] data;
    command_t    command;
    bit          known;
    int          previous_block;
    int          beat_in_block;
    int          timing_samples_value;
    int          timing_descriptors_value;
    int          timing_follows_value;
    int          timing_cycles_value;
    int          timing_latency_value;
    int          timing_head_value;
    int          timing_head_cycles_value;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the case file %s", path));
      return;
    end
    line_number = 0;
    previous_block = -1;
    beat_in_block = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      line_number++;
      thread = "";
      if ($sscanf(line, "%s", thread) != 1) continue;
      if (thread.len() == 0 || thread.getc(0) == "#") continue;
      operation = "";
      fields = $sscanf(line, "%s %s", thread, operation);
      known = 1'b1;
      a = 0;
      b = 0;
      c = 0;
      data = 64'd0;
      command = make_command(4'd0, 0, 0, 0, 64'd0);

      if (thread == "config") begin
        fields = $sscanf(line, "%s %s %d", thread, name, a);
        if (fields != 3) known = 1'b0;
        else if (name == "cycles") cycle_budget = a;
        else if (name == "tail") tail_cycles = a;
        else if (name == "llr_duty") llr_duty = a;
        else if (name == "llr_seed") llr_seed = a;
        else if (name == "figure_from") figure_from = a;
        else if (name == "block_limit") block_limit = a;
        else known = 1'b0;
      end else if (thread == "llr") begin
        fields = $sscanf(line, "%s %d %d %h", thread, a, b, data);
        if (fields != 4) known = 1'b0;
        else begin
          if (a != previous_block) beat_in_block = 0;
          previous_block = a;
          expect_block.push_back(a);
          expect_beat.push_back(beat_in_block);
          expect_last.push_back(b != 0);
          expect_data.push_back(data[31:0]);
          beat_in_block++;
        end
      end else if (thread == "interval") begin
        fields = $sscanf(line, "%s %d %d %d", thread, a, b, c);
        if (fields != 4 || a < 1 || b < 1) known = 1'b0;
        else begin
          check_index.push_back(a);
          check_reference.push_back(b);
          check_tolerance.push_back(c);
        end
      end else if (thread == "timing") begin
        fields = $sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", thread, a, b, c, timing_samples_value,
                         timing_descriptors_value, timing_follows_value, timing_cycles_value, timing_latency_value,
                         timing_head_value, timing_head_cycles_value);
        if (fields != 11 || b < 0 || c < 0 || timing_samples_value < 1 || timing_descriptors_value < 1
            || timing_head_value < 0 || timing_head_cycles_value < 1) known = 1'b0;
        else begin
          timing_block.push_back(a);
          timing_first.push_back(b);
          timing_beats.push_back(c);
          timing_samples.push_back(timing_samples_value);
          timing_descriptors.push_back(timing_descriptors_value);
          timing_follows.push_back(timing_follows_value != 0);
          timing_cycles.push_back(timing_cycles_value);
          timing_latency.push_back(timing_latency_value);
          timing_head.push_back(timing_head_value);
          timing_head_cycles.push_back(timing_head_cycles_value);
        end
      end else if (thread == "drop") begin
        fields = $sscanf(line, "%s %d %d %d", thread, a, b, c);
        if (fields != 4 || b < 1 || c < 1) known = 1'b0;
        else begin
          drop_block.push_back(a);
          drop_samples.push_back(b);
          drop_descriptors.push_back(c);
        end
      end else if (thread == "align") begin
        fields = $sscanf(line, "%s %d %d %d", thread, a, b, c);
        if (fields != 4 || a < 1 || b < 1) known = 1'b0;
        else begin
          align_words.push_back(a);
          align_accesses.push_back(b);
          align_cycles.push_back(c);
        end
      end else if (thread == "held") begin
        fields = $sscanf(line, "%s %d", thread, a);
        if (fields != 2 || a < 0) known = 1'b0;
        else held_block.push_back(a);
      end else if (operation == "wait") begin
        fields = $sscanf(line, "%s %s %s %d", thread, operation, name, b);
        a = event_code(name);
        if (fields != 4 || a < 0) known = 1'b0;
        command = make_command(OP_WAIT, a, b, 0, 64'd0);
      end else if (operation == "sleep") begin
        fields = $sscanf(line, "%s %s %d", thread, operation, a);
        if (fields != 3) known = 1'b0;
        command = make_command(OP_SLEEP, a, 0, 0, 64'd0);
      end else if (operation == "mark" && thread != "ready") begin
        command = make_command(OP_MARK, 0, 0, 0, 64'd0);
      end else if (operation == "assert" && (thread == "reset" || thread == "reg")) begin
        command = make_command(OP_ASSERT, 0, 0, 0, 64'd0);
      end else if (operation == "release" && (thread == "reset" || thread == "reg" || thread == "ready")) begin
        command = make_command(OP_RELEASE, 0, 0, 0, 64'd0);
      end else if (thread == "ready" && operation == "hold") begin
        fields = $sscanf(line, "%s %s %d", thread, operation, a);
        if (fields != 3) known = 1'b0;
        command = make_command(OP_HOLD, a, 0, 0, 64'd0);
      end else if (thread == "smp" && operation == "word") begin
        fields = $sscanf(line, "%s %s %d %d %d %h", thread, operation, a, b, c, data);
        if (fields != 6) known = 1'b0;
        command = make_command(OP_WORD, a, b, c, data);
      end else if (thread == "desc" && operation == "word") begin
        fields = $sscanf(line, "%s %s %d %d %h", thread, operation, a, b, data);
        if (fields != 5) known = 1'b0;
        command = make_command(OP_WORD, a, b, 0, data);
      end else if (thread == "reg" && operation == "write") begin
        fields = $sscanf(line, "%s %s %h %h", thread, operation, a, data);
        if (fields != 4) known = 1'b0;
        command = make_command(OP_WRITE, a, 0, 0, data);
      end else if (thread == "reg" && operation == "read") begin
        fields = $sscanf(line, "%s %s %h %h %h", thread, operation, a, b, c);
        if (fields != 5) known = 1'b0;
        command = make_command(OP_READ, a, b, c, 64'd0);
      end else begin
        known = 1'b0;
      end

      if (!known) begin
        fail($sformatf("%s line %0d is not understood: %s", path, line_number, line));
        return;
      end
      if (command.op != 4'd0) begin
        if (thread == "smp") smp_commands.push_back(command);
        else if (thread == "desc") desc_commands.push_back(command);
        else if (thread == "reset") reset_commands.push_back(command);
        else if (thread == "reg") reg_commands.push_back(command);
        else if (thread == "ready") ready_commands.push_back(command);
        else begin
          fail($sformatf("%s line %0d names no thread: %s", path, line_number, line));
          return;
        end
      end
    end
    $fclose(file);
    loaded = 1'b1;
    $display("case %s: %0d sample, %0d descriptor, %0d reset, %0d register and %0d ready commands, %0d LLR beats expected",
             path, smp_commands.size(), desc_commands.size(), reset_commands.size(), reg_commands.size(),
             ready_commands.size(), expect_data.size());
  endtask

  // clocks
  initial begin
    real period_ns;
    period_ns = 7.142;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    $display("clk period %0.3f ns, ctrl_clk period 20.000 ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // both resets fall before the first clock edge, so that every flop and assertion sees them
  initial begin
    #1.0;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
  end

  // the control clock starts off phase to keep its edges away from the core clock's
  initial begin
    #3.3;
    forever begin
      #10.0;
      ctrl_clk = ~ctrl_clk;
    end
  end

  // the cases lie in tests/cases beside the folder of this file, so a patched copy of the sources
  // runs its own cases from the project's root
  function automatic string source_root();
    string source;
    int    slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source.getc(i) == "/") begin
        slashes++;
        if (slashes == 2) return source.substr(0, i);
      end
    end
    return slashes == 1 ? "" : "../";
  endfunction

  initial begin
    string test;
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      if ($value$plusargs("test=%s", test)) path = {source_root(), "tests/cases/", test, ".txt"};
      else fail("no +test=NAME or +case=FILE given");
    end
    if (!failed) load_case(path);
  end

  // input changes on the falling edges, clear of every rising edge inside the design
  always @(negedge clk) begin
    rst_n <= drive_rst_n;
    smp_valid <= drive_smp_valid;
    smp_last <= drive_smp_last;
    smp_tag <= drive_smp_tag;
    smp_data <= drive_smp_data;
    desc_valid <= drive_desc_valid;
    desc_last <= drive_desc_last;
    desc_data <= drive_desc_data;
    llr_ready <= drive_llr_ready;
  end

  always @(negedge ctrl_clk) begin
    ctrl_rst_n <= drive_ctrl_rst_n;
    reg_req <= drive_reg_req;
    reg_we <= drive_reg_we;
    reg_addr <= drive_reg_addr;
    reg_wdata <= drive_reg_wdata;
  end

  // supervisor
  task automatic report_progress(output string text);
    text = {$sformatf("sample command %0d of %0d, descriptor command %0d of %0d, reset command %0d of %0d, ",
                      smp_index, smp_commands.size(), desc_index, desc_commands.size(), reset_index,
                      reset_commands.size()),
            $sformatf("register command %0d of %0d, ready command %0d of %0d, %0d of %0d LLR beats, %0d blocks",
                      reg_index, reg_commands.size(), ready_index, ready_commands.size(), llr_beats,
                      expect_data.size(), llr_blocks)};
  endtask

  // every block start and first beat from the accepted words and the block before
  task automatic check_timing();
    longint start;
    longint previous_start;
    longint previous_cycles;
    longint previous_release;
    longint pass2;
    longint hold;
    longint delay;
    longint late;
    longint expected;
    longint decision;
    longint chain;
    bit     have_previous;
    int     drop_index;
    drop_index = 0;
    have_previous = 1'b0;
    previous_start = 0;
    previous_cycles = 0;
    previous_release = -1;
    for (int i = 0; i < timing_block.size(); i++) begin
      if (timing_samples[i] > smp_cycle.size() || timing_descriptors[i] > desc_cycle.size()) begin
        fail($sformatf("timing of block %0d: only %0d sample and %0d descriptor words accepted", timing_block[i],
                       smp_cycle.size(), desc_cycle.size()));
        return;
      end
      if (timing_head[i] > smp_cycle.size()) begin
        fail($sformatf("timing of block %0d: its head needs %0d accepted sample words, only %0d came", timing_block[i],
                       timing_head[i], smp_cycle.size()));
        return;
      end
      if (timing_first[i] + timing_beats[i] > beat_cycle.size()) begin
        fail($sformatf("timing of block %0d: only %0d beats received", timing_block[i], beat_cycle.size()));
        return;
      end
      if (timing_follows[i] && !have_previous) begin
        fail($sformatf("timing of block %0d follows a block whose start is not known", timing_block[i]));
        return;
      end
      chain = timing_follows[i] ? previous_start + previous_cycles : 0;

      // drops before this block, each decided like a start
      while (drop_index < drop_block.size() && drop_block[drop_index] == timing_block[i]) begin
        if (drop_samples[drop_index] > smp_cycle.size() || drop_descriptors[drop_index] > desc_cycle.size()) begin
          fail($sformatf("drop before block %0d: only %0d sample and %0d descriptor words accepted", timing_block[i],
                         smp_cycle.size(), desc_cycle.size()));
          return;
        end
        decision = smp_cycle[drop_samples[drop_index] - 1] + SAMPLE_TO_START;
        if (desc_cycle[drop_descriptors[drop_index] - 1] + DESCRIPTOR_TO_START > decision) begin
          decision = desc_cycle[drop_descriptors[drop_index] - 1] + DESCRIPTOR_TO_START;
        end
        if (chain > decision) decision = chain;
        chain = decision + DROP_CYCLES;
        drop_index++;
      end

      start = smp_cycle[timing_samples[i] - 1] + SAMPLE_TO_START;
      if (desc_cycle[timing_descriptors[i] - 1] + DESCRIPTOR_TO_START > start) begin
        start = desc_cycle[timing_descriptors[i] - 1] + DESCRIPTOR_TO_START;
      end
      if (chain > start) start = chain;

      // pass 1 holds for the head
      hold = 0;
      if (timing_head[i] > 0 && smp_cycle[timing_head[i] - 1] + HEAD_TO_ISSUE > start + timing_head_cycles[i]) begin
        hold = smp_cycle[timing_head[i] - 1] + HEAD_TO_ISSUE - start - timing_head_cycles[i];
      end

      for (int h = 0; h < held_block.size(); h++) begin
        if (held_block[h] == timing_block[i] && hold == 0) begin
          fail($sformatf("block %0d was not held for its head: its head was settled by sample word %0d at cycle %0d, %s",
                         timing_block[i], timing_head[i], timing_head[i] > 0 ? smp_cycle[timing_head[i] - 1] : -1,
                         $sformatf("and chip 512 was due at cycle %0d", start + timing_head_cycles[i])));
          return;
        end
      end

      // pass 2 waits for u_ss1 while the block before still formats its beats
      pass2 = start + hold + timing_cycles[i] - PASS2_TO_NEXT_START;
      delay = 0;
      if (timing_follows[i] && previous_release >= 0 && previous_release + RELEASE_TO_PASS2 > pass2) begin
        delay = previous_release + RELEASE_TO_PASS2 - pass2;
      end

      expected = start + hold + timing_latency[i] + delay;
      late = 0;
      if (timing_beats[i] > 0) begin
        if (timing_first[i] > 0 && beat_cycle[timing_first[i] - 1] + LAST_TO_FIRST > expected) begin
          late = beat_cycle[timing_first[i] - 1] + LAST_TO_FIRST - expected;
          expected = beat_cycle[timing_first[i] - 1] + LAST_TO_FIRST;
        end
        if (offer_cycle[timing_first[i]] != expected) begin
          fail($sformatf("block %0d offered its first beat at cycle %0d, expected %0d (start at %0d, %0d %s)",
                         timing_block[i], offer_cycle[timing_first[i]], expected, start, timing_latency[i],
                         $sformatf("cycles, %0d held for the head, %0d waiting for u_ss1", hold, delay)));
          return;
        end
        if (llr_duty == 100) begin
          expected = expected + BEAT_SPACING * (timing_beats[i] - 1);
          if (beat_cycle[timing_first[i] + timing_beats[i] - 1] != expected) begin
            fail($sformatf("block %0d sent its last beat at cycle %0d, expected %0d", timing_block[i],
                           beat_cycle[timing_first[i] + timing_beats[i] - 1], expected));
            return;
          end
        end
      end
      $display("block timing: block %0d started at cycle %0d, %s %0d cycles, %0d beats from cycle %0d exact%s",
               timing_block[i], start, $sformatf("pass 1 held %0d cycles for the head, pass 2 waited", hold), delay,
               timing_beats[i], start + hold + timing_latency[i] + delay + late,
               late > 0 ? $sformatf(", %0d cycles behind the last beat before", late) : "");
      have_previous = 1'b1;
      previous_start = start;
      previous_cycles = timing_cycles[i] + hold + delay;
      previous_release = timing_beats[i] > 0 ? offer_cycle[timing_first[i] + timing_beats[i] - 1] : -1;
    end
    if (drop_index != drop_block.size()) fail($sformatf("drop %0d names no block with timing", drop_index));
    for (int h = 0; h < held_block.size(); h++) begin
      bit timed;
      timed = 1'b0;
      for (int i = 0; i < timing_block.size(); i++) if (timing_block[i] == held_block[h]) timed = 1'b1;
      if (!timed) fail($sformatf("held block %0d has no timing", held_block[h]));
    end
  endtask

  // sample words placed against the control edge that saw a register access acknowledged
  task automatic check_alignment();
    longint distance;
    for (int i = 0; i < align_words.size(); i++) begin
      if (align_words[i] > smp_cycle.size() || align_accesses[i] > ack_cycle.size()) begin
        fail($sformatf("alignment %0d: only %0d sample words and %0d register accesses", i, smp_cycle.size(),
                       ack_cycle.size()));
        return;
      end
      distance = smp_cycle[align_words[i] - 1] - ack_cycle[align_accesses[i] - 1];
      if (distance != align_cycles[i]) begin
        fail($sformatf("sample word %0d was accepted %0d core cycles after register access %0d was acknowledged, %s %0d",
                       align_words[i], distance, align_accesses[i], "expected", align_cycles[i]));
        return;
      end
      $display("alignment: sample word %0d accepted %0d core cycles after register access %0d", align_words[i],
               distance, align_accesses[i]);
    end
  endtask

  task automatic finish_run();
    longint interval;
    longint reference;
    longint worst;
    longint difference;
    for (int i = 1; i < last_beat_cycle.size(); i++) begin
      $display("block time: received block %0d ended %0d cycles after block %0d", i,
               last_beat_cycle[i] - last_beat_cycle[i - 1], i - 1);
    end
    check_timing();
    if (failed) return;
    check_alignment();
    if (failed) return;
    for (int i = 0; i < check_index.size(); i++) begin
      if (check_index[i] >= last_beat_cycle.size() || check_reference[i] >= last_beat_cycle.size()) begin
        fail($sformatf("block time check %0d against %0d: only %0d blocks received", check_index[i],
                       check_reference[i], last_beat_cycle.size()));
        return;
      end
      interval = last_beat_cycle[check_index[i]] - last_beat_cycle[check_index[i] - 1];
      reference = last_beat_cycle[check_reference[i]] - last_beat_cycle[check_reference[i] - 1];
      difference = interval - reference;
      if (difference < 0) difference = -difference;
      if (difference > check_tolerance[i]) begin
        fail($sformatf("block time of received block %0d is %0d cycles, block %0d took %0d (tolerance %0d)",
                       check_index[i], interval, check_reference[i], reference, check_tolerance[i]));
        return;
      end
    end
    if (block_limit > 0 && figure_from < 1) begin
      fail("a block time limit needs figure_from");
      return;
    end
    if (figure_from >= 1) begin
      if (last_beat_cycle.size() <= figure_from) begin
        fail($sformatf("block time needs more than %0d blocks, %0d received", figure_from, last_beat_cycle.size()));
        return;
      end
      worst = 0;
      for (int i = figure_from; i < last_beat_cycle.size(); i++) begin
        interval = last_beat_cycle[i] - last_beat_cycle[i - 1];
        if (interval > worst) worst = interval;
      end
      $display("FIGURE block_cycles %0d", worst);
      if (block_limit > 0 && worst >= block_limit) begin
        fail($sformatf("block time of %0d cycles is not under %0d", worst, block_limit));
        return;
      end
    end
    $display("%0d LLR beats in %0d blocks checked, %0d register accesses, %0d cycles", llr_beats, llr_blocks,
             regs_done, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge clk) begin : supervisor
    string text;
    cycle <= cycle + 1;
    if (!failed && cycle > cycle_budget) begin
      report_progress(text);
      fail($sformatf("watchdog: %0d cycles used, %s", cycle_budget, text));
    end
    if (running && !failed) begin
      all_done = smp_index >= smp_commands.size() && !smp_busy && smp_sleep == 0
              && desc_index >= desc_commands.size() && !desc_busy && desc_sleep == 0
              && reset_index >= reset_commands.size() && reset_sleep == 0
              && reg_index >= reg_commands.size() && !reg_busy && reg_sleep == 0
              && ready_index >= ready_commands.size() && ready_sleep == 0
              && llr_beats >= expect_data.size();
      if (!all_done) tail_left = -1;
      else if (tail_left < 0) tail_left = tail_cycles;
      else if (tail_left > 0) tail_left = tail_left - 1;
      else finish_run();
    end
  end

  // core reset thread, with the reset at start-up
  always @(posedge clk) begin : reset_thread
    command_t command;
    bit       stop;
    if (!rst_n) core_quiet <= 0;
    else if (core_quiet < 1000000) core_quiet <= core_quiet + 1;
    if (!core_booted) begin
      // the start-up reset is applied twice: the first release lets the synchronized reset inside
      // the design rise, so the second gives every register a falling reset edge whatever its
      // initial value, also behind a clock gate that is closed during reset
      if (cycle == BOOT_CYCLES || cycle == 2 * BOOT_CYCLES + BOOT_GAP) drive_rst_n <= 1'b1;
      if (cycle == BOOT_CYCLES + BOOT_GAP) drive_rst_n <= 1'b0;
      if (cycle == 2 * BOOT_CYCLES + BOOT_GAP + 1) core_booted <= 1'b1;
    end else if (!running) begin
      if (ctrl_booted && loaded && !failed) running <= 1'b1;
    end else begin
      if (reset_sleep > 0) reset_sleep = reset_sleep - 1;
      stop = 1'b0;
      for (int step = 0; step < 16; step++) begin
        if (!stop && reset_sleep == 0 && reset_index < reset_commands.size()) begin
          command = reset_commands[reset_index];
          case (command.op)
            OP_WAIT: begin
              if (event_count(command.a) >= command.b) reset_index++;
              else stop = 1'b1;
            end
            OP_SLEEP: begin
              reset_sleep = command.a;
              reset_index++;
              stop = command.a != 0;
            end
            OP_MARK: begin
              reset_mark_count++;
              reset_marks <= reset_mark_count;
              reset_index++;
            end
            OP_ASSERT: begin
              drive_rst_n <= 1'b0;
              core_asserted_count++;
              core_asserted <= core_asserted_count;
              $display("core reset asserted at cycle %0d", cycle);
              reset_index++;
              stop = 1'b1;
            end
            OP_RELEASE: begin
              drive_rst_n <= 1'b1;
              core_released_count++;
              core_released <= core_released_count;
              $display("core reset released at cycle %0d", cycle);
              reset_index++;
              stop = 1'b1;
            end
            default: begin
              fail($sformatf("core reset command %0d has operation %0d", reset_index, command.op));
              reset_index++;
            end
          endcase
        end
      end
    end
  end

  // sample stream
  always @(posedge clk) begin : sample_thread
    command_t command;
    bit       stop;
    if (running && $isunknown(smp_ready)) fail($sformatf("smp_ready is unknown at cycle %0d", cycle));
    if (!rst_n && smp_valid) smp_reset_offer = 1'b1;
    if (smp_reset_offer && rst_n && core_quiet == RELEASE_TO_ACCEPT - 1) begin
      if (!(smp_valid && smp_ready)) begin
        fail($sformatf("sample word offered during the core reset not accepted at cycle %0d, edge %0d after the release",
                       cycle, RELEASE_TO_ACCEPT));
      end
      smp_reset_offer = 1'b0;
    end
    if (smp_valid && smp_ready) begin
      if (!rst_n || core_quiet < 2) fail($sformatf("sample word accepted during core reset at cycle %0d", cycle));
      smp_accepted_count++;
      smp_accepted <= smp_accepted_count;
      smp_cycle.push_back(cycle);
      smp_busy = 1'b0;
      drive_smp_valid <= 1'b0;
    end
    if (running && !smp_busy) begin
      if (smp_sleep > 0) smp_sleep = smp_sleep - 1;
      stop = 1'b0;
      for (int step = 0; step < 16; step++) begin
        if (!stop && smp_sleep == 0 && smp_index < smp_commands.size()) begin
          command = smp_commands[smp_index];
          case (command.op)
            OP_WORD: begin
              if (command.a != 0 && !smp_gap_taken) begin
                smp_sleep = command.a;
                smp_gap_taken = 1'b1;
              end else begin
                drive_smp_valid <= 1'b1;
                drive_smp_last <= command.b[0];
                drive_smp_tag <= command.c[1:0];
                drive_smp_data <= command.data;
                smp_gap_taken = 1'b0;
                smp_busy = 1'b1;
                smp_index++;
              end
              stop = 1'b1;
            end
            OP_WAIT: begin
              if (event_count(command.a) >= command.b) smp_index++;
              else stop = 1'b1;
            end
            OP_SLEEP: begin
              smp_sleep = command.a;
              smp_index++;
              stop = command.a != 0;
            end
            OP_MARK: begin
              smp_mark_count++;
              smp_marks <= smp_mark_count;
              smp_index++;
            end
            default: begin
              fail($sformatf("sample command %0d has operation %0d", smp_index, command.op));
              smp_index++;
            end
          endcase
        end
      end
    end
  end

  // descriptor link
  always @(posedge clk) begin : descriptor_thread
    command_t command;
    bit       stop;
    if (running && $isunknown(desc_ready)) fail($sformatf("desc_ready is unknown at cycle %0d", cycle));
    if (!rst_n && desc_valid) desc_reset_offer = 1'b1;
    if (desc_reset_offer && rst_n && core_quiet == RELEASE_TO_ACCEPT - 1) begin
      if (!(desc_valid && desc_ready)) begin
        fail($sformatf("descriptor word offered during the core reset not accepted at cycle %0d, edge %0d after the %s",
                       cycle, RELEASE_TO_ACCEPT, "release"));
      end
      desc_reset_offer = 1'b0;
    end
    if (desc_valid && desc_ready) begin
      if (!rst_n || core_quiet < 2) fail($sformatf("descriptor word accepted during core reset at cycle %0d", cycle));
      desc_accepted_count++;
      desc_accepted <= desc_accepted_count;
      desc_cycle.push_back(cycle);
      desc_busy = 1'b0;
      drive_desc_valid <= 1'b0;
    end
    if (running && !desc_busy) begin
      if (desc_sleep > 0) desc_sleep = desc_sleep - 1;
      stop = 1'b0;
      for (int step = 0; step < 16; step++) begin
        if (!stop && desc_sleep == 0 && desc_index < desc_commands.size()) begin
          command = desc_commands[desc_index];
          case (command.op)
            OP_WORD: begin
              if (command.a != 0 && !desc_gap_taken) begin
                desc_sleep = command.a;
                desc_gap_taken = 1'b1;
              end else begin
                drive_desc_valid <= 1'b1;
                drive_desc_last <= command.b[0];
                drive_desc_data <= command.data[31:0];
                desc_gap_taken = 1'b0;
                desc_busy = 1'b1;
                desc_index++;
              end
              stop = 1'b1;
            end
            OP_WAIT: begin
              if (event_count(command.a) >= command.b) desc_index++;
              else stop = 1'b1;
            end
            OP_SLEEP: begin
              desc_sleep = command.a;
              desc_index++;
              stop = command.a != 0;
            end
            OP_MARK: begin
              desc_mark_count++;
              desc_marks <= desc_mark_count;
              desc_index++;
            end
            default: begin
              fail($sformatf("descriptor command %0d has operation %0d", desc_index, command.op));
              desc_index++;
            end
          endcase
        end
      end
    end
  end

  // LLR stream
  always @(posedge clk) begin : llr_monitor
    command_t command;
    bit       stop;
    if (core_booted) begin
      if (running && $isunknown(llr_valid)) fail($sformatf("llr_valid is unknown at cycle %0d", cycle));
      if (llr_valid === 1'b1 && (!rst_n || core_quiet < 2)) begin
        fail($sformatf("llr_valid high during core reset at cycle %0d", cycle));
      end

      if (llr_valid === 1'b1 && rst_n && !llr_hold) beat_offered = cycle;

      // a beat must stay offered and unchanged until it is taken
      if (llr_hold && rst_n) begin
        if (llr_valid !== 1'b1) begin
          fail($sformatf("llr_valid fell at cycle %0d before beat %0h was taken", cycle, llr_held_data));
        end else if (llr_data !== llr_held_data || llr_last !== llr_held_last) begin
          fail($sformatf("LLR beat changed at cycle %0d while llr_ready was low: %0h last %0b became %0h last %0b",
                         cycle, llr_held_data, llr_held_last, llr_data, llr_last));
        end
      end
      llr_hold = llr_valid === 1'b1 && llr_ready === 1'b0 && rst_n;
      llr_held_data = llr_data;
      llr_held_last = llr_last;

      if (llr_valid === 1'b1 && llr_ready === 1'b1 && rst_n) begin
        if ($isunknown({llr_data, llr_last})) begin
          fail($sformatf("LLR beat %0d has unknown bits at cycle %0d: %h last %b", beat_index, cycle, llr_data, llr_last));
        end else if (beat_index >= expect_data.size()) begin
          fail($sformatf("unexpected LLR beat %h last %0b at cycle %0d after all %0d expected beats", llr_data,
                         llr_last, cycle, expect_data.size()));
        end else if (llr_data !== expect_data[beat_index] || llr_last !== expect_last[beat_index]) begin
          fail($sformatf("LLR mismatch in block %0d beat %0d at cycle %0d: expected %h last %0b, got %h last %0b",
                         expect_block[beat_index], expect_beat[beat_index], cycle, expect_data[beat_index],
                         expect_last[beat_index], llr_data, llr_last));
        end else if (expect_beat[beat_index] > 0 && beat_offered != beat_cycle[beat_index - 1] + BEAT_SPACING) begin
          fail($sformatf("block %0d beat %0d was offered at cycle %0d, %0d cycles after beat %0d was taken, %s %0d",
                         expect_block[beat_index], expect_beat[beat_index], beat_offered,
                         beat_offered - beat_cycle[beat_index - 1], expect_beat[beat_index] - 1, "expected",
                         BEAT_SPACING));
        end else begin
          beat_cycle.push_back(cycle);
          offer_cycle.push_back(beat_offered);
          if (llr_last) begin
            block_count++;
            llr_blocks <= block_count;
            last_beat_cycle.push_back(cycle);
            $display("block %0d: %0d beats exact, last at cycle %0d", expect_block[beat_index],
                     expect_beat[beat_index] + 1, cycle);
          end
          beat_index++;
          llr_beats <= beat_index;
        end
      end
    end

    // ready commands run in this process, so a hold takes effect on the beat that reaches its count
    if (running) begin
      if (ready_sleep > 0) ready_sleep = ready_sleep - 1;
      stop = 1'b0;
      for (int step = 0; step < 16; step++) begin
        if (!stop && ready_sleep == 0 && ready_index < ready_commands.size()) begin
          command = ready_commands[ready_index];
          case (command.op)
            OP_WAIT: begin
              if (event_count(command.a) >= command.b) ready_index++;
              else stop = 1'b1;
            end
            OP_SLEEP: begin
              ready_sleep = command.a;
              ready_index++;
              stop = command.a != 0;
            end
            OP_HOLD: begin
              ready_hold_at = command.a;
              ready_index++;
            end
            OP_RELEASE: begin
              ready_hold_at = -1;
              ready_index++;
            end
            default: begin
              fail($sformatf("ready command %0d has operation %0d", ready_index, command.op));
              ready_index++;
            end
          endcase
        end
      end
    end

    // ready pattern from its own generator, so a reseeded $urandom leaves it alone
    if (cycle == 0) ready_lfsr = llr_seed == 0 ? 32'h1 : llr_seed;
    ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
    if (ready_hold_at >= 0 && beat_index >= ready_hold_at) drive_llr_ready <= 1'b0;
    else drive_llr_ready <= (ready_lfsr[15:0] % 100) < llr_duty;
  end

  // register port and control reset
  always @(posedge ctrl_clk) begin : register_thread
    command_t command;
    bit       stop;
    int       quiet;
    ctrl_cycle++;
    quiet = !ctrl_rst_n ? 0 : ctrl_quiet + 1;
    ctrl_quiet <= quiet;

    if (!ctrl_booted) begin
      if (ctrl_cycle == CTRL_BOOT_CYCLES || ctrl_cycle == 2 * CTRL_BOOT_CYCLES + CTRL_BOOT_GAP) begin
        drive_ctrl_rst_n <= 1'b1;
      end
      if (ctrl_cycle == CTRL_BOOT_CYCLES + CTRL_BOOT_GAP) drive_ctrl_rst_n <= 1'b0;
      if (ctrl_cycle == 2 * CTRL_BOOT_CYCLES + CTRL_BOOT_GAP + 2) ctrl_booted <= 1'b1;
    end

    // acknowledge rules
    if (ctrl_booted && $isunknown(reg_ack)) fail($sformatf("reg_ack is unknown at control cycle %0d", ctrl_cycle));
    if (ctrl_booted && reg_ack === 1'b1) begin
      if (quiet <= 2) fail($sformatf("reg_ack during control reset at control cycle %0d", ctrl_cycle));
      if (reg_ack_before) fail($sformatf("reg_ack high for two cycles at control cycle %0d", ctrl_cycle));
    end
    if (ctrl_booted && reg_ack !== 1'b1 && reg_rdata !== 16'd0) begin
      fail($sformatf("reg_rdata is %h without reg_ack at control cycle %0d", reg_rdata, ctrl_cycle));
    end
    reg_ack_before = reg_ack === 1'b1;
    if (!ctrl_booted) begin
      reg_ack_before = 1'b0;
    end else if (reg_req) begin
      reg_age++;
      if (reg_ack === 1'b1) begin
        if (reg_age < 2) begin
          fail($sformatf("reg_ack in the cycle the request was raised, control cycle %0d", ctrl_cycle));
        end else if ($isunknown(reg_rdata)) begin
          fail($sformatf("reg_rdata unknown with reg_ack at control cycle %0d", ctrl_cycle));
        end else if (reg_write && reg_rdata !== 16'd0) begin
          fail($sformatf("write to register %0h acknowledged with reg_rdata %h, expected 0", reg_address, reg_rdata));
        end else if (!reg_write && (reg_rdata & reg_mask) !== (reg_expect & reg_mask)) begin
          fail($sformatf("read %0d: register %0h read %h, expected %h (mask %h) at control cycle %0d", reg_read_number,
                         reg_address, reg_rdata, reg_expect, reg_mask, ctrl_cycle));
        end
        if (!reg_write) $display("register %0h read %h at control cycle %0d", reg_address, reg_rdata, ctrl_cycle);
        regs_done_count++;
        regs_done <= regs_done_count;
        ack_cycle.push_back(cycle);
        reg_busy = 1'b0;
        drive_reg_req <= 1'b0;
      end else if (reg_strict && reg_age >= 2) begin
        fail($sformatf("no reg_ack in the cycle after the request to register %0h, control cycle %0d", reg_address,
                       ctrl_cycle));
      end else if (reg_age >= 7) begin
        fail($sformatf("no reg_ack %0d cycles after the request to register %0h, control cycle %0d", reg_age,
                       reg_address, ctrl_cycle));
      end
    end else if (reg_ack === 1'b1) begin
      fail($sformatf("reg_ack without a request at control cycle %0d", ctrl_cycle));
    end

    if (running && !reg_busy) begin
      if (reg_sleep > 0) reg_sleep = reg_sleep - 1;
      stop = 1'b0;
      for (int step = 0; step < 16; step++) begin
        if (!stop && reg_sleep == 0 && reg_index < reg_commands.size()) begin
          command = reg_commands[reg_index];
          case (command.op)
            OP_WRITE, OP_READ: begin
              reg_write = command.op == OP_WRITE;
              if (!reg_write) begin
                reg_read_count++;
                reg_read_number = reg_read_count;
              end
              reg_address = command.a[3:0];
              reg_expect = command.b[15:0];
              reg_mask = command.c[15:0];
              drive_reg_req <= 1'b1;
              drive_reg_we <= reg_write;
              drive_reg_addr <= command.a[3:0];
              drive_reg_wdata <= reg_write ? command.data[15:0] : 16'd0;
              // right after a control reset the port may still be held by its synchronizer
              reg_strict = quiet >= 3;
              reg_age = 0;
              reg_busy = 1'b1;
              reg_index++;
              stop = 1'b1;
            end
            OP_WAIT: begin
              if (event_count(command.a) >= command.b) reg_index++;
              else stop = 1'b1;
            end
            OP_SLEEP: begin
              reg_sleep = command.a;
              reg_index++;
              stop = command.a != 0;
            end
            OP_MARK: begin
              reg_mark_count++;
              reg_marks <= reg_mark_count;
              reg_index++;
            end
            OP_ASSERT: begin
              drive_ctrl_rst_n <= 1'b0;
              ctrl_asserted_count++;
              ctrl_asserted <= ctrl_asserted_count;
              $display("control reset asserted at control cycle %0d", ctrl_cycle);
              reg_index++;
            end
            OP_RELEASE: begin
              drive_ctrl_rst_n <= 1'b1;
              ctrl_released_count++;
              ctrl_released <= ctrl_released_count;
              $display("control reset released at control cycle %0d", ctrl_cycle);
              reg_index++;
            end
            default: begin
              fail($sformatf("register command %0d has operation %0d", reg_index, command.op));
              reg_index++;
            end
          endcase
        end
      end
    end
  end

endmodule
