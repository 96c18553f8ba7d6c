// ============================================================================
// ame_beat_buffer.sv : beat slots with need bits and two read ports
// ============================================================================
module ame_beat_buffer
  import ame_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // write at the lookup stage
  input  logic                                 write_valid,
  input  logic                                 write_first,
  input  logic                                 write_handed,
  input  logic                                 write_http,
  input  logic [255:0]                         write_data,
  input  logic [5:0]                           write_count,
  input  logic                                 write_last,
  input  logic [SEGMENT_BITS-1:0]              write_segment,
  input  logic [5:0]                           write_index,
  output logic [2:0]                           room,

  // walker port, one slot granted a cycle, beat and grant in the next cycle
  input  logic [READERS-1:0]                   read_request,
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] read_segment,
  input  logic [READERS-1:0][5:0]              read_index,
  input  logic [READERS-1:0][6:0]              read_needed,
  input  logic [READERS-1:0][6:0]              read_gap,
  input  logic [READERS-1:0]                   read_between,
  output logic [READERS-1:0]                   read_valid,
  output beat_t [READERS-1:0]                  read_beat,

  // end of a segment each walker names, a cycle later
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] end_segment,
  output logic [READERS-1:0]                   end_valid,
  output logic [READERS-1:0][5:0]              end_index,
  output logic [READERS-1:0][5:0]              end_count,

  // walker releases, a whole finished segment
  input  logic [READERS-1:0]                   finish_valid,
  input  logic [READERS-1:0]                   finish_quiet,
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] finish_segment,

  // builder port and releases
  input  logic [SEGMENT_BITS-1:0]              build_segment,
  input  logic [5:0]                           build_index,
  output logic                                 build_present,
  output beat_t                                build_beat,
  output logic [BEAT_SLOTS-1:0]                build_held,
  output logic [BEAT_SLOTS-1:0][5:0]           build_slot_index,
  input  logic [BEAT_SLOTS-1:0]                build_free,
  input  logic                                 build_take,

  // HTTP segment finished with nothing for the builder, or with a tail alone
  input  logic                                 empty_valid,
  input  logic                                 empty_tail,
  input  logic [SEGMENT_BITS-1:0]              empty_segment
);

  logic [255:0]            slot_data    [BEAT_SLOTS];
  logic [5:0]              slot_count   [BEAT_SLOTS];
  logic                    slot_last    [BEAT_SLOTS];
  logic [SEGMENT_BITS-1:0] slot_segment [BEAT_SLOTS];
  logic [5:0]              slot_index   [BEAT_SLOTS];
  logic [BEAT_SLOTS-1:0]   unit_need;
  logic [BEAT_SLOTS-1:0]   build_need;
  logic [BEAT_SLOTS-1:0]   occupied;
  logic [BEAT_SLOTS-1:0]   select;
  logic [BEAT_SLOTS-1:0]   write_select;
  logic [BEAT_SLOTS-1:0]   written;
  logic [BEAT_SLOTS-1:0]   build_hit;
  logic [BEAT_SLOTS-1:0]   build_lent;

  assign occupied = unit_need | build_need;

  // ==========================================================================
  // Segment kind, taken at the first beat
  // ==========================================================================
  // Beats of a segment without a unit are not kept, since only the matcher
  // reads them, at the lookup stage. HTTP beats are kept for the builder
  // alone, because the scanner reads the matcher's hits.
  logic                     kept_segment;
  logic                     walked_segment;
  logic                     write_kept;
  logic                     write_walked;
  logic [SEGMENT_SLOTS-1:0] finished;
  logic [SEGMENT_SLOTS-1:0] quiet;
  logic                     finished_now;
  logic                     quiet_now;
  logic                     write_unit;
  logic                     write_build;

  assign write_kept   = write_first ? write_handed : kept_segment;
  assign write_walked = write_first ? write_handed && !write_http : walked_segment;

  always_ff @(posedge clk) begin
    if (rst) begin
      kept_segment   <= 1'b0;
      walked_segment <= 1'b0;
    end else if (write_valid) begin
      kept_segment   <= write_kept;
      walked_segment <= write_walked;
    end
  end

  // A walk that finished before its segment's last beat passes every later
  // beat, so those beats are written without the unit's need bit, and
  // without the builder's when no field was open at the finish. The flags
  // of a first beat are left from the entry's earlier segment.
  always_comb begin
    finished_now = !write_first && finished[write_segment];
    quiet_now    = !write_first && quiet[write_segment];
    for (int r = 0; r < READERS; r++) begin
      if (finish_valid[r] && finish_segment[r] == write_segment) begin
        finished_now = 1'b1;
        quiet_now    = quiet_now || finish_quiet[r];
      end
    end
  end

  assign write_unit  = write_walked && !finished_now;
  assign write_build = !(write_walked && quiet_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= '0;
      quiet    <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        if (finish_valid[r]) begin
          finished[finish_segment[r]] <= 1'b1;
          quiet[finish_segment[r]]    <= finish_quiet[r];
        end
      end
      if (write_valid && write_first) begin
        finished[write_segment] <= 1'b0;
        quiet[write_segment]    <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Write into the lowest free slot
  // ==========================================================================
  always_comb begin
    write_select = '0;
    for (int s = BEAT_SLOTS - 1; s >= 0; s--) begin
      if (!occupied[s]) begin
        write_select = BEAT_SLOTS'(1) << s;
      end
    end
  end

  assign written = (write_valid && write_kept && (write_unit || write_build)) ? write_select : '0;

  // ==========================================================================
  // Slot storage, one clock gate each
  // ==========================================================================
  for (genvar s = 0; s < BEAT_SLOTS; s++) begin : g_slot
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (written[s]),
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
  // Need bits
  // ==========================================================================
  // A slot is free once both bits are clear. The unit's bit is cleared when
  // the beat is delivered, since the walker's window keeps its own copy,
  // when the walk moves past the beat and when it finishes the segment. The
  // builder's bit is cleared by the builder's free mask.
  //
  // The segment's last beat is kept for the walk, which takes the segment
  // end from it.
  //
  // A walker also clears the builder's bit of a beat that holds no field
  // byte: between its last field and its position, and from its last field
  // on at a finish without an open field.
  logic [BEAT_SLOTS-1:0][READERS-1:0] mine;
  logic [BEAT_SLOTS-1:0][READERS-1:0] hit;
  logic [BEAT_SLOTS-1:0]              unit_clear;
  logic [BEAT_SLOTS-1:0]              build_clear;
  logic [BEAT_SLOTS-1:0]              unit_done;
  logic [BEAT_SLOTS-1:0]              build_done;
  logic [BEAT_SLOTS-1:0][READERS-1:0] gap_passed;
  logic [BEAT_SLOTS-1:0][READERS-1:0] gap_passed_before;
  logic [BEAT_SLOTS-1:0]              written_before;

  for (genvar s = 0; s < BEAT_SLOTS; s++) begin : g_release
    logic [READERS-1:0] ended;
    logic [READERS-1:0] below;
    logic [READERS-1:0] past_gap;
    logic [READERS-1:0] field_free;

    for (genvar r = 0; r < READERS; r++) begin : g_reader
      assign mine[s][r]       = slot_segment[s] == read_segment[r];
      assign ended[r]         = finish_valid[r] && slot_segment[s] == finish_segment[r];
      assign below[r]         = mine[s][r] && {1'b0, slot_index[s]} < read_needed[r] && !slot_last[s];
      assign past_gap[r]      = {1'b0, slot_index[s]} >= read_gap[r];
      assign field_free[r]    = past_gap[r] && ((read_between[r] && below[r]) || (finish_quiet[r] && ended[r]));

      // A request past the segment's last beat takes that beat, so a walk
      // that skips to a position beyond the segment still finds its end.
      assign hit[s][r] = occupied[s] && mine[s][r]
                      && (slot_index[s] == read_index[r] || (slot_last[s] && slot_index[s] < read_index[r]));
    end

    assign gap_passed[s]  = past_gap;
    assign unit_clear[s]  = select[s] || |below || |ended;
    assign build_clear[s] = |field_free;
    assign unit_done[s]   = select[s] || |ended;
    assign build_done[s]  = !written_before[s] && |(gap_passed_before[s] & finish_quiet & ended);
  end

  // A walker's gap port carries its finish gap in the cycle before the
  // finish, so the count takes the slots past it from that cycle's compare.
  // A slot written in that cycle is not counted.
  always_ff @(posedge clk) begin
    gap_passed_before <= gap_passed;
    written_before    <= written;
  end

  // Free slots in the next cycle for the ingress ready, one, two and three
  // or more. Deliveries, finishes and the builder's registered releases are
  // counted. Releases below a walker's position follow the walker's
  // position logic, so they are counted a cycle later, from the need bits.
  //
  // A walker's finish reaches the buffer late from the far side of the
  // engine, so the slots it frees count as one at most, added at the
  // thresholds behind the count of the others. Counting them all stalled
  // no bench run less.
  logic [BEAT_SLOTS-1:0] held_early;
  logic [BEAT_SLOTS-1:0] freed_late;
  logic [BEAT_BITS:0]    free_early;
  logic                  free_late;
  logic [BEAT_SLOTS-1:0] build_released;

  always_comb begin
    logic [BEAT_SLOTS-1:0] unit_kept;
    logic [BEAT_SLOTS-1:0] build_kept;

    unit_kept  = unit_need & ~select;
    build_kept = build_need & ~build_released;
    held_early = unit_kept | build_kept;
    freed_late = held_early & ~((unit_kept & ~unit_done) | (build_kept & ~build_done));
    free_early = '0;
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      free_early = free_early + (BEAT_BITS + 1)'(!held_early[s]);
    end
    free_late = |freed_late;
  end

  assign room[0] = free_early >= 1 || free_late;
  assign room[1] = free_early >= 2 || (free_early >= 1 && free_late);
  assign room[2] = free_early >= 3 || (free_early >= 2 && free_late);

  // The builder's releases come at the end of its cycle, behind its issue
  // and retire, so they are registered and clear the need bits a cycle
  // later. A slot written in that cycle was already freed by its walker,
  // and the write takes precedence.
  always_ff @(posedge clk) begin
    if (rst) begin
      build_released <= '0;
    end else begin
      build_released <= build_free;
    end
  end

  // The beat of a segment with a tail alone is lent to the builder once,
  // after the builder has passed the segment, so it is kept out of the
  // builder's held slots and only the lending read frees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      unit_need  <= '0;
      build_need <= '0;
      build_lent <= '0;
    end else begin
      for (int s = 0; s < BEAT_SLOTS; s++) begin
        if (written[s]) begin
          unit_need[s]  <= write_unit;
          build_need[s] <= write_build;
          build_lent[s] <= 1'b0;
        end else begin
          unit_need[s]  <= unit_need[s] && !unit_clear[s];
          build_need[s] <= build_need[s] && !build_clear[s] && !build_released[s] && !(build_take && build_hit[s])
                        && !(empty_valid && !empty_tail && slot_segment[s] == empty_segment);
          if (empty_valid && empty_tail && slot_segment[s] == empty_segment) begin
            build_lent[s] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar s = 0; s < BEAT_SLOTS; s++) begin : g_held
    assign build_held[s]       = build_need[s] && !build_lent[s] && slot_segment[s] == build_segment;
    assign build_slot_index[s] = slot_index[s];
  end

  // ==========================================================================
  // Walker port: round robin among readers whose beat is present
  // ==========================================================================
  // The grant is a register, delivered with the beat. A reader granted in
  // the last cycle still shows the request it was granted for, so it is left
  // out of this cycle's round.
  logic [READERS-1:0][BEAT_SLOTS-1:0] wanted;
  logic [READERS-1:0]                 present;
  logic [READERS-1:0]                 priority_mask;
  logic [READERS-1:0]                 masked;
  logic [READERS-1:0]                 first_pick;
  logic [READERS-1:0]                 grant;
  logic [BEAT_SLOTS-1:0]              granted;

  for (genvar r = 0; r < READERS; r++) begin : g_wanted
    for (genvar s = 0; s < BEAT_SLOTS; s++) begin : g_slot
      assign wanted[r][s] = hit[s][r];
    end
  end

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      present[r] = read_request[r] && !read_valid[r] && |wanted[r];
    end

    masked     = present & priority_mask;
    first_pick = '0;
    for (int r = READERS - 1; r >= 0; r--) begin
      if (present[r]) begin
        first_pick = READERS'(1) << r;
      end
    end
    for (int r = READERS - 1; r >= 0; r--) begin
      if (masked[r]) begin
        first_pick = READERS'(1) << r;
      end
    end

    granted = '0;
    for (int r = 0; r < READERS; r++) begin
      granted = granted | (first_pick[r] ? wanted[r] : '0);
    end

    // every reader that asked for the granted slot takes the beat
    for (int r = 0; r < READERS; r++) begin
      grant[r] = present[r] && |(wanted[r] & granted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
      read_valid    <= '0;
      select        <= '0;
    end else begin
      read_valid <= grant;
      select     <= granted;
      if (|first_pick) begin
        for (int r = 0; r < READERS; r++) begin
          priority_mask[r] <= (READERS'(1) << r) > first_pick;
        end
      end
    end
  end

  // Tags of the granted slot
  typedef struct packed {
    logic       last;
    logic [5:0] count;
    logic [5:0] index;
  } tag_t;

  tag_t granted_tag;

  always_comb begin
    granted_tag = '0;
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      if (granted[s]) begin
        granted_tag.last  = granted_tag.last  | slot_last[s];
        granted_tag.count = granted_tag.count | slot_count[s];
        granted_tag.index = granted_tag.index | slot_index[s];
      end
    end
  end

  // The data are an AND-OR over the registered one-hot select. The windows
  // know the segment they asked for, so it is left at zero.
  logic [255:0] read_data;

  always_comb begin
    read_data = '0;
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      if (select[s]) begin
        read_data = read_data | slot_data[s];
      end
    end
  end

  // Each reader gets its own registered copy of the tags, so the windows'
  // view logic starts at flops placed near them rather than behind the
  // 16-slot select. The copies are instances, because Yosys merges equal
  // flops within a module.
  for (genvar r = 0; r < READERS; r++) begin : g_tag
    tag_t  tag;
    beat_t delivered;

    ame_register_copy #(
      .WIDTH ($bits(tag_t))
    ) u_tag (
      .clk (clk),
      .d   (granted_tag),
      .q   (tag)
    );

    always_comb begin
      delivered       = '0;
      delivered.data  = read_data;
      delivered.last  = tag.last;
      delivered.count = tag.count;
      delivered.index = tag.index;
    end

    assign read_beat[r] = delivered;
  end

  // ==========================================================================
  // Segment ends
  // ==========================================================================
  // The tags of the slot that holds a segment's last beat give its end, so
  // a walk whose position lies past a segment learns where the segment ends
  // without fetching its beats. Each reader names one segment, and the tags
  // are registered at the buffer.
  for (genvar r = 0; r < READERS; r++) begin : g_end
    logic [BEAT_SLOTS-1:0] ending;
    logic [5:0]            index;
    logic [5:0]            count;

    always_comb begin
      index = '0;
      count = '0;
      for (int s = 0; s < BEAT_SLOTS; s++) begin
        ending[s] = occupied[s] && slot_last[s] && slot_segment[s] == end_segment[r];
        if (ending[s]) begin
          index = index | slot_index[s];
          count = count | slot_count[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        end_valid[r] <= 1'b0;
      end else begin
        end_valid[r] <= |ending;
      end
      end_index[r] <= index;
      end_count[r] <= count;
    end

    one_end : assert property (@(posedge clk) disable iff (rst)
      $onehot0(ending));
  end

  // ==========================================================================
  // Builder port
  // ==========================================================================
  // The builder registers its segment and beat index, and each slot compares
  // its tag with them. The builder takes the data alone and checks the beat
  // through build_present, so the tags are left at zero.
  always_comb begin
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      build_hit[s] = occupied[s] && slot_segment[s] == build_segment && slot_index[s] == build_index;
    end

    build_beat = '0;
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      if (build_hit[s]) begin
        build_beat.data = build_beat.data | slot_data[s];
      end
    end
  end

  assign build_present = |build_hit;

  write_room : assert property (@(posedge clk) disable iff (rst)
    !(write_valid && write_kept && (write_unit || write_build) && !(|write_select)));

  one_hit : assert property (@(posedge clk) disable iff (rst)
    $onehot0(build_hit));

  one_grant : assert property (@(posedge clk) disable iff (rst)
    $onehot0(granted));

  empty_after_write : assert property (@(posedge clk) disable iff (rst)
    !(empty_valid && write_valid && write_segment == empty_segment));

  lent_present : assert property (@(posedge clk) disable iff (rst)
    !build_take || |(build_hit & build_lent));

endmodule
