module scrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         blk_start,
  input  logic [127:0] blk_desc,
  input  logic         pass_begin,
  input  logic         rebuild_begin,
  input  logic         pass_step,
  input  logic         rebuild_step,
  output logic         scrambler_ready,
  output logic         code_sign,
  output logic         code_quad
);

  // bit k of a state holds sequence element i + k
  localparam logic [24:0] X_TAPS = 25'h0000009;
  localparam logic [24:0] Y_TAPS = 25'h000000f;

  // column j is the state reached 512 chips after unit state j
  function automatic logic [24:0][24:0] jump_columns(input logic [24:0] taps);
    logic [24:0][24:0] columns;
    logic [24:0] state;
    for (int j = 0; j < 25; j++) begin
      state = 25'd1 << j;
      for (int step = 0; step < 512; step++) begin
        state = {^(state & taps), state[24:1]};
      end
      columns[j] = state;
    end
    return columns;
  endfunction

  localparam logic [24:0][24:0] X_JUMP = jump_columns(X_TAPS);
  localparam logic [24:0][24:0] Y_JUMP = jump_columns(Y_TAPS);

  logic [24:0] x_start;
  logic [24:0] y_start;
  logic [6:0]  seek_count;
  logic        seeking;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic        chip_odd;
  logic        even_quad;
  logic [24:0] x_jump;
  logic [24:0] y_jump;
  logic        chip_quad;
  logic        step;
  logic        seek_clk;

  // 512-chip jump
  always_comb begin
    x_jump = '0;
    y_jump = '0;
    for (int j = 0; j < 25; j++) begin
      x_jump = x_jump ^ (X_JUMP[j] & {25{x_start[j]}});
      y_jump = y_jump ^ (Y_JUMP[j] & {25{y_start[j]}});
    end
  end

  // seek to the block's first chip
  clock_gate u_seek_gate (
    .clk         (clk),
    .enable      (blk_start | seeking),
    .test_enable (scan_en),
    .gated_clk   (seek_clk)
  );

  always_ff @(posedge seek_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_start         <= '0;
      y_start         <= '0;
      seek_count      <= '0;
      seeking         <= 1'b0;
      scrambler_ready <= 1'b0;
    end else if (blk_start) begin
      x_start         <= {2'b10, blk_desc[22:0]};
      y_start         <= '1;
      seek_count      <= blk_desc[29:23];
      seeking         <= 1'b1;
      scrambler_ready <= 1'b0;
    end else if (seeking) begin
      if (seek_count == '0) begin
        seeking         <= 1'b0;
        scrambler_ready <= 1'b1;
      end else begin
        x_start    <= x_jump;
        y_start    <= y_jump;
        seek_count <= seek_count - 7'd1;
      end
    end
  end

  // chip by chip from the block start
  assign step = pass_step | rebuild_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_state   <= '0;
      y_state   <= '0;
      chip_odd  <= 1'b0;
      even_quad <= 1'b0;
    end else if (pass_begin || rebuild_begin) begin
      x_state  <= x_start;
      y_state  <= y_start;
      chip_odd <= 1'b0;
    end else if (step) begin
      x_state  <= {^(x_state & X_TAPS), x_state[24:1]};
      y_state  <= {^(y_state & Y_TAPS), y_state[24:1]};
      chip_odd <= ~chip_odd;
      if (!chip_odd) begin
        even_quad <= chip_quad;
      end
    end
  end

  // an odd chip reuses the even chip's second code, negated
  assign chip_quad = x_state[4] ^ x_state[7] ^ x_state[18] ^ y_state[4] ^ y_state[6] ^ y_state[17];
  assign code_sign = x_state[0] ^ y_state[0];
  assign code_quad = chip_odd ? ~even_quad : chip_quad;

endmodule
