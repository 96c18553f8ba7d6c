// ============================================================================
// ame_sync.sv : two-flop synchronizer
// ============================================================================
module ame_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The first flop may go metastable and has no other load.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
