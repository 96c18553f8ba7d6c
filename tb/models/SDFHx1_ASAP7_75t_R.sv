// ============================================================================
// SDFHx1_ASAP7_75t_R.sv : simulation model of the kit's scan flop
// ============================================================================
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  // The kit's model drives QN from a primitive as the edge arrives, so with
  // no cell delay a flop on a deeper clock buffer takes its neighbour's new
  // value. Here QN changes only after every flop has sampled.
  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
