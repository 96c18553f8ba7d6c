// ============================================================================
// ame_shift_row.sv : one row of byte multiplexers of the aligner
// ============================================================================
module ame_shift_row #(
  parameter int BYTES = 32,
  parameter int STEP  = 1
) (
  input  logic [8*(BYTES+STEP)-1:0] data_in,
  input  logic                      shift,
  input  logic                      keep,
  output logic [8*BYTES-1:0]        data_out
);

  // The select comes in both polarities, so a bit is one AND-OR term
  assign data_out = (data_in[8*STEP +: 8*BYTES] & {8*BYTES{shift}}) | (data_in[8*BYTES-1:0] & {8*BYTES{keep}});

endmodule
