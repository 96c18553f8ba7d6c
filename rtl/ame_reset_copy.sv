// ============================================================================
// ame_reset_copy.sv : regional copy of the synchronized core reset
// ============================================================================
module ame_reset_copy (
  input  logic clk,
  input  logic sync_rst_n,
  input  logic test_mode,
  output logic copy_rst_n,
  output logic stage_rst_n,
  output logic rst_n,
  output logic checks_on
);

  logic copy;

  // The copy is cleared with the synchronized reset and released on the
  // next edge after it. Like the synchronizer's stages it keeps its
  // asynchronous reset and stays off the chains, so in test mode the
  // synchronized reset, and with it the reset pin, drives the output.
  // The top is flattened in synthesis, which would merge the copies of all
  // regions into one flop, so the copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= 1'b1;
    end
  end

  assign copy_rst_n = test_mode ? sync_rst_n : copy;

  // Two plain flops take the asynchronous assertion onto one edge for the
  // region's synchronous resets. They are kept for the same reason, since
  // the last one has the same input as an engine's reset register.
  (* keep *)
  always_ff @(posedge clk) begin
    stage_rst_n <= copy_rst_n;
    rst_n       <= stage_rst_n;
  end

  // Until the first edge both flops hold their start state, which the
  // asynchronous reset has not reached.
  assign checks_on = copy_rst_n & stage_rst_n & rst_n;

endmodule
