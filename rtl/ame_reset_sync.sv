// ============================================================================
// ame_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================
module ame_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // The stage flops have an asynchronous reset and stay off the chains, so
  // in test mode the reset pin drives the output and scan controls it.
  assign sync_rst_n = test_mode ? async_rst_n : stage[1];

endmodule
