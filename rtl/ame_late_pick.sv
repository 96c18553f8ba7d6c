// ============================================================================
// ame_late_pick.sv : one of two values by a late select
// ============================================================================
module ame_late_pick #(
  parameter int WIDTH = 1
) (
  input  logic [1:0][WIDTH-1:0] choice,
  input  logic                  select,
  output logic [WIDTH-1:0]      chosen
);

  assign chosen = select ? choice[1] : choice[0];

endmodule
