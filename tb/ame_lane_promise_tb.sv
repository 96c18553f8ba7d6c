// ============================================================================
// ame_lane_promise_tb.sv : bench with lane 0 and export handshakes traced
// ============================================================================
module ame_lane_promise_tb;
  ame_tb bench();

  // lane 0, every cycle with tvalid high
  always @(negedge bench.core_clk)
    if (bench.g_lane[0].u_lane.tvalid && bench.core_rst_n)
      $display("T %0d %0d %0d %0d %0d", bench.cycle, bench.g_lane[0].u_lane.item, bench.g_lane[0].u_lane.beat,
               bench.g_lane[0].u_lane.tready, bench.g_lane[0].u_lane.after_tlast);

  // accepted records
  always @(negedge bench.core_clk)
    if (bench.exp_tvalid && bench.exp_tready && bench.core_rst_n) $display("X %0d", bench.cycle);
endmodule
