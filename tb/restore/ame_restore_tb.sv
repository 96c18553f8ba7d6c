// ============================================================================
// ame_restore_tb.sv : context restore latency of one engine
// ============================================================================
`timescale 1ns/1ps

module ame_restore_tb
  import ame_pkg::*;
#(
  parameter int LIMIT         = 4,
  parameter int CONTEXT_DELAY = 0
);

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic         in_tlast;
  logic [7:0]   in_flow;
  logic         in_dir;
  logic [31:0]  in_seq;
  logic [2:0]   in_hint;
  logic         in_tvalid;
  logic         in_tready;
  logic [191:0] rec_tdata;
  logic         rec_tlast;
  logic         rec_tvalid;
  logic [7:0]   evt_pulse;
  logic [7:0]   scan_out;
  int           cycle = 0;

  always #0.48 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  ame_engine dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .in_tdata   (in_tdata),
    .in_tkeep   (in_tkeep),
    .in_tlast   (in_tlast),
    .in_flow    (in_flow),
    .in_dir     (in_dir),
    .in_seq     (in_seq),
    .in_hint    (in_hint),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .rec_tdata  (rec_tdata),
    .rec_tlast  (rec_tlast),
    .rec_tvalid (rec_tvalid),
    .rec_tready (1'b1),
    .cfg_valid  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_data   (32'd0),
    .evt_pulse  (evt_pulse),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Segment list
  // ==========================================================================
  // The first segment is discarded after the reset and is not measured.
  // Flow 5 comes back to back, flow 9 returns while its write-back is still
  // in the buffer, and a random mix of hints, flows and lengths follows.
  typedef struct {
    logic [7:0]  flow;
    logic [2:0]  hint;
    int          length;
  } segment_t;

  segment_t    schedule [$];
  logic [31:0] next_seq [256];

  function automatic void add(input logic [7:0] flow, input logic [2:0] hint, input int length);
    segment_t item;

    item.flow   = flow;
    item.hint   = hint;
    item.length = length;
    schedule.push_back(item);
  endfunction

  initial begin
    logic [2:0] hints [5];

    hints = '{HINT_TLS, HINT_HTTP, HINT_DNS_TCP, HINT_DNS_UDP, HINT_NONE};

    add(8'd200, HINT_NONE, 4);
    add(8'd5, HINT_TLS, 20);
    add(8'd5, HINT_TLS, 40);
    add(8'd5, HINT_TLS, 8);
    add(8'd9, HINT_HTTP, 2);
    add(8'd7, HINT_DNS_TCP, 70);
    add(8'd9, HINT_HTTP, 33);
    add(8'd9, HINT_HTTP, 1);
    add(8'd7, HINT_DNS_TCP, 16);
    add(8'd11, HINT_DNS_UDP, 40);
    add(8'd5, HINT_TLS, 64);
    for (int i = 0; i < 400; i++) begin
      add(8'($urandom_range(0, 15)), hints[$urandom_range(0, 4)], $urandom_range(1, 100));
    end
  end

  // ==========================================================================
  // Lane driver, segments back to back
  // ==========================================================================
  int segment;
  int offset;

  always_comb begin
    int remaining;

    remaining = (segment < schedule.size()) ? schedule[segment].length - offset : 0;
    in_tvalid = rst_n && segment < schedule.size();
    in_tlast  = remaining <= 32;
    in_tkeep  = (remaining >= 32) ? '1 : (32'd1 << remaining) - 32'd1;
    in_flow   = (segment < schedule.size()) ? schedule[segment].flow : '0;
    in_hint   = (segment < schedule.size()) ? schedule[segment].hint : '0;
    in_dir    = 1'b0;
    in_seq    = next_seq[in_flow];
    for (int i = 0; i < 32; i++) begin
      in_tdata[8*i +: 8] = 8'(segment * 7 + offset + i);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      segment <= 0;
      offset  <= 0;
    end else if (in_tvalid && in_tready) begin
      if (in_tlast) begin
        next_seq[in_flow] <= next_seq[in_flow] + 32'(schedule[segment].length);
        segment <= segment + 1;
        offset  <= 0;
      end else begin
        offset <= offset + 32;
      end
    end
  end

  // ==========================================================================
  // Entry flags
  // ==========================================================================
  // The final netlist keeps the ingress's entry flags only as flops, so both
  // builds read the registers. An entry's valid flag rises at the edge that
  // allocates it, and that edge clears its ready flag.
  logic [SEGMENT_SLOTS-1:0] entry_valid;
  logic [SEGMENT_SLOTS-1:0] entry_ready;
  logic                     read_linked;

`ifdef GATE_LEVEL
  `include "restore_probes.svh"
`else
  assign entry_valid  = dut.u_ingress.entry_valid;
  assign entry_ready  = dut.u_ingress.entry_ready;
  assign read_linked  = dut.u_ingress.read_linked;
`endif

  // ==========================================================================
  // Latency: accept edge of the first beat to the first edge at which the
  // segment's context is ready at the parse unit views
  // ==========================================================================
  int                        accepted [$];
  int                        accepted_segment [$];
  int                        started  [SEGMENT_SLOTS];
  int                        started_segment [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]  waiting = '0;
  logic [SEGMENT_SLOTS-1:0]  valid_seen = '0;
  logic [SEGMENT_SLOTS-1:0]  ready_seen [CONTEXT_DELAY+1];
  logic                      first_beat = 1'b1;
  int                        measured = 0;
  int                        worst = 0;
  int                        best = 1000;
  int                        linked = 0;
  int                        by_latency [int];

  assign ready_seen[0] = entry_ready;

  for (genvar d = 1; d <= CONTEXT_DELAY; d++) begin : g_delay
    always @(posedge clk) begin
      ready_seen[d] <= ready_seen[d-1];
    end
  end

  always @(posedge clk) begin
    valid_seen <= entry_valid;
    if (rst_n) begin
      for (int s = 0; s < SEGMENT_SLOTS; s++) begin
        if (waiting[s] && ready_seen[CONTEXT_DELAY][s]) begin
          waiting[s] <= 1'b0;
          measured   <= measured + 1;
          by_latency[cycle - started[s]]++;
          $display("SEGMENT %0d flow %0d hint %0d entry %0d latency %0d", started_segment[s],
                   schedule[started_segment[s]].flow, schedule[started_segment[s]].hint, s, cycle - started[s]);
          if (cycle - started[s] > worst) begin
            worst <= cycle - started[s];
          end
          if (cycle - started[s] < best) begin
            best <= cycle - started[s];
          end
        end
        if (entry_valid[s] && !valid_seen[s]) begin
          waiting[s]         <= 1'b1;
          started[s]         <= accepted.pop_front();
          started_segment[s] <= accepted_segment.pop_front();
        end
      end
      if (read_linked) begin
        linked <= linked + 1;
      end
      if (in_tvalid && in_tready) begin
        if (first_beat && segment != 0) begin
          accepted.push_back(cycle);
          accepted_segment.push_back(segment);
        end
        first_beat <= in_tlast;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    for (int f = 0; f < 256; f++) begin
      next_seq[f] = 32'(f) << 20;
    end
    repeat (8) @(posedge clk);

    // Flags left set by the reset, or probes of the wrong sense, would pass
    // segments that were never restored.
    if (entry_valid != '0 || entry_ready != '0 || read_linked != 1'b0) begin
      $display("ERROR entry flags not clear after reset: valid %b ready %b linked %b",
               entry_valid, entry_ready, read_linked);
      $display("FAIL");
      $fatal(1);
    end
    #0.1 rst_n = 1'b1;
    wait (segment == schedule.size());
    repeat (200) @(posedge clk);
    $display("NOTE %0d segments sent, %0d measured", schedule.size() - 1, measured);
    $display("NOTE %0d segments took the state of an older entry of their flow", linked);
    foreach (by_latency[latency]) begin
      $display("NOTE %0d segments restored in %0d cycles", by_latency[latency], latency);
    end
    $display("NOTE restore latency at least %0d cycles, run ended at cycle %0d", best, cycle);
    $display("FIGURE restore_latency_max %0d", worst);
    if (measured != schedule.size() - 1 || worst > LIMIT || waiting != '0) begin
      $display("ERROR restore latency above %0d cycles or segments never restored", LIMIT);
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR time limit");
    $display("FAIL");
    $fatal(1);
  end

endmodule
