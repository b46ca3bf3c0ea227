module accumulator #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [47:0]      tree_sum,
  input  logic             acc_add,
  input  logic             acc_first,
  input  logic             acc_load,
  input  logic             acc_subtract,
  input  logic             acc_close,
  input  logic [43:0]      load_value,
  input  logic [LANES-1:0] lane_saturated,
  output logic [47:0]      acc_value,
  output logic             eq_valid,
  output logic [19:0]      eq_chip,
  output logic             status_sat
);

  function automatic logic [24:0] add_component(input logic signed [23:0] acc,
                                                input logic signed [23:0] tree,
                                                input logic signed [21:0] load,
                                                input logic first,
                                                input logic use_load,
                                                input logic subtract);
    logic signed [24:0] base;
    logic signed [24:0] operand;
    logic signed [24:0] sum;
    logic               overflow;
    if (first) begin
      base = use_load ? 25'(load) : 25'sd0;
    end else begin
      base = 25'(acc);
    end
    operand = subtract ? -25'(tree) : 25'(tree);
    sum = base + operand;
    overflow = sum[24] != sum[23];
    if (overflow) begin
      add_component = {1'b1, sum[24] ? 24'h800000 : 24'h7fffff};
    end else begin
      add_component = {1'b0, sum[23:0]};
    end
  endfunction

  logic [24:0] real_next;
  logic [24:0] imag_next;

  assign real_next = add_component(acc_value[23:0], tree_sum[23:0], load_value[21:0], acc_first, acc_load, acc_subtract);
  assign imag_next = add_component(acc_value[47:24], tree_sum[47:24], load_value[43:22], acc_first, acc_load, acc_subtract);

  logic closed;
  logic engine_enable;
  logic engine_clk;

  // closed, eq_valid and status_sat keep the gate open for the cycle that clears them.
  assign engine_enable = acc_add | closed | eq_valid | status_sat | (|lane_saturated);

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_value <= 48'd0;
      closed <= 1'b0;
    end else begin
      closed <= acc_add && acc_close;
      if (acc_add) begin
        acc_value <= {imag_next[23:0], real_next[23:0]};
      end
    end
  end

  // round half up to ten bits
  function automatic logic [9:0] round_chip(input logic signed [23:0] value);
    logic signed [24:0] biased;
    logic signed [18:0] scaled;
    biased = 25'(value) + 25'sd32;
    scaled = 19'(biased >>> 6);
    if ((&scaled[18:9]) || !(|scaled[18:9])) begin
      round_chip = scaled[9:0];
    end else begin
      round_chip = scaled[18] ? 10'h200 : 10'h1ff;
    end
  endfunction

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_chip <= 20'd0;
      status_sat <= 1'b0;
    end else begin
      eq_valid <= closed;
      if (closed) begin
        eq_chip <= {round_chip(acc_value[47:24]), round_chip(acc_value[23:0])};
      end
      status_sat <= (acc_add && (real_next[24] || imag_next[24])) || (|lane_saturated);
    end
  end

endmodule
