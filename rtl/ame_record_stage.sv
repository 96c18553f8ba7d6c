// ============================================================================
// ame_record_stage.sv : register slice on an engine's record port
// ============================================================================
module ame_record_stage #(
  parameter int WIDTH = 193
) (
  input  logic             clk,
  input  logic             rst_n,

  // beats from the engine
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // beats to the merger
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             valid_copy;
  logic             accept;
  logic             advance;

  assign accept  = in_valid & ~skid_valid;
  assign advance = out_ready | ~valid_copy;

  // occupancy
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= ~advance | skid_valid | accept;
      skid_valid <= ~advance & (skid_valid | accept);
    end
  end

  // out_valid is placed at the merger, which it feeds, up to 300 um from
  // the beat registers, so their enables take a copy of their own. Both
  // are kept, since synthesis merges the two into the kept one otherwise.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_copy <= 1'b0;
    end else begin
      valid_copy <= ~advance | skid_valid | accept;
    end
  end

  // The engine's ready has a register of its own beside the engine's pin,
  // its only load, and holds the inverse of skid_valid. It has no reset,
  // whose wire from the merger column would cross the die. In reset the
  // valid copy is low, so advance is high and the register is set from the
  // second edge on, as skid_valid is cleared, and both take the same terms
  // from then on.
  always_ff @(posedge clk) begin
    in_ready <= advance | ~(skid_valid | accept);
  end

  // beat registers
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
