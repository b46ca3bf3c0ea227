module shuffle #(
  parameter int LANES = 8,
  parameter int SELECT_WIDTH = (LANES == 8) ? 2 : 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [639:0]        window_samples,
  input  logic [639:0]        taps,
  input  logic [19:0]         rebuilt_chip,
  input  logic [LANES-1:0]    issue_valid,
  input  logic [SELECT_WIDTH*LANES-1:0] sample_select,
  input  logic [LANES-1:0]    sample_conj,
  input  logic [SELECT_WIDTH*LANES-1:0] tap_select,
  input  logic [2*LANES-1:0]  operand_source,
  input  logic [2*LANES-1:0]  column_branch,
  input  logic [LANES-1:0]    column_conj,
  input  logic [6*LANES-1:0]  issue_control,
  output logic [LANES-1:0]    lane_valid,
  output logic [20*LANES-1:0] lane_sample,
  output logic [20*LANES-1:0] lane_operand,
  output logic [2*LANES-1:0]  lane_conj,
  output logic [2*LANES-1:0]  lane_shift_code,
  output logic [4*LANES-1:0]  lane_task_control
);

  // operand sources
  localparam logic [1:0] FROM_TAP = 2'd0;
  localparam logic [1:0] FROM_COLUMN = 2'd1;

  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     ((|issue_valid) || (|lane_valid)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // lane control ([1:0] shift code, [2] hold, [3] lane task, [4] first, [5] last) follows the
  // products down the lane; grouped lanes always share it, so it is kept once
  localparam int CONTROLS = (SELECT_WIDTH == 2) ? 1 : LANES;

  for (genvar c = 0; c < CONTROLS; c++) begin : g_control
    logic [5:0] control0;
    logic [5:0] control1;
    logic [5:2] control2;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        control0 <= 6'd0;
      end else begin
        control0 <= issue_control[6*c +: 6];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control1 <= 6'd0;
        control2 <= 4'd0;
      end else begin
        control1 <= control0;
        control2 <= control1[5:2];
      end
    end

    if (CONTROLS == 1) begin : g_shared
      assign lane_shift_code = {LANES{control1[1:0]}};
      assign lane_task_control = {LANES{control2}};
    end else begin : g_own
      assign lane_shift_code[2*c +: 2] = control1[1:0];
      assign lane_task_control[4*c +: 4] = control2;
    end
  end

  // floor of half on I and Q
  function automatic logic [19:0] halved(input logic [19:0] value);
    halved = {value[19], value[19:11], value[9], value[9:1]};
  endfunction

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [19:0] picked;
    logic [19:0] tap;
    logic [19:0] column;
    logic [19:0] operand_next;

    // eight lanes each own four window samples and the taps that go with them
    if (SELECT_WIDTH == 2) begin : g_grouped
      logic [79:0] own_samples;
      logic [79:0] own_taps;

      assign own_samples = window_samples[80*j +: 80];
      assign own_taps = taps[80*j +: 80];
      assign picked = own_samples[20*sample_select[2*j +: 2] +: 20];
      assign tap = own_taps[20*sample_select[2*j +: 2] +: 20];
    end else begin : g_general
      assign picked = window_samples[20*sample_select[5*j +: 5] +: 20];
      assign tap = taps[20*tap_select[5*j +: 5] +: 20];
    end
    assign column = window_samples[20*(8*column_branch[2*j +: 2] + 7) +: 20];

    // a covariance lag takes both samples halved, so its exact product needs no shift
    logic        halve;
    logic [19:0] sample_next;

    assign halve = operand_source[2*j +: 2] == FROM_COLUMN;
    assign sample_next = halve ? halved(picked) : picked;

    always_comb begin
      case (operand_source[2*j +: 2])
        FROM_TAP:    operand_next = tap;
        FROM_COLUMN: operand_next = halved(column);
        default:     operand_next = rebuilt_chip;
      endcase
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[j] <= 1'b0;
        lane_sample[20*j +: 20] <= 20'd0;
        lane_operand[20*j +: 20] <= 20'd0;
        lane_conj[2*j +: 2] <= 2'd0;
      end else begin
        lane_valid[j] <= issue_valid[j];
        lane_sample[20*j +: 20] <= sample_next;
        lane_operand[20*j +: 20] <= operand_next;
        lane_conj[2*j +: 2] <= {column_conj[j], sample_conj[j]};
      end
    end
  end

endmodule
