// ============================================================================
// ame_beat_buffer.sv : shared beat buffer for the walkers and the builder
// ============================================================================
module ame_beat_buffer
  import ame_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // write at the lookup stage
  input  logic                                write_valid,
  input  logic [255:0]                        write_data,
  input  logic [5:0]                          write_count,
  input  logic                                write_last,
  input  logic [SEGMENT_BITS-1:0]             write_segment,
  input  logic [5:0]                          write_index,
  output logic [BEAT_BITS-1:0]                write_slot,

  // walker read port, one grant a cycle
  input  logic [READERS-1:0]                  read_request,
  input  logic [READERS-1:0][BEAT_BITS-1:0]   read_slot,
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] read_segment,
  input  logic [READERS-1:0][5:0]             read_index,
  output logic [READERS-1:0]                  read_grant,
  output beat_t                               read_beat,

  // builder read port
  input  logic [BEAT_BITS-1:0]                build_slot,
  input  logic [SEGMENT_BITS-1:0]             build_segment,
  input  logic [5:0]                          build_index,
  output logic                                build_present,
  output beat_t                               build_beat,

  // release by the builder
  input  logic [SEGMENT_BITS-1:0]             free_segment,
  input  logic [6:0]                          free_limit,
  input  logic                                kill_valid,
  input  logic [SEGMENT_BITS-1:0]             kill_segment,
  output logic                                beat_freed
);

  beat_t [BEAT_SLOTS-1:0] slot;
  logic [BEAT_SLOTS-1:0]  occupied;
  logic [BEAT_SLOTS-1:0]  dead;
  logic [BEAT_BITS-1:0]   oldest;
  logic [READERS-1:0]     present;
  logic [READERS-1:0]     priority_mask;
  logic [READERS-1:0]     masked;
  logic [BEAT_BITS-1:0]   granted_slot;
  logic                   free_now;

  // ==========================================================================
  // Slot storage, one clock gate each
  // ==========================================================================
  for (genvar s = 0; s < BEAT_SLOTS; s++) begin : g_slot
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_slot == BEAT_BITS'(s)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    beat_t stored;

    always_ff @(posedge gated_clk) begin
      stored.data    <= write_data;
      stored.count   <= write_count;
      stored.last    <= write_last;
      stored.segment <= write_segment;
      stored.index   <= write_index;
    end

    assign slot[s] = stored;
  end

  // ==========================================================================
  // Occupancy, written in order and released in order
  // ==========================================================================
  assign free_now = occupied[oldest]
                 && (dead[oldest]
                  || (slot[oldest].segment == free_segment && 7'(slot[oldest].index) < free_limit));

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied   <= '0;
      dead       <= '0;
      oldest     <= '0;
      write_slot <= '0;
      beat_freed <= 1'b0;
    end else begin
      beat_freed <= free_now;

      for (int s = 0; s < BEAT_SLOTS; s++) begin
        if (kill_valid && occupied[s] && slot[s].segment == kill_segment) begin
          dead[s] <= 1'b1;
        end
      end

      if (free_now) begin
        occupied[oldest] <= 1'b0;
        dead[oldest]     <= 1'b0;
        oldest           <= oldest + 1'b1;
      end

      if (write_valid) begin
        occupied[write_slot] <= 1'b1;
        dead[write_slot]     <= 1'b0;
        write_slot           <= write_slot + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Walker port, round robin among readers whose beat is present
  // ==========================================================================
  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      present[r] = read_request[r]
                && occupied[read_slot[r]]
                && !dead[read_slot[r]]
                && slot[read_slot[r]].segment == read_segment[r]
                && slot[read_slot[r]].index == read_index[r];
    end

    masked       = present & priority_mask;
    read_grant   = '0;
    granted_slot = '0;
    for (int r = READERS - 1; r >= 0; r--) begin
      if (present[r]) begin
        read_grant   = READERS'(1) << r;
        granted_slot = read_slot[r];
      end
    end
    for (int r = READERS - 1; r >= 0; r--) begin
      if (masked[r]) begin
        read_grant   = READERS'(1) << r;
        granted_slot = read_slot[r];
      end
    end

    read_beat = slot[granted_slot];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (|read_grant) begin
      for (int r = 0; r < READERS; r++) begin
        priority_mask[r] <= (READERS'(1) << r) > read_grant;
      end
    end
  end

  // ==========================================================================
  // Builder port
  // ==========================================================================
  assign build_beat    = slot[build_slot];
  assign build_present = occupied[build_slot]
                      && slot[build_slot].segment == build_segment
                      && slot[build_slot].index == build_index;

endmodule
