// ============================================================================
// ame_lane_match.sv : one byte lane against keyword and delimiter bytes
// ============================================================================
module ame_lane_match
  import ame_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int BYTES = 4,
  parameter bit ROLES = 1'b1
) (
  input  logic [7:0]             value,
  input  logic [7:0]             value_n,
  input  logic [KW_COUNT*32-1:0] must_one,
  input  logic [KW_COUNT*32-1:0] must_zero,
  input  logic [31:0]            delimiters,
  input  logic [31:0]            delimiters_n,
  output logic [KW_COUNT*4-1:0]  equal,
  output logic [3:0]             role
);

  // The lane byte comes in both polarities, so each bit test is one
  // AND-OR term against the table's must-be-one and must-be-zero bits.
  always_comb begin
    equal = '0;
    for (int k = 0; k < KW_COUNT; k++) begin
      for (int j = FIRST; j < FIRST + BYTES; j++) begin
        equal[4*k+j] = ~|((value_n & must_one[32*k+8*j +: 8]) | (value & must_zero[32*k+8*j +: 8]));
      end
    end

    role = '0;
    if (ROLES) begin
      for (int r = 0; r < 4; r++) begin
        role[r] = ~|((value_n & delimiters[8*r +: 8]) | (value & delimiters_n[8*r +: 8]));
      end
    end
  end

endmodule
