// ============================================================================
// ame_unit_pick.sv : one of several values by a one-hot select
// ============================================================================
module ame_unit_pick #(
  parameter int WIDTH = 1,
  parameter int WAYS  = 2
) (
  input  logic [WAYS-1:0][WIDTH-1:0] choice,
  input  logic [WAYS-1:0]            select,
  output logic [WIDTH-1:0]           chosen
);

  always_comb begin
    chosen = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen = chosen | (select[w] ? choice[w] : '0);
    end
  end

endmodule
