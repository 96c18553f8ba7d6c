// ============================================================================
// ame_scan_shift_tb.sv : shift through the engine's scan chains
// ============================================================================
`timescale 1ns/1ps

module ame_scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 64;
  localparam int  LENGTH_LIMIT = 65536;
  localparam real PERIOD_NS    = 10.0;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Function inputs are held at 0, and the reset is inactive
  ame_engine dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .in_tdata   (256'h0),
    .in_tkeep   (32'h0),
    .in_tlast   (1'b0),
    .in_flow    (8'h0),
    .in_dir     (1'b0),
    .in_seq     (32'h0),
    .in_hint    (3'h0),
    .in_tvalid  (1'b0),
    .in_tready  (),
    .rec_tdata  (),
    .rec_tlast  (),
    .rec_tvalid (),
    .rec_tready (1'b0),
    .cfg_valid  (1'b0),
    .cfg_addr   (6'h0),
    .cfg_data   (32'h0),
    .evt_pulse  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value)) begin
        $display("SCAN-SHIFT FAIL: no +inversions%0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] < 1 || length[chain] > LENGTH_LIMIT) begin
        $display("SCAN-SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = 0;
      mismatches[chain]  = 0;
      first_bad[chain]   = 0;

      // xorshift, seeded by the chain number so that chains differ
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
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
    logic expected;
    #1;
    shifts = 2 * longest + PATTERN_BITS;
    $display("NOTE shifting %0d times at %0.1f ns, longest chain %0d", shifts, PERIOD_NS, longest);

    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifted_in(chain, shift);
      end
      @(posedge core_clk);
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= length[chain]) begin
          expected = shifted_in(chain, shift - length[chain] + 1) ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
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
                 chain, length[chain], inversions[chain], first_known[chain],
                 mismatches[chain], first_bad[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, first known after %0d shifts, %0d bits checked: PASS",
                 chain, length[chain], inversions[chain], first_known[chain],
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
