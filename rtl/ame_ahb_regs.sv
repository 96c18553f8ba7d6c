// ============================================================================
// ame_ahb_regs.sv : AHB-Lite slave and fabric side of the crossing
// ============================================================================
module ame_ahb_regs
  import ame_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_sync_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // crossing to the core domain
  input  logic        core_rst_n,
  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE     = 32'h414D_4531;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd4, 8'(KW_COUNT)};

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    CORE_WAIT,
    SETTLE,
    LAUNCH,
    REQUEST,
    ERROR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        core_active;
  logic        acknowledge_sync;
  logic        address_phase;
  logic [1:0]  phase_recent;
  logic        hold_kept;
  logic [9:0]  phase_address;
  logic        phase_write;
  logic        phase_size_ok;
  logic        start;
  logic [9:0]  start_address;
  logic        start_size_ok;
  logic        start_core;
  logic [31:0] fabric_value;
  logic        ready_next;
  logic        response_next;
  logic [31:0] rdata_next;
  logic        request_next;
  logic        load_held;

  // ==========================================================================
  // Synchronizers from the core domain
  // ==========================================================================
  ame_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_active)
  );

  ame_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  // The bus may start a transfer while the synchronized reset is still being
  // released, so an address phase is held through reset and served after it.
  always_ff @(posedge clk) begin
    if (address_phase && (state == IDLE || !rst_n)) begin
      phase_address <= ahb_haddr[11:2];
      phase_write   <= ahb_hwrite;
      phase_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // While the synchronizer output is low, a hold is kept only in the two
  // cycles after its address phase, which cover the synchronizer's delay
  // after the pin rises. An older hold is dropped, since the pin has fallen
  // again after its address phase or the state came up as HOLD.
  always_ff @(posedge clk) begin
    phase_recent <= {phase_recent[0], address_phase};
  end

  assign hold_kept = address_phase || (state == HOLD && (reset_sync_n || |phase_recent));

  // transfer decode
  assign start_address = (state == HOLD) ? phase_address : ahb_haddr[11:2];
  assign start_size_ok = (state == HOLD) ? phase_size_ok : (ahb_hsize == 3'd2);
  assign start_core    = (start_address[9:6] == 4'h0)
                       | (start_address[9:6] == 4'h2 & (~start_address[5] | start_address[4:0] == 5'd0))
                       | (start_address == 10'h0C0);

  always_comb begin
    case (start_address)
      10'h040: fabric_value = ID_VALUE;
      10'h041: fabric_value = CONFIG_VALUE;
      10'h042: fabric_value = {31'd0, ~core_active};
      default: fabric_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  always_comb begin
    state_next    = state;
    ready_next    = ahb_hreadyout;
    response_next = ahb_hresp;
    rdata_next    = ahb_hrdata;
    request_next  = request;
    load_held     = 1'b0;
    start         = 1'b0;

    case (state)
      IDLE: begin
        response_next = 1'b0;
        start         = address_phase;
      end

      HOLD: begin
        start = 1'b1;
      end

      // The request rises two cycles after the held data is loaded. A fabric
      // reset reaches this logic two cycles after the pin, so a write whose
      // data was taken from a master already in reset never launches. After
      // a fabric reset, acknowledge stays high until the core has ended the
      // access that the reset cut, so the launch waits for that access.
      CORE_WAIT: begin
        if (!core_active) begin
          state_next    = ERROR;
          response_next = 1'b1;
        end else if (!acknowledge_sync) begin
          state_next = SETTLE;
          load_held  = 1'b1;
        end
      end

      SETTLE: begin
        state_next = LAUNCH;
      end

      LAUNCH: begin
        if (!core_active) begin
          state_next    = ERROR;
          response_next = 1'b1;
        end else begin
          state_next   = REQUEST;
          request_next = 1'b1;
        end
      end

      REQUEST: begin
        if (acknowledge_sync) begin
          state_next   = IDLE;
          request_next = 1'b0;
          ready_next   = 1'b1;
          rdata_next   = read_data;
        end else if (!core_active) begin
          state_next    = ERROR;
          request_next  = 1'b0;
          response_next = 1'b1;
        end
      end

      ERROR: begin
        state_next = IDLE;
        ready_next = 1'b1;
      end

      default: begin
        state_next    = IDLE;
        ready_next    = 1'b1;
        response_next = 1'b0;
      end
    endcase

    if (start) begin
      if (!start_size_ok || (start_core && !core_active)) begin
        state_next    = ERROR;
        ready_next    = 1'b0;
        response_next = 1'b1;
      end else if (start_core) begin
        state_next    = CORE_WAIT;
        ready_next    = 1'b0;
        response_next = 1'b0;
      end else begin
        state_next    = IDLE;
        ready_next    = 1'b1;
        response_next = 1'b0;
        rdata_next    = fabric_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      request       <= 1'b0;
      if (hold_kept) begin
        state         <= HOLD;
        ahb_hreadyout <= 1'b0;
      end else begin
        state         <= IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      state         <= state_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= response_next;
      ahb_hrdata    <= rdata_next;
      request       <= request_next;
    end
  end

  // ==========================================================================
  // Held data
  // ==========================================================================
  // These registers have no reset. They change only while request and
  // acknowledge are both low, so a fabric reset cannot alter a write that the
  // core side may still be sampling.
  always_ff @(posedge clk) begin
    if (load_held && rst_n) begin
      held_address    <= phase_address;
      held_write      <= phase_write;
      held_write_data <= ahb_hwdata;
    end
  end

endmodule
