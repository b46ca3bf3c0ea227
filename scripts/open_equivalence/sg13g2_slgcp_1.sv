// ports of the kit's latch clock gate, kept as a box so that the proof script can turn each gate into
// an enable on the registers it clocks
(* blackbox *)
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
endmodule
