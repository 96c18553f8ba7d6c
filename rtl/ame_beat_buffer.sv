// ============================================================================
// ame_beat_buffer.sv : shared beat buffer for the walkers and the builder
// ============================================================================
module ame_beat_buffer
  import ame_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // write at the lookup stage
  input  logic                                 write_valid,
  input  logic [255:0]                         write_data,
  input  logic [5:0]                           write_count,
  input  logic                                 write_last,
  input  logic [SEGMENT_BITS-1:0]              write_segment,
  input  logic [5:0]                           write_index,
  output logic [BEAT_BITS-1:0]                 write_slot,

  // walker read port, one grant a cycle, beat delivered in the next cycle
  input  logic [READERS-1:0]                   read_request,
  input  logic [READERS-1:0][BEAT_BITS-1:0]    read_slot,
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] read_segment,
  input  logic [READERS-1:0][5:0]              read_index,
  output logic [READERS-1:0]                   read_grant,
  output logic                                 read_grant_last,
  output logic [READERS-1:0]                   read_valid,
  output beat_t                                read_beat,

  // builder read port, beats counted from the segment's first slot
  input  logic [BEAT_BITS-1:0]                 build_first,
  input  logic [SEGMENT_BITS-1:0]              build_segment,
  input  logic [5:0]                           build_index,
  input  port_slot_t                           build_slot,
  output logic                                 build_present,
  output beat_t                                build_beat,

  // release by the builder
  input  logic [SEGMENT_BITS-1:0]              free_segment,
  output logic [5:0]                           oldest_index,
  input  logic                                 free_valid,
  input  logic                                 kill_valid,
  input  logic [SEGMENT_BITS-1:0]              kill_segment,
  output logic                                 beat_freed
);

  logic [255:0]            slot_data    [BEAT_SLOTS];
  logic [5:0]              slot_count   [BEAT_SLOTS];
  logic                    slot_last    [BEAT_SLOTS];
  logic [SEGMENT_BITS-1:0] slot_segment [BEAT_SLOTS];
  logic [5:0]              slot_index   [BEAT_SLOTS];
  logic [BEAT_SLOTS-1:0]   occupied;
  logic [BEAT_SLOTS-1:0]   dead;
  logic [BEAT_BITS-1:0]    oldest;
  logic                    free_now;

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

    assign slot_data[s]    = stored.data;
    assign slot_count[s]   = stored.count;
    assign slot_last[s]    = stored.last;
    assign slot_segment[s] = stored.segment;
    assign slot_index[s]   = stored.index;
  end

  // ==========================================================================
  // Occupancy, written in order and released in order
  // ==========================================================================
  // A slot of a segment killed in this cycle is released at once. The
  // builder decides a release from the oldest index alone, and the segment
  // is checked here.
  assign free_now = occupied[oldest]
                 && (dead[oldest]
                  || (kill_valid && slot_segment[oldest] == kill_segment)
                  || (free_valid && slot_segment[oldest] == free_segment));

  // The oldest index is registered for the builder's compares, from the
  // slot that is oldest in the next cycle or the beat written into it.
  logic [BEAT_BITS-1:0] oldest_after;
  logic [5:0]           index_here;
  logic [5:0]           index_after;

  assign oldest_after = oldest + 1'b1;
  assign index_here   = (write_valid && write_slot == oldest) ? write_index : slot_index[oldest];
  assign index_after  = (write_valid && write_slot == oldest_after) ? write_index : slot_index[oldest_after];

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest_index <= '0;
    end else begin
      oldest_index <= free_now ? index_after : index_here;
    end
  end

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
        if (kill_valid && occupied[s] && slot_segment[s] == kill_segment) begin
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
  // Walker port: round robin among readers whose beat is present
  // ==========================================================================
  logic [READERS-1:0]    present;
  logic [READERS-1:0]    last_tag;
  logic [READERS-1:0]    priority_mask;
  logic [READERS-1:0]    masked;
  logic [BEAT_BITS-1:0]  granted_slot;
  logic [BEAT_SLOTS-1:0] select;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      present[r]  = read_request[r]
                 && occupied[read_slot[r]]
                 && !dead[read_slot[r]]
                 && slot_segment[read_slot[r]] == read_segment[r]
                 && slot_index[read_slot[r]] == read_index[r];
      last_tag[r] = slot_last[read_slot[r]];
    end

    masked          = present & priority_mask;
    read_grant      = '0;
    granted_slot    = '0;
    read_grant_last = 1'b0;
    for (int r = READERS - 1; r >= 0; r--) begin
      if (present[r]) begin
        read_grant      = READERS'(1) << r;
        granted_slot    = read_slot[r];
        read_grant_last = last_tag[r];
      end
    end
    for (int r = READERS - 1; r >= 0; r--) begin
      if (masked[r]) begin
        read_grant      = READERS'(1) << r;
        granted_slot    = read_slot[r];
        read_grant_last = last_tag[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
      read_valid    <= '0;
      select        <= '0;
    end else begin
      read_valid <= read_grant;
      select     <= (|read_grant) ? BEAT_SLOTS'(1) << granted_slot : '0;
      if (|read_grant) begin
        for (int r = 0; r < READERS; r++) begin
          priority_mask[r] <= (READERS'(1) << r) > read_grant;
        end
      end
    end
  end

  // The delivery multiplexer is an AND-OR over a registered one-hot select.
  always_comb begin
    read_beat = '0;
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      if (select[s]) begin
        read_beat.data    = read_beat.data    | slot_data[s];
        read_beat.count   = read_beat.count   | slot_count[s];
        read_beat.last    = read_beat.last    | slot_last[s];
        read_beat.segment = read_beat.segment | slot_segment[s];
        read_beat.index   = read_beat.index   | slot_index[s];
      end
    end
  end

  // ==========================================================================
  // Builder port
  // ==========================================================================
  // Each slot compares its distance from the segment's first slot with the
  // beat index, so no adder lies ahead of the select. The low index bits of
  // a selected slot equal that distance, so only the high bits are compared
  // with the late index. The builder takes the data alone and checks the
  // tags through build_present, so the tags are left at zero.
  logic [BEAT_SLOTS-1:0] build_select;
  logic [BEAT_SLOTS-1:0] build_held;
  logic [BEAT_SLOTS-1:0] build_round;

  always_comb begin
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      logic [BEAT_BITS-1:0] distance;

      distance        = BEAT_BITS'(s) - build_first;
      build_select[s] = distance == build_index[BEAT_BITS-1:0];
      build_held[s]   = occupied[s] && slot_segment[s] == build_segment
                     && slot_index[s][BEAT_BITS-1:0] == distance;
      build_round[s]  = slot_index[s][5:BEAT_BITS] == build_index[5:BEAT_BITS];
    end
  end

  assign build_present = |(build_select & build_held & build_round);

  // The data takes the same slot by its number, which the builder registers
  // once for each group of data bits. Each group decodes its own copy, so
  // every select drives only its group's bits.
  localparam int PORT_BITS = 256 / PORT_GROUPS;

  logic [255:0] port_data;

  always_comb begin
    port_data = '0;
    for (int g = 0; g < PORT_GROUPS; g++) begin
      for (int s = 0; s < BEAT_SLOTS; s++) begin
        if (build_slot[g] == BEAT_BITS'(s)) begin
          port_data[PORT_BITS*g +: PORT_BITS] = port_data[PORT_BITS*g +: PORT_BITS]
                                              | slot_data[s][PORT_BITS*g +: PORT_BITS];
        end
      end
    end
  end

  always_comb begin
    build_beat      = '0;
    build_beat.data = port_data;
  end

  port_slot : assert property (@(posedge clk) disable iff (rst)
    (BEAT_SLOTS'(1) << build_slot[0]) == build_select);

endmodule
