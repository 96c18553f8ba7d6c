// ============================================================================
// ame_reset_sync.sv : reset synchronizer, asynchronous assertion, synchronous release
// ============================================================================
module ame_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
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

  assign sync_rst_n = stage[1];

endmodule
