// ============================================================================
// ame_aligner.sv : byte funnel shifter over a two-beat window
// ============================================================================
module ame_aligner (
  input  logic [255:0] low_beat,
  input  logic [255:0] high_beat,
  input  logic [4:0]   shift,
  output logic [255:0] aligned
);

  logic [511:0] stage [6];

  // five rows of 2:1 byte muxes, 16 bytes first
  assign stage[0] = {high_beat, low_beat};

  for (genvar s = 0; s < 5; s++) begin : g_row
    localparam int STEP = 8 << (4 - s);

    assign stage[s+1] = shift[4-s] ? (stage[s] >> STEP) : stage[s];
  end

  assign aligned = stage[5][255:0];

endmodule
