// Kit clock gate as a plain wire, for proofs in which every flop behind it has the gate's enable
// in its own load condition

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
