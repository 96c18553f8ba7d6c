// ============================================================================
// ame_four_state_tb.sv : unknown control outputs after reset, Icarus
// ============================================================================
`timescale 1ns/1ps

module ame_four_state_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD_NS   = 0.96;
  localparam real FABRIC_PERIOD_NS = 4.0;
  localparam real FABRIC_PHASE_NS  = 0.13;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  real core_reset_ns;
  real fabric_reset_ns;
  int  idle_cycles;
  int  drain_cycles;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [3:0][255:0] lane_tdata;
  logic [3:0][31:0]  lane_tkeep;
  logic [3:0]        lane_tlast;
  logic [3:0][7:0]   lane_flow;
  logic [3:0]        lane_dir;
  logic [3:0][31:0]  lane_seq;
  logic [3:0][2:0]   lane_hint;
  logic [3:0]        lane_tvalid;
  logic [3:0]        lane_tready;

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

  logic [39:0]  scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (40'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Unknown output checks
  // ==========================================================================

  bit        core_released   = 1'b0;
  bit        fabric_released = 1'b0;
  int        core_cycle      = 0;
  int        fabric_cycle    = 0;
  int        failures        = 0;
  string     first_failure   = "";
  bit [31:0] reported;

  // Each output is reported once, at the first cycle in which it is unknown
  task automatic check(input int index, input string name, input int width,
                       input logic [7:0] value, input string clock, input int cycle);
    string bits;
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      failures++;
      bits = $sformatf("%b", value);
      $display("UNKNOWN %-22s %s at %s cycle %0d after release (%0.2f ns)",
               name, bits.substr(8 - width, 7), clock, cycle, $realtime);
      if (first_failure == "") begin
        first_failure = $sformatf("%s at %s cycle %0d", name, clock, cycle);
      end
    end
  endtask

  // Outputs are sampled at the falling edge, half a cycle after they change
  always @(negedge core_clk) begin
    if (core_released) begin
      core_cycle++;
      check(0,  "lane0_tready",          1, lane_tready[0],             "core", core_cycle);
      check(1,  "lane1_tready",          1, lane_tready[1],             "core", core_cycle);
      check(2,  "lane2_tready",          1, lane_tready[2],             "core", core_cycle);
      check(3,  "lane3_tready",          1, lane_tready[3],             "core", core_cycle);
      check(4,  "exp_tvalid",            1, exp_tvalid,                 "core", core_cycle);
      check(5,  "u_engine0.in_tready",   1, dut.u_engine0.in_tready,    "core", core_cycle);
      check(6,  "u_engine0.rec_tvalid",  1, dut.u_engine0.rec_tvalid,   "core", core_cycle);
      check(7,  "u_engine0.rec_tlast",   1, dut.u_engine0.rec_tlast,    "core", core_cycle);
      check(8,  "u_engine0.evt_pulse",   8, dut.u_engine0.evt_pulse,    "core", core_cycle);
      check(9,  "u_engine1.in_tready",   1, dut.u_engine1.in_tready,    "core", core_cycle);
      check(10, "u_engine1.rec_tvalid",  1, dut.u_engine1.rec_tvalid,   "core", core_cycle);
      check(11, "u_engine1.rec_tlast",   1, dut.u_engine1.rec_tlast,    "core", core_cycle);
      check(12, "u_engine1.evt_pulse",   8, dut.u_engine1.evt_pulse,    "core", core_cycle);
      check(13, "u_engine2.in_tready",   1, dut.u_engine2.in_tready,    "core", core_cycle);
      check(14, "u_engine2.rec_tvalid",  1, dut.u_engine2.rec_tvalid,   "core", core_cycle);
      check(15, "u_engine2.rec_tlast",   1, dut.u_engine2.rec_tlast,    "core", core_cycle);
      check(16, "u_engine2.evt_pulse",   8, dut.u_engine2.evt_pulse,    "core", core_cycle);
      check(17, "u_engine3.in_tready",   1, dut.u_engine3.in_tready,    "core", core_cycle);
      check(18, "u_engine3.rec_tvalid",  1, dut.u_engine3.rec_tvalid,   "core", core_cycle);
      check(19, "u_engine3.rec_tlast",   1, dut.u_engine3.rec_tlast,    "core", core_cycle);
      check(20, "u_engine3.evt_pulse",   8, dut.u_engine3.evt_pulse,    "core", core_cycle);
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_released) begin
      fabric_cycle++;
      check(21, "ahb_hreadyout",         1, ahb_hreadyout, "fabric", fabric_cycle);
      check(22, "ahb_hresp",             1, ahb_hresp,     "fabric", fabric_cycle);
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  int ahb_errors = 0;
  bit ahb_data_phase = 1'b0;

  // single slave, so the bus ready follows the slave in a data phase
  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  task automatic ahb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_haddr  <= address;
    ahb_hsize  <= 3'd2;
    @(posedge fabric_clk);
    ahb_hsel       <= 1'b0;
    ahb_htrans     <= TRANS_IDLE;
    ahb_hwdata     <= data;
    ahb_data_phase <= 1'b1;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fabric_clk);
    end
    ahb_data_phase <= 1'b0;
    if (ahb_hresp !== 1'b0) begin
      ahb_errors++;
      $display("NOTE ahb: ERROR response at %03h", address);
    end
    if (!write) begin
      $display("NOTE ahb: read %03h = %08h", address, ahb_hrdata);
    end
  endtask

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  localparam logic [2:0] HINT_PLAIN   = 3'd0;
  localparam logic [2:0] HINT_HTTP    = 3'd1;
  localparam logic [2:0] HINT_TLS     = 3'd2;
  localparam logic [2:0] HINT_DNS_UDP = 3'd3;
  localparam logic [2:0] HINT_DNS_TCP = 3'd4;

  // Each lane gives a DNS name over UDP and over TCP, an HTTP method,
  // target, Host value and status, and a TLS server name.
  localparam int RECORDS_EXPECTED = 4 * 7;

  event traffic_start;
  int   lanes_done = 0;
  int   records    = 0;

  for (genvar n = 0; n < 4; n++) begin : g_lane

    logic [7:0] bytes [0:2047];
    int         length;
    logic [31:0] tcp_seq;

    task automatic put_text(input string text);
      for (int i = 0; i < text.len(); i++) begin
        bytes[length] = text[i];
        length++;
      end
    endtask

    task automatic put_byte(input logic [7:0] value);
      bytes[length] = value;
      length++;
    endtask

    // One segment from bytes[0:length-1], a beat a cycle
    task automatic send(input logic [7:0] flow, input logic dir, input logic [31:0] seq,
                        input logic [2:0] hint);
      int beats;
      beats = (length + 31) / 32;
      for (int beat = 0; beat < beats; beat++) begin
        for (int i = 0; i < 32; i++) begin
          lane_tdata[n][8*i +: 8] <= (32*beat + i < length) ? bytes[32*beat + i] : 8'h00;
          lane_tkeep[n][i]        <= (32*beat + i < length);
        end
        lane_tlast[n]  <= (beat == beats - 1);
        lane_flow[n]   <= flow;
        lane_dir[n]    <= dir;
        lane_seq[n]    <= seq;
        lane_hint[n]   <= hint;
        lane_tvalid[n] <= 1'b1;
        @(posedge core_clk);
        while (lane_tready[n] !== 1'b1) begin
          @(posedge core_clk);
        end
      end
      lane_tvalid[n] <= 1'b0;
      lane_tlast[n]  <= 1'b0;
    endtask

    task automatic dns_query(input string label);
      length = 0;
      put_byte(8'h12);
      put_byte(8'h34 + n);
      put_byte(8'h01);
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'h01);
      for (int i = 0; i < 6; i++) put_byte(8'h00);
      put_byte(label.len());
      put_text(label);
      put_byte(8'd7);
      put_text("example");
      put_byte(8'd3);
      put_text("com");
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'h01);
      put_byte(8'h00);
      put_byte(8'h01);
    endtask

    task automatic client_hello(input string name);
      length = 0;
      put_byte(8'h16);
      put_byte(8'h03);
      put_byte(8'h01);
      put_byte(8'h00);
      put_byte(8'd56 + name.len());
      put_byte(8'h01);
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'd52 + name.len());
      put_byte(8'h03);
      put_byte(8'h03);
      for (int i = 0; i < 32; i++) put_byte(8'h40 + i);
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'h02);
      put_byte(8'h13);
      put_byte(8'h01);
      put_byte(8'h01);
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'd9 + name.len());
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(8'd5 + name.len());
      put_byte(8'h00);
      put_byte(8'd3 + name.len());
      put_byte(8'h00);
      put_byte(8'h00);
      put_byte(name.len());
      put_text(name);
    endtask

    initial begin
      lane_tdata[n]  = '0;
      lane_tkeep[n]  = '0;
      lane_tlast[n]  = 1'b0;
      lane_flow[n]   = '0;
      lane_dir[n]    = 1'b0;
      lane_seq[n]    = '0;
      lane_hint[n]   = '0;
      lane_tvalid[n] = 1'b0;

      @(traffic_start);
      @(posedge core_clk);

      // flush segment, discarded after the reset
      dns_query("flush");
      send(8'd0, 1'b0, 32'd0, HINT_DNS_UDP);

      // DNS over UDP
      dns_query("www");
      send(8'd1 + n, 1'b0, 32'd0, HINT_DNS_UDP);

      // HTTP request in two segments of one stream, then its response
      tcp_seq = 32'h1000_0000 * n;
      length  = 0;
      put_text("GET /index.html HTTP/1.1\015\nHo");
      send(8'd20, 1'b0, tcp_seq, HINT_HTTP);
      tcp_seq += length;
      length  = 0;
      put_text("st: www.example.com\015\nAccept: */*\015\n\015\n");
      send(8'd20, 1'b0, tcp_seq, HINT_HTTP);
      length = 0;
      put_text("HTTP/1.1 200 OK\015\nContent-Length: 0\015\n\015\n");
      send(8'd21, 1'b1, 32'h2000, HINT_HTTP);

      // TLS ClientHello, then a stream that is not TLS
      client_hello("shop.example.net");
      send(8'd30, 1'b0, 32'h3000, HINT_TLS);
      length = 0;
      put_text("no handshake here");
      send(8'd31, 1'b0, 32'h3100, HINT_TLS);

      // DNS over TCP, with its length prefix
      dns_query("mail");
      for (int i = length - 1; i >= 0; i--) bytes[i + 2] = bytes[i];
      bytes[0] = 8'h00;
      bytes[1] = length;
      length += 2;
      send(8'd40, 1'b0, 32'h4000, HINT_DNS_TCP);

      // plain payload, back to back on one flow
      length = 0;
      for (int i = 0; i < 80; i++) put_byte(8'(i * 37 + n));
      send(8'd50, 1'b0, 32'h5000, HINT_PLAIN);
      send(8'd50, 1'b0, 32'h5050, HINT_PLAIN);

      lanes_done++;
    end

  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns)) core_reset_ns = 32.0;
    if (!$value$plusargs("fabric_reset_ns=%f", fabric_reset_ns)) fabric_reset_ns = 32.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 300;
    if (!$value$plusargs("drain_cycles=%d", drain_cycles)) drain_cycles = 300;
    reported = '0;

    exp_tready = 1'b1;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;

    // A reset of zero length is never asserted, and its domain starts unknown
    fork
      begin
        if (core_reset_ns > 0.0) begin
          core_rst_n = 1'b0;
          #(core_reset_ns);
          @(negedge core_clk);
          #0.1;
        end
        core_rst_n    = 1'b1;
        core_released = 1'b1;
        $display("NOTE core reset released at %0.2f ns", $realtime);
      end
      begin
        if (fabric_reset_ns > 0.0) begin
          fabric_rst_n = 1'b0;
          #(fabric_reset_ns);
          @(negedge core_clk);
          #0.1;
        end
        fabric_rst_n    = 1'b1;
        fabric_released = 1'b1;
        $display("NOTE fabric reset released at %0.2f ns", $realtime);
      end
    join

    // idle inputs
    repeat (idle_cycles) @(posedge core_clk);

    // keyword table: GET as method, Host in any case, HTTP as status, delimiters
    ahb_transfer(1'b1, 12'h000, 32'h2054_4547);
    ahb_transfer(1'b1, 12'h004, 32'h7473_6F48);
    ahb_transfer(1'b1, 12'h008, 32'h5054_5448);
    ahb_transfer(1'b1, 12'h060, 32'hFFFF_FFFF);
    ahb_transfer(1'b1, 12'h064, 32'hDFDF_DFDF);
    ahb_transfer(1'b1, 12'h068, 32'hFFFF_FFFF);
    ahb_transfer(1'b1, 12'h0C0, 32'h0000_0039);
    ahb_transfer(1'b1, 12'h0C8, 32'h3A0A_0D20);
    ahb_transfer(1'b0, 12'h100, 32'h0);

    // segments on all lanes, with the export held for a while
    ->traffic_start;
    repeat (40) @(posedge core_clk);
    exp_tready <= 1'b0;
    repeat (60) @(posedge core_clk);
    exp_tready <= 1'b1;
    wait (lanes_done == 4);
    repeat (drain_cycles) @(posedge core_clk);

    ahb_transfer(1'b0, 12'h200, 32'h0);
    ahb_transfer(1'b0, 12'h280, 32'h0);
    repeat (4) @(posedge core_clk);

    $display("NOTE %0d core and %0d fabric cycles checked after release, %0d of %0d records exported",
             core_cycle, fabric_cycle, records, RECORDS_EXPECTED);
    if (failures != 0) begin
      $display("FOUR-STATE FAIL: first unknown output %s", first_failure);
    end else if (ahb_errors != 0) begin
      $display("FOUR-STATE FAIL: %0d register transfers ended with ERROR", ahb_errors);
    end else if (records != RECORDS_EXPECTED) begin
      $display("FOUR-STATE FAIL: %0d records exported, %0d expected", records, RECORDS_EXPECTED);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Export count and watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (exp_tvalid === 1'b1 && exp_tready === 1'b1) begin
      records++;
    end
  end

  initial begin
    #20000;
    if (first_failure == "") begin
      $display("FOUR-STATE FAIL: watchdog at %0.2f ns", $realtime);
    end else begin
      $display("FOUR-STATE FAIL: watchdog at %0.2f ns, first unknown output %s",
               $realtime, first_failure);
    end
    $finish;
  end

endmodule
