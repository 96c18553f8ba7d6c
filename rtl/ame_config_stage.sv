// ============================================================================
// ame_config_stage.sv : keyword table broadcast registered beside an engine
// ============================================================================
module ame_config_stage (
  input  logic        clk,

  // broadcast from the core registers
  input  logic        in_valid,
  input  logic [5:0]  in_addr,
  input  logic [31:0] in_data,

  // broadcast into the engine
  output logic        out_valid,
  output logic [5:0]  out_addr,
  output logic [31:0] out_data
);

  // The four stages take the same inputs, and synthesis, which flattens
  // the top, would merge them into one, so each is kept.
  //
  // The stage needs no reset. The core registers hold in_valid low from
  // the first edge of their reset, which lasts at least 34 cycles and ends
  // on the edge that releases the engines, so out_valid is low from the
  // second edge on and stays low until a write.
  (* keep *)
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_addr  <= in_addr;
    out_data  <= in_data;
  end

endmodule
