module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] value,
  input  logic [2:0]  tag,
  output logic        busy,
  output logic        done,
  output logic [9:0]  mantissa,
  output logic [4:0]  exponent,
  output logic [2:0]  done_tag
);

  function automatic logic [9:0] seed(input logic [3:0] index);
    case (index)
      4'd0:  seed = 10'd993;
      4'd1:  seed = 10'd936;
      4'd2:  seed = 10'd886;
      4'd3:  seed = 10'd840;
      4'd4:  seed = 10'd799;
      4'd5:  seed = 10'd762;
      4'd6:  seed = 10'd728;
      4'd7:  seed = 10'd697;
      4'd8:  seed = 10'd669;
      4'd9:  seed = 10'd643;
      4'd10: seed = 10'd618;
      4'd11: seed = 10'd596;
      4'd12: seed = 10'd575;
      4'd13: seed = 10'd555;
      4'd14: seed = 10'd537;
      default: seed = 10'd520;
    endcase
  endfunction

  // normalize
  logic [15:0] operand;
  logic [3:0]  top_bit;
  logic [15:0] fraction;

  always_comb begin
    operand = (value == 16'd0) ? 16'd1 : value;
    top_bit = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (operand[i]) begin
        top_bit = 4'(i);
      end
    end
    fraction = operand << (4'd15 - top_bit);
  end

  // f * y0, then y0 * err, one bit of y0 a cycle with a shifted multiplicand
  typedef enum logic [2:0] {
    RS_IDLE,
    RS_PRODUCT,
    RS_ERROR,
    RS_CORRECTION,
    RS_DONE
  } recip_state_t;

  recip_state_t       state;
  logic [3:0]         step;
  logic [3:0]         top;
  logic [2:0]         held_tag;
  logic [9:0]         y0;
  logic [9:0]         multiplier;
  logic signed [36:0] multiplicand;
  logic signed [36:0] sum;
  logic signed [36:0] partial;
  logic signed [14:0] refined;

  logic               recip_enable;
  logic               recip_clk;

  assign busy = state != RS_IDLE;

  // done keeps the gate open for the cycle that clears it.
  assign recip_enable = start | busy | done;

  clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_enable),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  assign partial = multiplier[0] ? sum + multiplicand : sum;
  assign refined = 15'(y0) + 15'(sum >>> 25);

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RS_IDLE;
      step <= 4'd0;
      top <= 4'd0;
      held_tag <= 3'd0;
      y0 <= 10'd0;
      multiplier <= 10'd0;
      multiplicand <= 37'sd0;
      sum <= 37'sd0;
      done <= 1'b0;
      done_tag <= 3'd0;
      mantissa <= 10'd0;
      exponent <= 5'd0;
    end else begin
      done <= 1'b0;
      case (state)
        RS_IDLE: begin
          if (start) begin
            state <= RS_PRODUCT;
            step <= 4'd0;
            top <= top_bit;
            held_tag <= tag;
            y0 <= seed(fraction[14:11]);
            multiplier <= seed(fraction[14:11]);
            multiplicand <= 37'(fraction);
            sum <= 37'sd0;
          end
        end

        RS_PRODUCT: begin
          step <= step + 4'd1;
          multiplier <= multiplier >> 1;
          multiplicand <= multiplicand <<< 1;
          sum <= partial;
          if (step == 4'd9) begin
            state <= RS_ERROR;
          end
        end

        // err = 2^25 - f * y0 becomes the next multiplicand
        RS_ERROR: begin
          state <= RS_CORRECTION;
          step <= 4'd0;
          multiplier <= y0;
          multiplicand <= 37'sd33554432 - sum;
          sum <= 37'sd0;
        end

        RS_CORRECTION: begin
          step <= step + 4'd1;
          multiplier <= multiplier >> 1;
          multiplicand <= multiplicand <<< 1;
          sum <= partial;
          if (step == 4'd9) begin
            state <= RS_DONE;
          end
        end

        // newton step and clamp
        default: begin
          state <= RS_IDLE;
          done <= 1'b1;
          done_tag <= held_tag;
          mantissa <= (refined > 15'sd1023) ? 10'd1023 : refined[9:0];
          exponent <= 5'd10 + 5'(top);
        end
      endcase
    end
  end

endmodule
