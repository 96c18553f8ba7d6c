// ============================================================================
// ame_top_scan_shift_tb.sv : shift through the top's own scan chains
// ============================================================================
`timescale 1ns/1ps

module ame_top_scan_shift_tb;

  localparam int  FIRST_CHAIN  = 32;
  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 64;
  localparam int  LENGTH_LIMIT = 65536;
  localparam real PERIOD_NS    = 10.0;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic        tester_clk = 1'b0;
  logic [39:0] scan_in    = '0;
  logic [39:0] scan_out;

  always #(PERIOD_NS / 2.0) tester_clk = ~tester_clk;

  // Both clocks come from the tester clock, function inputs are held at 0
  // and both resets are inactive
  ame_top dut (
    .core_clk      (tester_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (tester_clk),
    .fabric_rst_n  (1'b1),
    .lane0_tdata   (256'h0),
    .lane0_tkeep   (32'h0),
    .lane0_tlast   (1'b0),
    .lane0_flow    (8'h0),
    .lane0_dir     (1'b0),
    .lane0_seq     (32'h0),
    .lane0_hint    (3'h0),
    .lane0_tvalid  (1'b0),
    .lane0_tready  (),
    .lane1_tdata   (256'h0),
    .lane1_tkeep   (32'h0),
    .lane1_tlast   (1'b0),
    .lane1_flow    (8'h0),
    .lane1_dir     (1'b0),
    .lane1_seq     (32'h0),
    .lane1_hint    (3'h0),
    .lane1_tvalid  (1'b0),
    .lane1_tready  (),
    .lane2_tdata   (256'h0),
    .lane2_tkeep   (32'h0),
    .lane2_tlast   (1'b0),
    .lane2_flow    (8'h0),
    .lane2_dir     (1'b0),
    .lane2_seq     (32'h0),
    .lane2_hint    (3'h0),
    .lane2_tvalid  (1'b0),
    .lane2_tready  (),
    .lane3_tdata   (256'h0),
    .lane3_tkeep   (32'h0),
    .lane3_tlast   (1'b0),
    .lane3_flow    (8'h0),
    .lane3_dir     (1'b0),
    .lane3_seq     (32'h0),
    .lane3_hint    (3'h0),
    .lane3_tvalid  (1'b0),
    .lane3_tready  (),
    .exp_tdata     (),
    .exp_tvalid    (),
    .exp_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'h0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Expected chains and patterns
  // ==========================================================================

  int   length     [CHAINS];
  int   inversions [CHAINS];
  int   first_known[CHAINS];
  int   mismatches [CHAINS];
  int   first_bad  [CHAINS];
  logic pattern    [CHAINS][PATTERN_BITS];
  int   longest;

  // Zeros fill every chain, then each chain gets its own pattern, then
  // zeros push the pattern out. Every flop starts unknown, so the first
  // known value at an output also measures the chain's length.
  function automatic logic shifted_in(int chain, int shift);
    if (shift > longest && shift <= longest + PATTERN_BITS) begin
      return pattern[chain][shift - longest - 1];
    end
    return 1'b0;
  endfunction

  initial begin
    logic [31:0] state;
    int          value;
    int          port;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      port = FIRST_CHAIN + chain;
      if (!$value$plusargs($sformatf("length%0d=%%d", port), value)) begin
        $display("SCAN-SHIFT FAIL: no +length%0d", port);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", port), value)) begin
        $display("SCAN-SHIFT FAIL: no +inversions%0d", port);
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] < 1 || length[chain] > LENGTH_LIMIT) begin
        $display("SCAN-SHIFT FAIL: chain %0d length %0d out of range", port, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = 0;
      mismatches[chain]  = 0;
      first_bad[chain]   = 0;

      // xorshift, seeded by the chain number so that chains differ
      state = 32'h9E37_79B9 ^ (port * 32'h0101_0101 + 1);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge
  initial begin
    int   shifts;
    int   failed;
    logic observed;
    logic expected;
    #1;
    shifts = 2 * longest + PATTERN_BITS;
    $display("NOTE shifting %0d times at %0.1f ns, longest chain %0d", shifts, PERIOD_NS, longest);

    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[FIRST_CHAIN + chain] = shifted_in(chain, shift);
      end
      @(posedge tester_clk);
      @(negedge tester_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[FIRST_CHAIN + chain];
        if (first_known[chain] == 0 && !$isunknown(observed)) begin
          first_known[chain] = shift;
        end
        if (shift >= length[chain]) begin
          expected = shifted_in(chain, shift - length[chain] + 1) ^ inversions[chain][0];
          if (observed !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] == 0) first_bad[chain] = shift;
          end
        end
      end
    end

    // ========================================================================
    // Result
    // ========================================================================
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] != length[chain] || mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops expected, %0d inversions, first known after %0d shifts, %0d bits wrong from shift %0d: FAIL",
                 FIRST_CHAIN + chain, length[chain], inversions[chain], first_known[chain],
                 mismatches[chain], first_bad[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, first known after %0d shifts, %0d bits checked: PASS",
                 FIRST_CHAIN + chain, length[chain], inversions[chain], first_known[chain],
                 shifts - length[chain] + 1);
      end
    end
    if (failed == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
