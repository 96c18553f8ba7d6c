// ============================================================================
// DFFHQNx1_ASAP7_75t_R.sv : simulation model of the kit's plain flop
// ============================================================================
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  // As in the scan flop's model, QN changes only after every flop has
  // sampled. It starts at 1, so the register starts at 0 as the RTL's do
  // under --x-initial 0.
  initial QN = 1'b1;

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
