// ============================================================================
// ame_tb_ahb.sv : AHB-Lite master with response checks
// ============================================================================
`timescale 1ns/1ps

module ame_tb_ahb (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] cycle,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // ==========================================================================
  // Requests and results
  // ==========================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;

  localparam int KIND_SLAVE = 0;
  localparam int KIND_OTHER = 1;
  localparam int KIND_IDLE  = 2;

  localparam int ARM_NONE   = 0;
  localparam int ARM_FABRIC = 1;
  localparam int ARM_CORE   = 2;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  typedef struct {
    int          id;
    int          kind;
    int          arm;
    int          waits;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } request_t;

  typedef struct {
    bit          done;
    int          resp;
    logic [31:0] rdata;
    logic [63:0] start_cycle;
    logic [63:0] end_cycle;
  } result_t;

  request_t queue[$];
  result_t  results[int];
  int       next_id;
  int       errors;
  int       transfers;
  bit       quiet;

  function automatic void set_quiet(bit value);
    quiet = value;
  endfunction

  // With data_drop set, HWDATA falls to zero with the reset pin, as from a
  // master whose data flop has an asynchronous reset. The slave's own reset
  // comes two edges later.
  bit          data_drop;
  logic [31:0] data_word;

  function automatic void set_data_drop(bit value);
    data_drop = value;
  endfunction

  assign hwdata = (data_drop && !fabric_rst_n) ? '0 : data_word;

  function automatic int push(int kind, logic write, logic [11:0] addr, logic [31:0] wdata,
                              logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                              int arm = ARM_NONE, int waits = 0);
    request_t request;
    result_t  result;
    request.id    = next_id;
    request.kind  = kind;
    request.arm   = arm;
    request.waits = waits;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.trans = trans;
    request.wdata = wdata;
    queue.push_back(request);
    result.done        = 1'b0;
    result.resp        = RESP_OKAY;
    result.rdata       = '0;
    result.start_cycle = '0;
    result.end_cycle   = '0;
    results[next_id]   = result;
    next_id++;
    return request.id;
  endfunction

  function automatic bit done(int id);
    return results[id].done;
  endfunction

  // ==========================================================================
  // Bus phases
  // ==========================================================================

  request_t address;
  request_t data;
  request_t armed_request;
  bit       address_valid;
  bit       data_valid;
  bit       armed;
  int       other_waits;
  bit       error_first;
  int       reset_edges;

  // Copies of the phase state, updated after each edge, drive the bus so
  // that the slave never samples a value written in the same edge.
  request_t bus_address;
  request_t bus_armed_request;
  bit       bus_address_valid;
  bit       bus_armed;
  bit       bus_data_valid;
  int       bus_data_kind;
  int       bus_other_waits;

  // An armed request appears as soon as its reset rises, so that it starts
  // in the first fabric cycle after the release.
  wire      arm_fires = armed && (armed_request.arm == ARM_FABRIC ? fabric_rst_n : core_rst_n);
  wire      bus_arm_fires = bus_armed
                            && (bus_armed_request.arm == ARM_FABRIC ? fabric_rst_n : core_rst_n);

  always_comb begin
    request_t shown;
    bit       showing;
    showing = 1'b0;
    shown   = bus_address;
    if (bus_address_valid) begin
      showing = 1'b1;
    end else if (bus_arm_fires) begin
      showing = 1'b1;
      shown   = bus_armed_request;
    end
    hsel   = showing && shown.kind != KIND_OTHER;
    haddr  = showing ? shown.addr : 12'h0;
    htrans = showing ? (shown.kind == KIND_IDLE ? TRANS_IDLE : shown.trans) : TRANS_IDLE;
    hwrite = showing && shown.write;
    hsize  = showing ? shown.size : 3'd2;
    if (bus_data_valid && bus_data_kind == KIND_OTHER) hready = (bus_other_waits == 0);
    else if (bus_data_valid)                           hready = hreadyout;
    else                                               hready = 1'b1;
  end

  function automatic void finish(int id, int resp, logic [31:0] rdata);
    results[id].done      = 1'b1;
    results[id].resp      = resp;
    results[id].rdata     = rdata;
    results[id].end_cycle = cycle;
    transfers++;
  endfunction

  initial begin
    data_word     = '0;
    data_drop     = 1'b0;
    next_id       = 0;
    errors        = 0;
    transfers     = 0;
    quiet         = 1'b0;
    address_valid = 1'b0;
    data_valid    = 1'b0;
    armed         = 1'b0;
    other_waits   = 0;
    error_first   = 1'b0;
    reset_edges   = 0;
    address       = '{default: '0};
    data          = '{default: '0};
    armed_request = '{default: '0};
    bus_address       = '{default: '0};
    bus_armed_request = '{default: '0};
    bus_address_valid = 1'b0;
    bus_armed         = 1'b0;
    bus_data_valid    = 1'b0;
    bus_data_kind     = 0;
    bus_other_waits   = 0;
  end

  always @(posedge fabric_clk) begin
    bit       bus_ready;
    bit       slave_data;
    request_t shown;
    bit       showing;

    // fabric reset ends every transfer on the bus
    if (!fabric_rst_n) begin
      if (reset_edges < 2) reset_edges++;
      if (reset_edges >= 2 && (!hreadyout || hresp)) begin
        $display("ERROR ahb: slave not idle during fabric reset at %0t", $realtime);
        errors++;
      end
      if (address_valid) finish(address.id, RESP_ABORTED, '0);
      if (data_valid)    finish(data.id, RESP_ABORTED, '0);
      address_valid = 1'b0;
      data_valid    = 1'b0;
      error_first   = 1'b0;
      data_word    <= '0;
    end else begin
      reset_edges = 0;
      bus_ready   = hready;
      slave_data  = data_valid && data.kind == KIND_SLAVE;

      // two-cycle ERROR, the first with hreadyout low
      if (quiet) begin
        // ports undefined while scan_en is high
      end else if (error_first && !(hresp && hreadyout)) begin
        $display("ERROR ahb: second ERROR cycle missing at %0t", $realtime);
        errors++;
      end
      if (!quiet && slave_data && hresp && hreadyout && !error_first) begin
        $display("ERROR ahb: one-cycle ERROR response at %0t", $realtime);
        errors++;
      end
      if (!quiet && !slave_data && (!hreadyout || hresp)) begin
        $display("ERROR ahb: hreadyout low or hresp high with no transfer at %0t (haddr %03h)",
                 $realtime, data.addr);
        errors++;
      end
      error_first = slave_data && hresp && !hreadyout;

      // data phase
      if (data_valid) begin
        if (data.kind == KIND_OTHER) begin
          if (other_waits == 0) begin
            finish(data.id, RESP_OKAY, '0);
            data_valid = 1'b0;
          end else begin
            other_waits--;
          end
        end else if (data.kind == KIND_IDLE) begin
          finish(data.id, RESP_OKAY, '0);
          data_valid = 1'b0;
        end else if (hreadyout) begin
          finish(data.id, hresp ? RESP_ERROR : RESP_OKAY, hrdata);
          data_valid = 1'b0;
        end
      end

      // address phase
      showing = address_valid || arm_fires;
      shown   = address_valid ? address : armed_request;
      if (showing && bus_ready) begin
        data       = shown;
        data_valid = 1'b1;
        results[shown.id].start_cycle = cycle;
        other_waits = shown.waits;
        data_word <= shown.wdata;
        if (!address_valid) armed = 1'b0;
        address_valid = 1'b0;
      end else if (showing && !address_valid) begin
        address       = armed_request;
        address_valid = 1'b1;
        armed         = 1'b0;
      end

      // next request
      if (!address_valid && !armed && queue.size() != 0) begin
        if (queue[0].arm != ARM_NONE) begin
          armed_request = queue.pop_front();
          armed         = 1'b1;
        end else begin
          address       = queue.pop_front();
          address_valid = 1'b1;
        end
      end
    end

    // an armed request waits through the reset it belongs to
    if (!fabric_rst_n && !armed && queue.size() != 0 && queue[0].arm != ARM_NONE) begin
      armed_request = queue.pop_front();
      armed         = 1'b1;
    end

    bus_address       <= address;
    bus_armed_request <= armed_request;
    bus_address_valid <= address_valid;
    bus_armed         <= armed;
    bus_data_valid    <= data_valid;
    bus_data_kind     <= data.kind;
    bus_other_waits   <= other_waits;
  end

endmodule
