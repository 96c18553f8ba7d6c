// ============================================================================
// ame_late_select.sv : one of four values by a late select
// ============================================================================
module ame_late_select #(
  parameter int WIDTH = 1
) (
  input  logic [3:0][WIDTH-1:0] choice,
  input  logic [1:0]            select,
  output logic [WIDTH-1:0]      chosen
);

  assign chosen = choice[select];

endmodule
