// ============================================================================
// ame_tb.sv : self-checking testbench of the metadata extractor
// ============================================================================
`timescale 1ns/1ps

module ame_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 4.0;
  localparam real FABRIC_PHASE_NS  = 0.13;
  localparam real RESET_MINIMUM_NS = 32.0;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  real  core_period_ns;

  logic [63:0] cycle = '0;

  // The fabric clock is offset so that its edges never meet the core edges
  // or the reset edges, which are placed 0.1 ns after a core falling edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.96;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [255:0] lane_tdata  [4];
  logic [31:0]  lane_tkeep  [4];
  logic         lane_tlast  [4];
  logic [7:0]   lane_flow   [4];
  logic         lane_dir    [4];
  logic [31:0]  lane_seq    [4];
  logic [2:0]   lane_hint   [4];
  logic         lane_tvalid [4];
  logic         lane_tready [4];

  logic [3:0]       token_valid;
  logic [3:0][15:0] token_segment;
  logic [3:0][63:0] token_cycle;

  logic [511:0] exp_tdata;
  logic         exp_tvalid;
  logic         exp_tready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in   = '0;
  logic [39:0]  scan_out;
  logic         record_held;

  ame_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .lane0_tdata   (lane_tdata[0]),
    .lane0_tkeep   (lane_tkeep[0]),
    .lane0_tlast   (lane_tlast[0]),
    .lane0_flow    (lane_flow[0]),
    .lane0_dir     (lane_dir[0]),
    .lane0_seq     (lane_seq[0]),
    .lane0_hint    (lane_hint[0]),
    .lane0_tvalid  (lane_tvalid[0]),
    .lane0_tready  (lane_tready[0]),
    .lane1_tdata   (lane_tdata[1]),
    .lane1_tkeep   (lane_tkeep[1]),
    .lane1_tlast   (lane_tlast[1]),
    .lane1_flow    (lane_flow[1]),
    .lane1_dir     (lane_dir[1]),
    .lane1_seq     (lane_seq[1]),
    .lane1_hint    (lane_hint[1]),
    .lane1_tvalid  (lane_tvalid[1]),
    .lane1_tready  (lane_tready[1]),
    .lane2_tdata   (lane_tdata[2]),
    .lane2_tkeep   (lane_tkeep[2]),
    .lane2_tlast   (lane_tlast[2]),
    .lane2_flow    (lane_flow[2]),
    .lane2_dir     (lane_dir[2]),
    .lane2_seq     (lane_seq[2]),
    .lane2_hint    (lane_hint[2]),
    .lane2_tvalid  (lane_tvalid[2]),
    .lane2_tready  (lane_tready[2]),
    .lane3_tdata   (lane_tdata[3]),
    .lane3_tkeep   (lane_tkeep[3]),
    .lane3_tlast   (lane_tlast[3]),
    .lane3_flow    (lane_flow[3]),
    .lane3_dir     (lane_dir[3]),
    .lane3_seq     (lane_seq[3]),
    .lane3_hint    (lane_hint[3]),
    .lane3_tvalid  (lane_tvalid[3]),
    .lane3_tready  (lane_tready[3]),
    .exp_tdata     (exp_tdata),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Testbench units
  // ==========================================================================

  for (genvar n = 0; n < 4; n++) begin : g_lane
    ame_tb_lane #(.LANE(n)) u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .cycle         (cycle),
      .tdata         (lane_tdata[n]),
      .tkeep         (lane_tkeep[n]),
      .tlast         (lane_tlast[n]),
      .flow          (lane_flow[n]),
      .dir           (lane_dir[n]),
      .seq           (lane_seq[n]),
      .hint          (lane_hint[n]),
      .tvalid        (lane_tvalid[n]),
      .tready        (lane_tready[n]),
      .record_held   (record_held),
      .token_valid   (token_valid[n]),
      .token_segment (token_segment[n]),
      .token_cycle   (token_cycle[n])
    );
  end

  ame_tb_export u_export (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .exp_tdata     (exp_tdata),
    .exp_tvalid    (exp_tvalid),
    .exp_tready    (exp_tready),
    .token_valid   (token_valid),
    .token_segment (token_segment),
    .token_cycle   (token_cycle),
    .record_held   (record_held)
  );

  ame_tb_ahb u_ahb (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_rst_n   (core_rst_n),
    .cycle        (cycle),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata)
  );

  // ==========================================================================
  // Vectors and results
  // ==========================================================================

  localparam int PROGRAM_LIMIT = 4096;
  localparam int TABLE_SETS    = 16;

  logic [31:0] program_memory [0:4*PROGRAM_LIMIT-1];
  logic [31:0] table_memory   [0:64*TABLE_SETS-1];
  string       test;
  int          errors = 0;

  task automatic fail(string message);
    $display("ERROR %s at %0t", message, $realtime);
    errors++;
  endtask

  function automatic int all_errors();
    return errors + u_export.errors + u_ahb.errors
         + g_lane[0].u_lane.errors + g_lane[1].u_lane.errors
         + g_lane[2].u_lane.errors + g_lane[3].u_lane.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = all_errors();
    $display("NOTE test %s: %0d records checked, %0d AHB transfers, %0d errors",
             test, u_export.records_checked, u_ahb.transfers, total);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h100;
  localparam logic [11:0] ADDR_CONFIG      = 12'h104;
  localparam logic [11:0] ADDR_STATUS      = 12'h108;
  localparam logic [11:0] ADDR_COUNT       = 12'h200;
  localparam logic [11:0] ADDR_EXPORTED    = 12'h280;
  localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h300;

  localparam logic [31:0] ID_VALUE     = 32'h414D_4531;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0408;

  localparam int KIND_SLAVE = 0;
  localparam int KIND_OTHER = 1;
  localparam int KIND_IDLE  = 2;

  localparam int ARM_NONE   = 0;
  localparam int ARM_FABRIC = 1;
  localparam int ARM_CORE   = 2;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  localparam int TRANSFER_TIMEOUT = 2000;

  task automatic wait_transfer(int id, output int resp, output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!u_ahb.done(id) && waited < TRANSFER_TIMEOUT) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (!u_ahb.done(id)) begin
      fail($sformatf("AHB transfer %0d never ended", id));
      resp  = RESP_ABORTED;
      rdata = '0;
    end else begin
      resp  = u_ahb.results[id].resp;
      rdata = u_ahb.results[id].rdata;
    end
  endtask

  task automatic access(logic write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size,
                        output int resp, output logic [31:0] rdata);
    int id;
    id = u_ahb.push(KIND_SLAVE, write, addr, wdata, size);
    wait_transfer(id, resp, rdata);
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string what);
    int          resp;
    logic [31:0] rdata;
    access(1'b0, addr, '0, 3'd2, resp, rdata);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: read of %03h answered %0d, expected OKAY", what, addr, resp));
    else if (rdata !== expected)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, addr, rdata, expected));
  endtask

  task automatic write_expect(logic [11:0] addr, logic [31:0] wdata, string what);
    int          resp;
    logic [31:0] rdata;
    access(1'b1, addr, wdata, 3'd2, resp, rdata);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of %03h answered %0d, expected OKAY", what, addr, resp));
  endtask

  task automatic access_expect_error(logic write, logic [11:0] addr, logic [2:0] size, string what);
    int          resp;
    logic [31:0] rdata;
    access(write, addr, 32'hDEAD_BEEF, size, resp, rdata);
    if (resp != RESP_ERROR)
      fail($sformatf("%s: %s of %03h with hsize %0d answered %0d, expected ERROR",
                     what, write ? "write" : "read", addr, size, resp));
  endtask

  task automatic wait_core_ready();
    int          resp;
    logic [31:0] rdata;
    for (int i = 0; i < 64; i++) begin
      access(1'b0, ADDR_STATUS, '0, 3'd2, resp, rdata);
      if (resp == RESP_OKAY && rdata === 32'h0) return;
      if (resp != RESP_OKAY || rdata[31:1] !== '0)
        fail($sformatf("STATUS read answered %0d with %08h", resp, rdata));
    end
    fail("STATUS bit 0 still set 64 reads after the core reset ended");
  endtask

  // ==========================================================================
  // Keyword table shadow
  // ==========================================================================

  logic [31:0] shadow [64];

  localparam int KW_COUNT = 8;

  function automatic logic [31:0] table_word_mask(int word);
    if (word < KW_COUNT) return '1;
    if (word < 24) return '0;
    if (word < 24 + KW_COUNT) return '1;
    if (word < 48) return '0;
    if (word == 48) return 32'((64'd1 << (2 * KW_COUNT)) - 64'd1);
    if (word == 50) return '1;
    return '0;
  endfunction

  function automatic void shadow_clear();
    for (int w = 0; w < 64; w++) shadow[w] = '0;
  endfunction

  task automatic table_check(string what);
    int          resp;
    logic [31:0] rdata;
    int          ids [64];
    for (int w = 0; w < 64; w++) ids[w] = u_ahb.push(KIND_SLAVE, 1'b0, 12'(4 * w), '0);
    for (int w = 0; w < 64; w++) begin
      wait_transfer(ids[w], resp, rdata);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: TABLE[%0d] read answered %0d", what, w, resp));
      else if (rdata !== shadow[w])
        fail($sformatf("%s: TABLE[%0d] is %08h, expected %08h", what, w, rdata, shadow[w]));
    end
  endtask

  task automatic table_load(int set);
    int          resp;
    logic [31:0] rdata;
    int          ids[$];
    int          words[$];
    for (int w = 0; w < 64; w++) begin
      logic [31:0] value;
      value = table_memory[64 * set + w] & table_word_mask(w);
      if (value !== shadow[w]) begin
        ids.push_back(u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * w), value));
        words.push_back(w);
        shadow[w] = value;
      end
    end
    foreach (ids[i]) begin
      wait_transfer(ids[i], resp, rdata);
      if (resp != RESP_OKAY) fail($sformatf("TABLE[%0d] write answered %0d", words[i], resp));
    end
  endtask

  // A write during traffic opens the window of section 6.3 at its first
  // transfer and closes it 16 core cycles after its last.
  task automatic table_write_live(int set);
    int          resp;
    logic [31:0] rdata;
    int          id;
    bit          opened;
    opened = 1'b0;
    for (int w = 0; w < 64; w++) begin
      logic [31:0] value;
      value = table_memory[64 * set + w] & table_word_mask(w);
      if (value !== shadow[w]) begin
        if (!opened) u_export.window_open(cycle);
        opened = 1'b1;
        id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * w), value);
        wait_transfer(id, resp, rdata);
        if (resp != RESP_OKAY) fail($sformatf("live TABLE[%0d] write answered %0d", w, resp));
        shadow[w] = value;
      end
    end
    if (opened) u_export.window_finish(cycle);
    else fail("live table write found no word to change");
  endtask

  // The words in which two sets differ, written to the second set and back
  // count times during traffic, with 0 to 5 idle fabric cycles between the
  // pipelined transfers. The first set must be in force.
  task automatic table_toggle(int first_set, int second_set, int count);
    int          resp;
    logic [31:0] rdata;
    int          ids[$];
    int          words[$];
    logic [63:0] start;

    for (int w = 0; w < 64; w++)
      if ((table_memory[64 * first_set + w] & table_word_mask(w)) !== shadow[w])
        fail($sformatf("table toggle: TABLE[%0d] is not that of set %0d", w, first_set));

    start = cycle;
    u_export.window_open(cycle);
    for (int i = 0; i < 2 * count; i++) begin
      int set;
      set = (i % 2 == 0) ? second_set : first_set;
      for (int w = 0; w < 64; w++) begin
        logic [31:0] value;
        value = table_memory[64 * set + w] & table_word_mask(w);
        if (value !== shadow[w]) begin
          if (ids.size() != 0)
            repeat ((5 * ids.size() + 2) % 6) void'(u_ahb.push(KIND_IDLE, 1'b0, 12'h000, '0));
          ids.push_back(u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * w), value));
          words.push_back(w);
          shadow[w] = value;
        end
      end
    end
    if (ids.size() == 0) fail("table toggle found no word to change");
    foreach (ids[i]) begin
      wait_transfer(ids[i], resp, rdata);
      if (resp != RESP_OKAY) fail($sformatf("toggled TABLE[%0d] write answered %0d", words[i], resp));
    end
    u_export.window_finish(cycle);
    $display("NOTE table toggle: %0d writes in core cycles %0d to %0d", ids.size(), start, cycle);
  endtask

  task automatic table_rewrite(int count);
    int words[3] = '{0, 24, 48};
    for (int i = 0; i < count; i++)
      write_expect(12'(4 * words[i % 3]), shadow[words[i % 3]], "table rewrite");
  endtask

  // ==========================================================================
  // Counters
  // ==========================================================================

  task automatic counter_check(string what);
    int          resp;
    logic [31:0] rdata;
    int          ids [33];
    for (int i = 0; i < 32; i++) ids[i] = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_COUNT + 12'(4 * i), '0);
    ids[32] = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_EXPORTED, '0);
    for (int i = 0; i < 33; i++) begin
      logic [31:0] expected;
      expected = (i == 32) ? 32'(u_export.exported) : 32'(u_export.expected_count[i / 8][i % 8]);
      wait_transfer(ids[i], resp, rdata);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: counter %0d read answered %0d", what, i, resp));
      else if (rdata !== expected)
        fail($sformatf("%s: %s is %0d, expected %0d", what,
                       i == 32 ? "EXPORTED" : $sformatf("COUNT[%0d][%0d]", i / 8, i % 8),
                       rdata, expected));
    end
  endtask

  // With the four lanes driven alike, every engine counts alike.
  task automatic counter_alike();
    int          resp;
    logic [31:0] rdata;
    int          ids [32];
    logic [31:0] values [32];
    for (int i = 0; i < 32; i++) ids[i] = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_COUNT + 12'(4 * i), '0);
    for (int i = 0; i < 32; i++) begin
      wait_transfer(ids[i], resp, rdata);
      values[i] = rdata;
      if (resp != RESP_OKAY) fail($sformatf("alike counters: COUNT[%0d][%0d] read answered %0d", i / 8, i % 8, resp));
    end
    for (int v = 0; v < 8; v++) begin
      $display("NOTE alike counters, event %0d: %0d %0d %0d %0d", v, values[v], values[8 + v], values[16 + v], values[24 + v]);
      for (int e = 1; e < 4 && !chains_seen; e++)
        if (values[8 * e + v] !== values[v])
          fail($sformatf("engines driven alike count event %0d apart: engine %0d %0d, engine 0 %0d",
                         v, e, values[8 * e + v], values[v]));
    end
  endtask

  task automatic counter_clear();
    write_expect(ADDR_COUNT_CLEAR, 32'h1, "COUNT_CLEAR");
    u_export.clear_counts();
  endtask

  // An EXPORTED read during traffic must lie between the counts of the bench
  // before and after the transfer.
  task automatic exported_live();
    int          resp;
    logic [31:0] rdata;
    int          first_count;
    int          id;
    first_count = u_export.exported;
    id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_EXPORTED, '0);
    wait_transfer(id, resp, rdata);
    if (resp != RESP_OKAY)
      fail($sformatf("live EXPORTED read answered %0d", resp));
    else if (int'(rdata) < first_count - 4 || int'(rdata) > u_export.exported)
      fail($sformatf("live EXPORTED read %0d outside %0d to %0d", rdata, first_count, u_export.exported));
    else
      $display("NOTE live EXPORTED %0d between %0d and %0d", rdata, first_count, u_export.exported);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  localparam int WAIT_TIMEOUT = 12000;
  localparam int SETTLE       = 100;

  task automatic play(int phase, int repeats, bit swapped);
    @(negedge core_clk);
    u_export.set_swapped(swapped);
    g_lane[0].u_lane.play(phase, repeats);
    g_lane[1].u_lane.play(phase, repeats);
    g_lane[2].u_lane.play(phase, repeats);
    g_lane[3].u_lane.play(phase, repeats);
  endtask

  function automatic bit lanes_busy();
    return g_lane[0].u_lane.busy() || g_lane[1].u_lane.busy()
        || g_lane[2].u_lane.busy() || g_lane[3].u_lane.busy();
  endfunction

  task automatic wait_lanes();
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (lanes_busy() && waited < WAIT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (lanes_busy()) fail("lanes still busy after the wait limit");
  endtask

  task automatic wait_idle();
    logic [63:0] start;
    logic [63:0] quiet;
    wait_lanes();
    start = cycle;
    quiet = cycle;
    while (cycle - start < 64'(WAIT_TIMEOUT)) begin
      @(negedge core_clk);
      if (u_export.last_record_cycle > quiet) quiet = u_export.last_record_cycle;
      if (lanes_busy()) quiet = cycle;
      if (u_export.outstanding() == 0 && cycle - quiet > 64'(SETTLE)) break;
    end
    if (u_export.settle() != 0) fail("records missing after traffic drained");
  endtask

  task automatic bubbles(int percent, bit scramble);
    @(negedge core_clk);
    g_lane[0].u_lane.set_bubbles(percent, scramble);
    g_lane[1].u_lane.set_bubbles(percent, scramble);
    g_lane[2].u_lane.set_bubbles(percent, scramble);
    g_lane[3].u_lane.set_bubbles(percent, scramble);
  endtask

  task automatic stall_start();
    @(negedge core_clk);
    g_lane[0].u_lane.stall_start();
    g_lane[1].u_lane.stall_start();
    g_lane[2].u_lane.stall_start();
    g_lane[3].u_lane.stall_start();
  endtask

  localparam int STALL_CHECK   = 1;
  localparam int WINDOW_FIGURE = 1;

  int figure_cycles = 0;

  // A window inside the tolerance of table 1 must have no extra stall
  // cycle. Past it the figure is printed, split by the record path's state.
  task automatic stall_stop(int mode, int window, int flags);
    int total;
    int held;
    @(negedge core_clk);
    g_lane[0].u_lane.stall_stop();
    g_lane[1].u_lane.stall_stop();
    g_lane[2].u_lane.stall_stop();
    g_lane[3].u_lane.stall_stop();
    total = g_lane[0].u_lane.stall_cycles + g_lane[1].u_lane.stall_cycles
          + g_lane[2].u_lane.stall_cycles + g_lane[3].u_lane.stall_cycles;
    held  = g_lane[0].u_lane.held_cycles + g_lane[1].u_lane.held_cycles
          + g_lane[2].u_lane.held_cycles + g_lane[3].u_lane.held_cycles;
    $display("NOTE stall window %0d: stall cycles by lane %0d %0d %0d %0d", window,
             g_lane[0].u_lane.stall_cycles, g_lane[1].u_lane.stall_cycles,
             g_lane[2].u_lane.stall_cycles, g_lane[3].u_lane.stall_cycles);
    if (mode == STALL_CHECK) begin
      if (total != 0)
        fail($sformatf("%0d extra stall cycles inside the tolerance in window %0d, %0d with the export or a record queue held",
                       total, window, held));
    end else begin
      $display("NOTE ingress_extra_stall_cycles %0d past the tolerance in window %0d, %0d with the export or a record queue held, %0d others",
               total, window, held, total - held);
    end
    if (flags & WINDOW_FIGURE) figure_cycles += total;
  endtask

  // Lane rate owed by E of table 1, started with the half records a beat
  // and checked with 0
  task automatic promise(int step);
    int total;
    @(negedge core_clk);
    if (step > 0) begin
      g_lane[0].u_lane.promise_start(step);
      g_lane[1].u_lane.promise_start(step);
      g_lane[2].u_lane.promise_start(step);
      g_lane[3].u_lane.promise_start(step);
      return;
    end
    total = g_lane[0].u_lane.promise_stalls + g_lane[1].u_lane.promise_stalls
          + g_lane[2].u_lane.promise_stalls + g_lane[3].u_lane.promise_stalls;
    $display("NOTE stall cycles with the lane rate owed by lane %0d %0d %0d %0d",
             g_lane[0].u_lane.promise_stalls, g_lane[1].u_lane.promise_stalls,
             g_lane[2].u_lane.promise_stalls, g_lane[3].u_lane.promise_stalls);
    if (total != 0)
      fail($sformatf("%0d stall cycles while the engine's records of table 1 owed the lane rate", total));
    g_lane[0].u_lane.promise_start(0);
    g_lane[1].u_lane.promise_start(0);
    g_lane[2].u_lane.promise_start(0);
    g_lane[3].u_lane.promise_start(0);
  endtask

  // Cycles from the first beat of a window's first segment on one lane to
  // that of its last, over the segments less one
  task automatic lane_rate(int lane, int kind);
    string       names [5] = '{"plain", "tls_new_flow", "tls_one_flow", "dns_tcp_one_flow", "tls_one_flow_in_suites"};
    int          segments;
    logic [63:0] first;
    logic [63:0] last;
    case (lane)
      0: begin
        segments = g_lane[0].u_lane.window_segments;
        first    = g_lane[0].u_lane.window_first;
        last     = g_lane[0].u_lane.window_last;
      end
      1: begin
        segments = g_lane[1].u_lane.window_segments;
        first    = g_lane[1].u_lane.window_first;
        last     = g_lane[1].u_lane.window_last;
      end
      2: begin
        segments = g_lane[2].u_lane.window_segments;
        first    = g_lane[2].u_lane.window_first;
        last     = g_lane[2].u_lane.window_last;
      end
      default: begin
        segments = g_lane[3].u_lane.window_segments;
        first    = g_lane[3].u_lane.window_first;
        last     = g_lane[3].u_lane.window_last;
      end
    endcase
    if (segments < 2) begin
      fail($sformatf("lane rate %s: %0d segments on lane %0d", names[kind], segments, lane));
      return;
    end
    $display("NOTE lane_cycles_per_segment %0.2f %s, lane %0d, %0d segments",
             real'(last - first) / real'(segments - 1), names[kind], lane, segments);
  endtask

  task automatic stall_figure();
    $display("FIGURE ingress_extra_stall_cycles %0d", figure_cycles);
    if (figure_cycles != 0) fail($sformatf("%0d extra stall cycles in the workload's measured phases", figure_cycles));
  endtask

  // ==========================================================================
  // Scan ports
  // ==========================================================================

  localparam int SCAN_ENABLE = 1;
  localparam int SCAN_TEST   = 2;
  localparam int SCAN_QUIET  = 4;

  // Outputs are not judged from the rise of scan_en until the program has
  // applied both resets, since the registers behind the clock gates load
  // in every cycle while scan_en is high. The RTL's assertions are off for
  // as long, as they are during the power-up reset.
  task automatic scan_ports(int flags);
    @(negedge core_clk);
    if (flags & SCAN_QUIET) $assertoff;
    else                    $asserton;
    scan_en   = (flags & SCAN_ENABLE) != 0;
    test_mode = (flags & SCAN_TEST) != 0;
    u_export.set_quiet((flags & SCAN_QUIET) != 0);
    u_ahb.set_quiet((flags & SCAN_QUIET) != 0);
    g_lane[0].u_lane.set_quiet((flags & SCAN_QUIET) != 0);
    g_lane[1].u_lane.set_quiet((flags & SCAN_QUIET) != 0);
    g_lane[2].u_lane.set_quiet((flags & SCAN_QUIET) != 0);
    g_lane[3].u_lane.set_quiet((flags & SCAN_QUIET) != 0);
    $display("NOTE scan_en %0d test_mode %0d at core cycle %0d", scan_en, test_mode, cycle);
  endtask

  always @(negedge core_clk) if (scan_en) scan_in <= {8'($urandom), $urandom};

  // With the scan chains stitched, scan_en high shifts every flop of the
  // engines and the top, and lanes driven alike no longer stay alike. The
  // chains show at scan_out, which the RTL ties low.
  bit chains_seen = 1'b0;

  always @(posedge core_clk) if (scan_en && scan_out != '0) chains_seen = 1'b1;

  // Four lanes driven alike give alike records and take alike beats.
  int alike_first [4];

  task automatic alike(int start);
    int beats [4];
    @(negedge core_clk);
    if (start) begin
      u_export.alike_start();
      alike_first = '{g_lane[0].u_lane.beats_accepted, g_lane[1].u_lane.beats_accepted,
                      g_lane[2].u_lane.beats_accepted, g_lane[3].u_lane.beats_accepted};
      return;
    end
    if (chains_seen) begin
      void'(u_export.alike_stop());
      $display("NOTE scan chains seen at scan_out, lanes driven alike not compared");
      return;
    end
    if (u_export.alike_stop() != 0) fail("lanes driven alike gave other records");
    beats = '{g_lane[0].u_lane.beats_accepted - alike_first[0], g_lane[1].u_lane.beats_accepted - alike_first[1],
              g_lane[2].u_lane.beats_accepted - alike_first[2], g_lane[3].u_lane.beats_accepted - alike_first[3]};
    $display("NOTE alike beats accepted by lane %0d %0d %0d %0d", beats[0], beats[1], beats[2], beats[3]);
    for (int lane = 1; lane < 4; lane++)
      if (beats[lane] != beats[0]) fail($sformatf("lane %0d took %0d beats, lane 0 %0d, with the lanes driven alike",
                                                  lane, beats[lane], beats[0]));
  endtask

  task automatic export_mode(int mode, int percent);
    @(negedge core_clk);
    u_export.set_mode(mode, percent);
  endtask

  // Released after records have piled up, the export must give one record
  // every 2 cycles while its FIFO holds records.
  task automatic export_rate();
    real per_record;
    @(negedge core_clk);
    u_export.rate_start();
    u_export.set_mode(0, 100);
    while (u_export.rate_records == 0 || cycle - u_export.rate_last < 64) @(negedge core_clk);
    u_export.rate_active = 1'b0;
    if (u_export.rate_records < 2) begin
      fail("too few records piled up to measure the export rate");
      return;
    end
    per_record = real'(u_export.rate_last - u_export.rate_first) / real'(u_export.rate_records - 1);
    $display("FIGURE export_cycles_per_record %0.3f", per_record);
    $display("NOTE export rate over %0d records", u_export.rate_records);
    if (per_record > 2.0) fail($sformatf("export took %0.3f cycles a record", per_record));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_edge_time();
    @(negedge core_clk);
    #0.1;
  endtask

  // Core reset with access checks while it is held and right after it ends
  task automatic core_reset(int length_ps, int flags);
    int          resp;
    logic [31:0] rdata;
    int          id;
    realtime     asserted;
    reset_edge_time();
    core_rst_n = 1'b0;
    asserted   = $realtime;
    shadow_clear();

    if (flags[0]) begin
      repeat (4) @(posedge fabric_clk);
      read_expect(ADDR_STATUS, 32'h1, "STATUS during core reset");
      access_expect_error(1'b0, ADDR_COUNT + 12'h24, 3'd2, "counter read during core reset");
      access_expect_error(1'b0, ADDR_EXPORTED, 3'd2, "EXPORTED read during core reset");
      access_expect_error(1'b0, 12'h000, 3'd2, "table read during core reset");
      access_expect_error(1'b1, 12'h0C4, 3'd2, "table write during core reset");
      access_expect_error(1'b1, ADDR_COUNT_CLEAR, 3'd2, "COUNT_CLEAR during core reset");
      read_expect(ADDR_ID, ID_VALUE, "ID during core reset");
      read_expect(12'h10C, 32'h0, "unmapped read during core reset");
    end

    while ($realtime - asserted < real'(length_ps) / 1000.0 - 0.001) #0.001;
    if (flags[1]) id = u_ahb.push(KIND_SLAVE, 1'b0, 12'h000, '0, 3'd2, 2'd2, ARM_CORE);
    core_rst_n = 1'b1;

    if (flags[1]) begin
      wait_transfer(id, resp, rdata);
      if (resp == RESP_ABORTED || (resp == RESP_OKAY && rdata !== 32'h0))
        fail($sformatf("first access after core reset answered %0d with %08h", resp, rdata));
    end
    wait_core_ready();
  endtask

  task automatic fabric_reset(int length_ps, int flags);
    int          resp;
    logic [31:0] rdata;
    int          id;
    reset_edge_time();
    fabric_rst_n = 1'b0;
    if (flags[1]) id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_ID, '0, 3'd2, 2'd2, ARM_FABRIC);
    if (flags[2]) id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_COUNT, '0, 3'd2, 2'd2, ARM_FABRIC);
    #(real'(length_ps) / 1000.0);
    fabric_rst_n = 1'b1;

    // A second reset cuts the first transfer after the release while the
    // slave is still in its own reset. The transfer ends aborted, and the
    // bus monitor catches a slave that serves it after the second release.
    if (flags[2]) begin
      repeat (2) @(posedge fabric_clk);
      reset_edge_time();
      fabric_rst_n = 1'b0;
      #(RESET_MINIMUM_NS);
      fabric_rst_n = 1'b1;
      wait_transfer(id, resp, rdata);
      if (resp != RESP_ABORTED)
        fail($sformatf("transfer cut by a second fabric reset answered %0d", resp));
      repeat (16) @(posedge fabric_clk);
    end
    if (flags[1]) begin
      wait_transfer(id, resp, rdata);
      if (resp != RESP_OKAY || rdata !== ID_VALUE)
        fail($sformatf("first access after fabric reset answered %0d with %08h", resp, rdata));
      if (u_ahb.results[id].start_cycle == 0)
        fail("first access after fabric reset did not start");
    end
  endtask

  // ==========================================================================
  // Reset sweep over one crossing transfer
  // ==========================================================================

  localparam int SWEEP_CORE    = 0;
  localparam int SWEEP_FABRIC  = 1;
  localparam int SWEEP_BOTH    = 2;
  localparam int SWEEP_ORDERED = 3;

  localparam int SWEEP_WORD = 7;

  // Both resets of kind, at their minimum length, core_lead ns apart
  task automatic reset_pulse(int kind, real core_lead);
    real length;
    length = RESET_MINIMUM_NS;
    case (kind)
      SWEEP_CORE: begin
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
      SWEEP_FABRIC: begin
        fabric_rst_n = 1'b0;
        #(length);
        fabric_rst_n = 1'b1;
      end
      SWEEP_BOTH: begin
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        #(length);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
      end
      default: begin
        if (core_lead >= 0.0) begin
          core_rst_n = 1'b0;
          #(core_lead);
          fabric_rst_n = 1'b0;
          #(length - core_lead);
          core_rst_n = 1'b1;
          #(core_lead);
          fabric_rst_n = 1'b1;
        end else begin
          fabric_rst_n = 1'b0;
          #(-core_lead);
          core_rst_n = 1'b0;
          #(length + core_lead);
          fabric_rst_n = 1'b1;
          #(-core_lead);
          core_rst_n = 1'b1;
        end
      end
    endcase
  endtask

  task automatic reset_sweep(int kind, bit data_drop);
    int          resp;
    logic [31:0] rdata;
    int          id;
    int          first_id;
    int          span;
    int          points;
    int          lead_points;
    bit          core_hit;
    bit          fabric_hit;
    string       note;

    if (shadow[24 + SWEEP_WORD] !== 32'h0) fail("sweep word belongs to an enabled entry");

    // length of one crossing transfer in core cycles
    @(posedge fabric_clk);
    id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * SWEEP_WORD), 32'h5A5A_0000);
    wait_transfer(id, resp, rdata);
    if (resp != RESP_OKAY) fail("sweep reference write failed");
    shadow[SWEEP_WORD] = 32'h5A5A_0000;
    span   = int'(u_ahb.results[id].end_cycle - u_ahb.results[id].start_cycle);
    points = span + 2 * int'(FABRIC_PERIOD_NS / core_period_ns) + 2;
    if (kind == SWEEP_ORDERED) points = 8;

    // A core reset may also meet a transfer that starts while the reset is
    // still on its way through the fabric synchronizer.
    lead_points = (kind == SWEEP_CORE) ? 3 * int'(FABRIC_PERIOD_NS / core_period_ns) + 2 : 0;
    points += lead_points;
    note = data_drop ? ", HWDATA dropped at the pin" : "";
    $display("NOTE reset sweep %0d: crossing transfer of %0d core cycles, %0d points%s", kind, span, points, note);
    u_ahb.set_data_drop(data_drop);

    core_hit   = (kind != SWEEP_FABRIC);
    fabric_hit = (kind != SWEEP_CORE);
    for (int point = 0; point < points; point++) begin
      logic [31:0] value;
      logic [31:0] old;
      bit          is_write;
      int          arm_id;
      real         lead;

      value    = 32'hC0DE_0000 | 32'(point);
      old      = shadow[SWEEP_WORD];
      is_write = (point % 2 == 0) || kind == SWEEP_ORDERED || data_drop;
      lead     = (point % 2 == 0) ? 10.0 : -10.0;

      // transfer, then the reset point cycles after it was queued, or the
      // reset first and the transfer up to lead_points cycles after it
      @(posedge fabric_clk);
      if (point >= lead_points) begin
        if (is_write) id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * SWEEP_WORD), value);
        else          id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_COUNT, '0);
        repeat (kind == SWEEP_ORDERED ? 3 * point : point - lead_points) @(negedge core_clk);
      end else begin
        @(negedge core_clk);
      end
      #0.1;
      fork
        reset_pulse(kind, lead);
        begin
          if (point < lead_points) begin
            repeat (lead_points - point) @(negedge core_clk);
            if (is_write) id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * SWEEP_WORD), value);
            else          id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_COUNT, '0);
          end
          if (fabric_hit) begin
            wait (!fabric_rst_n);
            #1.0;
            arm_id = u_ahb.push(KIND_SLAVE, 1'b0, ADDR_ID, '0, 3'd2, 2'd2, ARM_FABRIC);
          end else begin
            #1.0;
            arm_id = u_ahb.push(KIND_SLAVE, 1'b0, 12'(4 * SWEEP_WORD), '0, 3'd2, 2'd2, ARM_CORE);
          end
        end
      join
      if (core_hit) shadow_clear();

      // the crossing transfer ends, and the first one after the release works
      wait_transfer(id, resp, rdata);
      if (!fabric_hit && resp == RESP_ABORTED)
        fail($sformatf("sweep point %0d: transfer lost in a core reset", point));
      if (!core_hit && resp == RESP_ERROR)
        fail($sformatf("sweep point %0d: ERROR with the core running", point));
      wait_transfer(arm_id, resp, rdata);
      if (fabric_hit && (resp != RESP_OKAY || rdata !== ID_VALUE))
        fail($sformatf("sweep point %0d: first access after fabric reset answered %0d with %08h",
                       point, resp, rdata));
      if (!fabric_hit && (resp == RESP_ABORTED || (resp == RESP_OKAY && rdata !== 32'h0)))
        fail($sformatf("sweep point %0d: first access after core reset answered %0d with %08h",
                       point, resp, rdata));

      // the write is applied whole or not at all
      wait_core_ready();
      if (core_hit) begin
        read_expect(12'(4 * SWEEP_WORD), 32'h0, $sformatf("sweep point %0d after core reset", point));
        read_expect(12'h0C8, 32'h0, $sformatf("sweep point %0d delimiters after core reset", point));
      end else begin
        access(1'b0, 12'(4 * SWEEP_WORD), '0, 3'd2, resp, rdata);
        if (resp != RESP_OKAY || (rdata !== old && rdata !== value) || (!is_write && rdata !== old))
          fail($sformatf("sweep point %0d: TABLE[%0d] is %08h after fabric reset, expected %08h or %08h",
                         point, SWEEP_WORD, rdata, old, value));
        if (is_write && u_ahb.results[id].resp == RESP_OKAY && rdata !== value)
          fail($sformatf("sweep point %0d: completed write lost", point));
        shadow[SWEEP_WORD] = rdata;
      end
    end
    u_ahb.set_data_drop(1'b0);
  endtask

  // ==========================================================================
  // Fabric reset over a table write held by full engines
  // ==========================================================================

  localparam int HELD_WORD    = 7;
  localparam int FIRST_WORD   = 6;
  localparam int READ_WORD    = 5;
  localparam int STILL_CYCLES = 100;

  task automatic wait_lanes_still();
    int beats;
    int last_beats;
    int quiet;
    last_beats = -1;
    quiet      = 0;
    for (int waited = 0; waited < WAIT_TIMEOUT && quiet < STILL_CYCLES; waited++) begin
      @(negedge core_clk);
      beats = g_lane[0].u_lane.beats_accepted + g_lane[1].u_lane.beats_accepted
            + g_lane[2].u_lane.beats_accepted + g_lane[3].u_lane.beats_accepted;
      quiet      = (beats == last_beats) ? quiet + 1 : 0;
      last_beats = beats;
    end
    if (quiet < STILL_CYCLES) fail("held write: the lanes still move behind the held export");
  endtask

  // The held export fills the block until no lane moves, so a write of
  // TABLE[7] waits (interface specification, section 6.3). A fabric reset
  // cuts it, and the transfer armed for the release, a write of TABLE[6]
  // with a read behind it or a read of TABLE[5], starts in the first fabric
  // cycle after it. The export moves again once those have started.
  task automatic held_reset(int variant, logic [31:0] held_value, logic [31:0] first_value);
    int          resp;
    int          write_resp;
    int          read_resp;
    logic [31:0] rdata;
    int          held_id;
    int          first_id;
    int          read_id;
    logic [31:0] old_held;
    logic [31:0] old_first;
    logic [31:0] expected;
    int          span;
    int          later [2] = '{FIRST_WORD, READ_WORD};

    wait_lanes_still();
    if (!lanes_busy()) fail("held write: the lanes drained behind the held export");
    $display("NOTE held write: lanes still with %0d %0d %0d %0d segments waiting", g_lane[0].u_lane.waiting(),
             g_lane[1].u_lane.waiting(), g_lane[2].u_lane.waiting(), g_lane[3].u_lane.waiting());
    old_held  = shadow[HELD_WORD];
    old_first = shadow[FIRST_WORD];

    @(posedge fabric_clk);
    held_id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * HELD_WORD), held_value);
    repeat (20) @(posedge fabric_clk);
    if (u_ahb.done(held_id)) fail("held write: TABLE[7] write ended with the export held and the engines full");

    reset_edge_time();
    fabric_rst_n = 1'b0;
    if (variant == 0) begin
      first_id = u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * FIRST_WORD), first_value, 3'd2, 2'd2, ARM_FABRIC);
      read_id  = u_ahb.push(KIND_SLAVE, 1'b0, 12'(4 * FIRST_WORD), '0);
    end else begin
      first_id = u_ahb.push(KIND_SLAVE, 1'b0, 12'(4 * READ_WORD), '0, 3'd2, 2'd2, ARM_FABRIC);
    end
    #(RESET_MINIMUM_NS);
    fabric_rst_n = 1'b1;

    repeat (16) @(posedge fabric_clk);
    u_export.set_mode(0, 100);
    wait_transfer(held_id, resp, rdata);
    wait_transfer(first_id, resp, rdata);
    if (u_ahb.results[first_id].start_cycle == 0) fail("held write: first transfer after the fabric reset did not start");
    span = int'(u_ahb.results[first_id].end_cycle - u_ahb.results[first_id].start_cycle);

    // An ERROR leaves the word as it was or written whole.
    if (variant == 0) begin
      write_resp = resp;
      wait_transfer(read_id, read_resp, rdata);
      $display("NOTE held write: TABLE[6] write answered %0d in %0d core cycles, the read behind it %0d with %08h",
               write_resp, span, read_resp, rdata);
      if (write_resp == RESP_OKAY || rdata === first_value) expected = first_value;
      else                                                  expected = old_first;
      if (write_resp == RESP_ABORTED) fail("held write: TABLE[6] write after the fabric reset never ended");
      if (read_resp != RESP_OKAY)
        fail($sformatf("held write: read of TABLE[6] behind the write answered %0d", read_resp));
      else if (rdata !== expected)
        fail($sformatf("held write: TABLE[6] write after the fabric reset answered %0d, the read behind it gave %08h, expected %08h",
                       write_resp, rdata, expected));
      shadow[FIRST_WORD] = expected;
    end else begin
      $display("NOTE held write: TABLE[5] read answered %0d in %0d core cycles with %08h", resp, span, rdata);
      if (resp == RESP_ABORTED) fail("held write: TABLE[5] read after the fabric reset never ended");
      if (resp == RESP_OKAY && rdata !== shadow[READ_WORD])
        fail($sformatf("held write: TABLE[5] read after the fabric reset gave %08h, expected %08h",
                       rdata, shadow[READ_WORD]));
    end

    // The words again once the lanes have drained. Later checks take them
    // as read, so that a lost write is reported here alone.
    wait_lanes();
    foreach (later[i]) begin
      access(1'b0, 12'(4 * later[i]), '0, 3'd2, resp, rdata);
      if (resp != RESP_OKAY || rdata !== shadow[later[i]])
        fail($sformatf("held write: later read of TABLE[%0d] answered %0d with %08h, expected %08h",
                       later[i], resp, rdata, shadow[later[i]]));
      if (resp == RESP_OKAY) shadow[later[i]] = rdata;
    end
    access(1'b0, 12'(4 * HELD_WORD), '0, 3'd2, resp, rdata);
    if (resp != RESP_OKAY || (rdata !== old_held && rdata !== held_value))
      fail($sformatf("held write: TABLE[7] answered %0d with %08h, expected %08h or %08h",
                     resp, rdata, old_held, held_value));
    shadow[HELD_WORD] = rdata;
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic register_test();
    int          resp;
    logic [31:0] rdata;
    int          ids[$];
    logic [11:0] unmapped [9] = '{12'h10C, 12'h110, 12'h1FC, 12'h284, 12'h2FC, 12'h304,
                                  12'h400, 12'h800, 12'hFFC};
    logic [11:0] targets [4] = '{ADDR_ID, 12'h000, ADDR_COUNT, 12'h400};
    logic [2:0]  sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};

    // fabric registers, read-only
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    read_expect(ADDR_STATUS, 32'h0, "STATUS");
    write_expect(ADDR_ID, 32'hFFFF_FFFF, "ID write");
    write_expect(ADDR_CONFIG, 32'hFFFF_FFFF, "CONFIG write");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_expect(ADDR_ID, ID_VALUE, "ID after write");
    read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after write");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, "unmapped write");
      read_expect(unmapped[i], 32'h0, "unmapped read");
    end

    // transfer sizes other than a word
    foreach (sizes[s])
      foreach (targets[t]) begin
        access_expect_error(1'b0, targets[t], sizes[s], "size");
        access_expect_error(1'b1, targets[t], sizes[s], "size");
      end
    table_check("table after refused writes");

    // counters are read-only, and COUNT_CLEAR clears them all
    counter_check("counters before writes");
    write_expect(ADDR_COUNT, 32'hFFFF_FFFF, "COUNT write");
    write_expect(ADDR_COUNT + 12'h7C, 32'hFFFF_FFFF, "COUNT write");
    write_expect(ADDR_EXPORTED, 32'hFFFF_FFFF, "EXPORTED write");
    counter_check("counters after writes");
    counter_clear();
    counter_check("counters after COUNT_CLEAR");

    // every table word, written back to back, then read back to back
    for (int pass = 0; pass < 3; pass++) begin
      ids.delete();
      for (int w = 0; w < 64; w++) begin
        logic [31:0] value;
        case (pass)
          0:       value = {8'(w), ~8'(w), 8'(3 * w + 1), 8'hA5};
          1:       value = ~{8'(w), ~8'(w), 8'(3 * w + 1), 8'hA5};
          default: value = 32'h0;
        endcase
        ids.push_back(u_ahb.push(KIND_SLAVE, 1'b1, 12'(4 * w), value));
        shadow[w] = value & table_word_mask(w);
      end
      foreach (ids[i]) begin
        wait_transfer(ids[i], resp, rdata);
        if (resp != RESP_OKAY) fail($sformatf("TABLE[%0d] write answered %0d", i, resp));
      end
      table_check($sformatf("table pass %0d", pass));
    end

    // a read directly behind a write sees it, also as a SEQ transfer
    ids.delete();
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b1, 12'h004, 32'h1234_5678));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, 12'h004, '0));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b1, 12'h008, 32'h9ABC_DEF0, 3'd2, 2'd3));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, 12'h008, '0, 3'd2, 2'd3));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, ADDR_ID, '0));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, 12'h004, '0, 3'd1));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, ADDR_CONFIG, '0));
    foreach (ids[i]) wait_transfer(ids[i], resp, rdata);
    shadow[1] = 32'h1234_5678;
    shadow[2] = 32'h9ABC_DEF0;
    if (u_ahb.results[ids[1]].rdata !== 32'h1234_5678 || u_ahb.results[ids[1]].resp != RESP_OKAY)
      fail("read behind a write did not see it");
    if (u_ahb.results[ids[3]].rdata !== 32'h9ABC_DEF0 || u_ahb.results[ids[3]].resp != RESP_OKAY)
      fail("SEQ read behind a SEQ write did not see it");
    if (u_ahb.results[ids[4]].rdata !== ID_VALUE || u_ahb.results[ids[4]].resp != RESP_OKAY)
      fail("pipelined ID read failed");
    if (u_ahb.results[ids[5]].resp != RESP_ERROR)
      fail("pipelined halfword read not refused");
    if (u_ahb.results[ids[6]].rdata !== CONFIG_VALUE || u_ahb.results[ids[6]].resp != RESP_OKAY)
      fail("CONFIG read behind an ERROR failed");

    // transfers that are not for this slave, or not transfers, change nothing
    ids.delete();
    ids.push_back(u_ahb.push(KIND_OTHER, 1'b1, 12'h004, 32'hFFFF_0000, 3'd2, 2'd2, ARM_NONE, 3));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, 12'h004, '0));
    ids.push_back(u_ahb.push(KIND_IDLE, 1'b1, 12'h008, 32'h0000_FFFF));
    ids.push_back(u_ahb.push(KIND_OTHER, 1'b0, ADDR_ID, '0, 3'd2, 2'd2, ARM_NONE, 5));
    ids.push_back(u_ahb.push(KIND_SLAVE, 1'b0, 12'h008, '0));
    foreach (ids[i]) wait_transfer(ids[i], resp, rdata);
    if (u_ahb.results[ids[1]].rdata !== 32'h1234_5678)
      fail("a write for another slave changed TABLE[1]");
    if (u_ahb.results[ids[4]].rdata !== 32'h9ABC_DEF0)
      fail("an IDLE transfer changed TABLE[2]");

    // leave the table empty
    write_expect(12'h004, 32'h0, "table clear");
    write_expect(12'h008, 32'h0, "table clear");
    shadow_clear();
    table_check("table at the end of the register test");
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  localparam int OP_END            = 0;
  localparam int OP_PLAY           = 1;
  localparam int OP_WAIT_LANES     = 2;
  localparam int OP_WAIT_IDLE      = 3;
  localparam int OP_WAIT_CYCLES    = 4;
  localparam int OP_CORE_RESET     = 6;
  localparam int OP_FABRIC_RESET   = 7;
  localparam int OP_TABLE_LOAD     = 8;
  localparam int OP_TABLE_CHECK    = 9;
  localparam int OP_COUNTER_CHECK  = 10;
  localparam int OP_COUNTER_CLEAR  = 11;
  localparam int OP_EXPORT         = 12;
  localparam int OP_EXPORT_RATE    = 13;
  localparam int OP_STALL_START    = 14;
  localparam int OP_STALL_STOP     = 15;
  localparam int OP_TABLE_LIVE     = 16;
  localparam int OP_REGISTERS      = 17;
  localparam int OP_RESET_SWEEP    = 18;
  localparam int OP_EXPORTED_LIVE  = 19;
  localparam int OP_TABLE_REWRITE  = 20;
  localparam int OP_BUBBLES        = 21;
  localparam int OP_WATCHDOG       = 22;
  localparam int OP_STALL_FIGURE   = 23;
  localparam int OP_SCAN           = 24;
  localparam int OP_COUNTER_ALIKE  = 25;
  localparam int OP_ALIKE          = 26;
  localparam int OP_LANE_RATE      = 27;
  localparam int OP_HELD_RESET     = 28;
  localparam int OP_TABLE_TOGGLE   = 29;
  localparam int OP_PROMISE        = 30;

  realtime watchdog_limit = 200000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: run still going at %0t", $realtime));
        finish_run();
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < 4 * PROGRAM_LIMIT; i++) program_memory[i] = '0;
    for (int i = 0; i < 64 * TABLE_SETS; i++) table_memory[i] = '0;
    $readmemh($sformatf("tb/vectors/%s_program.hex", test), program_memory);
    $readmemh($sformatf("tb/vectors/%s_tables.hex", test), table_memory);
    shadow_clear();

    // power-up reset, asserted by an edge so that asynchronous resets act
    // before the first clock edge whatever the start state
    //
    // Assertions are off until the reset has reached every flop. An engine's
    // reset passes three flops of the top and one of its own, so the engine's
    // first edges see its start state with its reset low.
    $assertoff;
    #0.1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #99.9;
    $asserton;
    reset_edge_time();
    fabric_rst_n = 1'b1;
    core_rst_n   = 1'b1;
    wait_core_ready();

    for (int pc = 0; pc < PROGRAM_LIMIT; pc++) begin
      int op;
      int a;
      int b;
      int c;
      op = int'(program_memory[4 * pc]);
      a  = int'(program_memory[4 * pc + 1]);
      b  = int'(program_memory[4 * pc + 2]);
      c  = int'(program_memory[4 * pc + 3]);
      if (op == OP_END) break;
      case (op)
        OP_PLAY:          play(a, b, c[0]);
        OP_WAIT_LANES:    wait_lanes();
        OP_WAIT_IDLE:     wait_idle();
        OP_WAIT_CYCLES:   repeat (a) @(negedge core_clk);
        OP_CORE_RESET:    core_reset(a, b);
        OP_FABRIC_RESET:  fabric_reset(a, b);
        OP_TABLE_LOAD:    table_load(a);
        OP_TABLE_CHECK:   table_check("table check");
        OP_COUNTER_CHECK: counter_check($sformatf("counter check %0d", pc));
        OP_COUNTER_CLEAR: counter_clear();
        OP_EXPORT:        export_mode(a, b);
        OP_EXPORT_RATE:   export_rate();
        OP_STALL_START:   stall_start();
        OP_STALL_STOP:    stall_stop(a, b, c);
        OP_STALL_FIGURE:  stall_figure();
        OP_SCAN:          scan_ports(a);
        OP_COUNTER_ALIKE: counter_alike();
        OP_ALIKE:         alike(a);
        OP_TABLE_LIVE:    table_write_live(a);
        OP_REGISTERS:     register_test();
        OP_RESET_SWEEP:   reset_sweep(a, b[0]);
        OP_EXPORTED_LIVE: exported_live();
        OP_TABLE_REWRITE: table_rewrite(a);
        OP_BUBBLES:       bubbles(a, b[0]);
        OP_WATCHDOG:      watchdog_limit = real'(a);
        OP_LANE_RATE:     lane_rate(a, b);
        OP_HELD_RESET:    held_reset(a, b, c);
        OP_TABLE_TOGGLE:  table_toggle(a, b, c);
        OP_PROMISE:       promise(a);
        default:          fail($sformatf("unknown program step %0d", op));
      endcase
    end
    finish_run();
  end

endmodule
