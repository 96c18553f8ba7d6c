// ============================================================================
// ame_lockstep_tb.sv : HTTP scanner RTL against its synthesized netlist
// ============================================================================
module ame_lockstep_tb;
  import ame_pkg::*;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // ==========================================================================
  // Inputs, driven alike into both
  // ==========================================================================
  logic                    rst;
  logic                    hand_valid;
  logic [SEGMENT_BITS-1:0] hand_segment;
  unit_view_t              view;
  logic                    first_limit;
  logic [4:0]              first_limit_lane;
  logic                    hits_valid;
  logic                    hits_first;
  hits_t                   hits;
  logic                    edge_valid;
  logic                    edge_http;
  logic [2:0]              edge_method;
  logic [2:0]              edge_host;
  logic [2:0]              edge_status;
  logic                    event_pop;

  // ==========================================================================
  // Outputs of the RTL (rtl_) and of the netlist (net_)
  // ==========================================================================
  logic [SEGMENT_BITS-1:0] rtl_view_segment,     net_view_segment;
  logic                    rtl_state_valid,      net_state_valid;
  logic [SEGMENT_BITS-1:0] rtl_state_segment,    net_state_segment;
  logic [STATE_BITS-1:0]   rtl_state_value,      net_state_value;
  logic                    rtl_event_valid,      net_event_valid;
  field_event_t            rtl_event_head,       net_event_head;
  logic                    rtl_event_next_valid, net_event_next_valid;
  logic [6:0]              rtl_event_next_beat,  net_event_next_beat;
  logic                    rtl_empty_valid,      net_empty_valid;
  logic [SEGMENT_BITS-1:0] rtl_empty_segment,    net_empty_segment;
  logic                    rtl_empty_tail,       net_empty_tail;
  logic                    rtl_progress_valid,   net_progress_valid;
  logic [SEGMENT_BITS-1:0] rtl_progress_segment, net_progress_segment;
  logic [6:0]              rtl_progress_passed,  net_progress_passed;

  ame_http_scanner u_rtl (
    .clk, .rst, .scan_en (1'b0), .hand_valid, .hand_segment, .view,
    .first_limit, .first_limit_lane, .hits_valid, .hits_first, .hits,
    .edge_valid, .edge_http, .edge_method, .edge_host, .edge_status, .event_pop,
    .view_segment     (rtl_view_segment),
    .state_valid      (rtl_state_valid),
    .state_segment    (rtl_state_segment),
    .state_value      (rtl_state_value),
    .event_valid      (rtl_event_valid),
    .event_head       (rtl_event_head),
    .event_next_valid (rtl_event_next_valid),
    .event_next_beat  (rtl_event_next_beat),
    .empty_valid      (rtl_empty_valid),
    .empty_segment    (rtl_empty_segment),
    .empty_tail       (rtl_empty_tail),
    .progress_valid   (rtl_progress_valid),
    .progress_segment (rtl_progress_segment),
    .progress_passed  (rtl_progress_passed)
  );

  \ame_http_scanner$ame_engine.u_http_scanner u_net (
    .clk, .rst, .scan_en (1'b0), .hand_valid, .hand_segment, .view,
    .first_limit, .first_limit_lane, .hits_valid, .hits_first, .hits,
    .edge_valid, .edge_http, .edge_method, .edge_host, .edge_status, .event_pop,
    .view_segment     (net_view_segment),
    .state_valid      (net_state_valid),
    .state_segment    (net_state_segment),
    .state_value      (net_state_value),
    .event_valid      (net_event_valid),
    .event_head       (net_event_head),
    .event_next_valid (net_event_next_valid),
    .event_next_beat  (net_event_next_beat),
    .empty_valid      (net_empty_valid),
    .empty_segment    (net_empty_segment),
    .empty_tail       (net_empty_tail),
    .progress_valid   (net_progress_valid),
    .progress_segment (net_progress_segment),
    .progress_passed  (net_progress_passed)
  );

  // ==========================================================================
  // Random stimulus
  // ==========================================================================
  // Every input bit is free in every cycle, with the valid and pop rates set
  // by the mode, so the slot count also runs past its specified range.
  function automatic logic [1023:0] random_bits();
    logic [1023:0] bits;
    for (int word = 0; word < 32; word++) bits[word*32 +: 32] = $urandom;
    return bits;
  endfunction

  int mode;

  task automatic drive(int cycle);
    int hand_rate;
    hand_rate        = (mode == 0) ? 8 : (mode == 1) ? 2 : 1;
    rst              = cycle < 20 || $urandom % 5000 == 0;
    hand_valid       = $urandom % hand_rate == 0;
    hand_segment     = $urandom;
    view             = unit_view_t'(random_bits());
    first_limit      = $urandom % 16 == 0;
    first_limit_lane = $urandom;
    hits_valid       = $urandom % 2 == 0;
    hits_first       = $urandom % 4 == 0;
    hits             = hits_t'(random_bits());
    edge_valid       = $urandom % 2 == 0;
    edge_http        = $urandom;
    edge_method      = $urandom;
    edge_host        = $urandom;
    edge_status      = $urandom;
    event_pop        = (mode == 2) ? $urandom % 8 == 0 : $urandom % 3 != 0;
    if (mode == 2 && (cycle / 500) % 2 == 1) begin
      hand_valid = 1'b0;
      event_pop  = $urandom % 2 == 0;
    end
  endtask

  // ==========================================================================
  // Compare
  // ==========================================================================
  // Data outputs are compared while their valid is high, since registers
  // without reset start apart until first written.
  int errors;

  function automatic void differ(int cycle, string name);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s differs", cycle, name);
  endfunction

  function automatic void compare(int cycle);
    if (rtl_view_segment !== net_view_segment) differ(cycle, "view_segment");
    if (rtl_state_valid !== net_state_valid) differ(cycle, "state_valid");
    else if (rtl_state_valid && {rtl_state_segment, rtl_state_value} !== {net_state_segment, net_state_value})
      differ(cycle, "state_segment, state_value");
    if (rtl_event_valid !== net_event_valid) differ(cycle, "event_valid");
    else if (rtl_event_valid && rtl_event_head !== net_event_head) differ(cycle, "event_head");
    if (rtl_event_next_valid !== net_event_next_valid) differ(cycle, "event_next_valid");
    else if (rtl_event_next_valid && rtl_event_next_beat !== net_event_next_beat) differ(cycle, "event_next_beat");
    if (rtl_empty_valid !== net_empty_valid) differ(cycle, "empty_valid");
    else if (rtl_empty_valid && {rtl_empty_segment, rtl_empty_tail} !== {net_empty_segment, net_empty_tail})
      differ(cycle, "empty_segment, empty_tail");
    if (rtl_progress_valid !== net_progress_valid) differ(cycle, "progress_valid");
    else if (rtl_progress_valid && {rtl_progress_segment, rtl_progress_passed} !== {net_progress_segment, net_progress_passed})
      differ(cycle, "progress_segment, progress_passed");
  endfunction

  initial begin
    int cycles;
    int seed;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;

    // inputs change after the rising edge, outputs are read before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive(cycle);
      #1.8;
      if (cycle > 40) compare(cycle);
      #0.2;
    end

    $display("mode %0d seed %0d: %0d cycles, %0d differences", mode, seed, cycles, errors);
    if (errors == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
    $finish;
  end

endmodule
