module window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_buffer,
  input  logic [63:0]  cb0_read_data,
  input  logic [63:0]  cb1_read_data,
  input  logic [63:0]  cb2_read_data,
  input  logic [63:0]  cb3_read_data,
  input  logic         chip_push,
  input  logic         shift_enable,
  input  logic [2:0]   shift_source,
  input  logic [1:0]   shift_index,
  input  logic         tail_write,
  input  logic [63:0]  head_chip,
  input  logic         row_stage,
  input  logic [47:0]  ts_read_data,
  output logic [2:0]   fifo_count,
  output logic [639:0] window_samples
);

  // shift sources
  localparam logic [2:0] FROM_FIFO = 3'd1;
  localparam logic [2:0] FROM_ROW = 3'd2;
  localparam logic [2:0] FROM_TAIL = 3'd3;
  localparam logic [2:0] FROM_HEAD = 3'd4;
  localparam logic [2:0] FROM_DISCARD = 3'd5;

  localparam int DEPTH = 6;

  // chip fifo, written a pair at a time
  logic [63:0] fifo_chip [DEPTH];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        pop;
  logic [63:0] even_chip;
  logic [63:0] odd_chip;

  assign pop = shift_enable && (shift_source == FROM_FIFO || shift_source == FROM_DISCARD);
  assign even_chip = block_buffer ? cb2_read_data : cb0_read_data;
  assign odd_chip = block_buffer ? cb3_read_data : cb1_read_data;

  // a pair of slots shares a clock gate; even chips always land in even slots
  for (genvar i = 0; i < DEPTH; i += 2) begin : g_fifo
    logic        pair_clk;
    logic [63:0] even_slot;
    logic [63:0] odd_slot;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (chip_push && write_slot == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_slot <= 64'd0;
        odd_slot <= 64'd0;
      end else begin
        even_slot <= even_chip;
        odd_slot <= odd_chip;
      end
    end

    assign fifo_chip[i] = even_slot;
    assign fifo_chip[i+1] = odd_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (chip_push) begin
        write_slot <= (write_slot == 3'(DEPTH - 2)) ? 3'd0 : write_slot + 3'd2;
      end
      if (pop) begin
        read_slot <= (read_slot == 3'(DEPTH - 1)) ? 3'd0 : read_slot + 3'd1;
      end
      fifo_count <= fifo_count + (chip_push ? 3'd2 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  // first word of a covariance chip
  logic [39:0] staged_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_word <= 40'd0;
    end else if (row_stage) begin
      staged_word <= ts_read_data[39:0];
    end
  end

  // new chip for column 0
  logic [63:0] sample_chip;
  logic [63:0] tail_chip;
  logic [63:0] edge_chip;
  logic [79:0] incoming;

  always_comb begin
    sample_chip = 64'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot == 3'(i)) begin
        sample_chip = fifo_chip[i];
      end
    end
  end

  // chips 508 to 511, taken as pass 2 shifts them in, are chips -4 to -1 of the next block
  logic [63:0] tail_word [4];

  for (genvar i = 0; i < 4; i++) begin : g_tail
    logic tail_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (tail_write && shift_index == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_word[i] <= 64'd0;
      end else begin
        tail_word[i] <= sample_chip;
      end
    end
  end

  assign tail_chip = tail_word[shift_index];

  always_comb begin
    case (shift_source)
      FROM_FIFO: edge_chip = sample_chip;
      FROM_TAIL: edge_chip = tail_chip;
      FROM_HEAD: edge_chip = head_chip;
      default: edge_chip = 64'd0;
    endcase
  end

  always_comb begin
    incoming = 80'd0;
    for (int b = 0; b < 4; b++) begin
      if (shift_source == FROM_ROW) begin
        incoming[20*b +: 20] = (b < 2) ? staged_word[20*b +: 20] : ts_read_data[20*(b-2) +: 20];
      end else begin
        incoming[20*b +: 10] = {{2{edge_chip[16*b + 7]}}, edge_chip[16*b +: 8]};
        incoming[20*b + 10 +: 10] = {{2{edge_chip[16*b + 15]}}, edge_chip[16*b + 8 +: 8]};
      end
    end
  end

  // samples at 8*b + k, chip n+3-k of branch b in a pass
  logic window_clk;

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (shift_enable),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : g_branch
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_samples[160*b +: 160] <= 160'd0;
      end else begin
        window_samples[160*b +: 20] <= incoming[20*b +: 20];
        window_samples[160*b + 20 +: 140] <= window_samples[160*b +: 140];
      end
    end
  end

endmodule
