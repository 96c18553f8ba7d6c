// ============================================================================
// ame_beat_window.sv : segment queue and two-beat window of a walker
// ============================================================================
module ame_beat_window
  import ame_pkg::*;
#(
  parameter logic [2:0] UNIT = UNIT_DNS0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // segments handed to this unit
  input  logic                    hand_valid,
  input  logic [2:0]              hand_unit,
  input  logic [SEGMENT_BITS-1:0] hand_segment,

  // beat buffer port; beats of the segment below read_needed are passed,
  // and the builder's too from read_gap up while read_between is set. The
  // grant arrives as read_valid, with the beat, a cycle after the request.
  output logic                    read_request,
  output logic [SEGMENT_BITS-1:0] read_segment,
  output logic [5:0]              read_index,
  output logic [6:0]              read_needed,
  output logic [6:0]              read_gap,
  output logic                    read_between,
  input  logic                    read_valid,
  input  beat_t                   read_beat,

  // end of the named segment from the buffer's tags, a cycle later
  output logic [SEGMENT_BITS-1:0] end_segment,
  input  logic                    end_valid,
  input  logic [5:0]              end_index,
  input  logic [5:0]              end_count,

  // releases to the beat buffer
  output logic                    finish_valid,
  output logic                    finish_quiet,
  output logic [SEGMENT_BITS-1:0] finish_segment,

  // segment at the head of the queue
  output logic                    head_valid,
  output logic [SEGMENT_BITS-1:0] head_segment,
  output logic                    next_valid,
  output logic [SEGMENT_BITS-1:0] next_segment,
  output logic                    later_valid,
  output logic [SEGMENT_BITS-1:0] later_segment,

  // the same two segments as they stand in the next cycle
  output logic                    head_valid_next,
  output logic [SEGMENT_BITS-1:0] head_segment_next,
  output logic                    next_valid_next,
  output logic [SEGMENT_BITS-1:0] next_segment_next,

  // window on the head segment, entries in a ring of two, position p held
  // in entry p[5] ^ ring_flip, bytes from low_base up to present_end held;
  // the segment end is known from the last beat in an entry (end_present)
  // or from the buffer's tags
  output logic [1:0][255:0]       entry_data,
  output logic                    ring_flip,
  output logic                    low_valid,
  output logic                    low_last,
  output logic                    high_valid,
  output logic                    end_known,
  output logic                    end_present,
  output logic [11:0]             low_base,
  output logic [11:0]             high_base,
  output logic [11:0]             segment_end,
  output logic [11:0]             present_end,
  output logic [6:0]              passed,

  // walker controls: beats below need_beat are no longer read, beats from
  // walk_gap up to need_beat hold no field byte while between is set, and
  // beats from finish_gap up none at a retire with quiet set. No beat is
  // passed while hold_passed is set.
  input  logic [6:0]              need_beat,
  input  logic                    hold_passed,
  input  logic [6:0]              walk_gap,
  input  logic                    between,
  input  logic [6:0]              finish_gap,
  input  logic                    quiet,
  input  logic                    pop,
  input  logic                    retire
);

  logic [SEGMENT_BITS-1:0] queue [QUEUE_SLOTS];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic                    hand_in;
  logic [SEGMENT_BITS-1:0] handed_segment;

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  // A hand-out enters the queue a cycle after the lookup stage, still ahead
  // of the segment's restored view.
  always_ff @(posedge clk) begin
    if (rst) begin
      hand_in <= 1'b0;
    end else begin
      hand_in <= hand_valid && hand_unit == UNIT;
    end
    handed_segment <= hand_segment;
  end

  // The fill flags are registered from the queue's next pointers, so the
  // walker's segment start is decided from flops.
  logic [3:0] head_after;
  logic [3:0] tail_after;
  logic       head_after_valid;
  logic       next_after_valid;

  assign head_after       = queue_head + 4'(retire);
  assign tail_after       = queue_tail + 4'(hand_in);
  assign head_after_valid = head_after != tail_after;
  assign next_after_valid = head_after_valid && (head_after + 4'd1) != tail_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      next_valid  <= 1'b0;
      later_valid <= 1'b0;
    end else begin
      head_valid  <= head_after_valid;
      next_valid  <= next_after_valid;
      later_valid <= next_after_valid && (head_after + 4'd2) != tail_after;
    end
  end

  // The segments at the head are registered from the queue's next state,
  // so the units and the builder compare them at flops. The retire only
  // picks between the queue's entries.
  logic [SEGMENT_BITS-1:0] head_stay;
  logic [SEGMENT_BITS-1:0] next_stay;
  logic [SEGMENT_BITS-1:0] later_stay;
  logic [SEGMENT_BITS-1:0] later_move;
  logic [3:0]              head_plus [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_plus[k] = queue_head + 4'(k);
    end
    head_stay  = (hand_in && queue_tail == head_plus[0]) ? handed_segment : queue[head_plus[0]];
    next_stay  = (hand_in && queue_tail == head_plus[1]) ? handed_segment : queue[head_plus[1]];
    later_stay = (hand_in && queue_tail == head_plus[2]) ? handed_segment : queue[head_plus[2]];
    later_move = (hand_in && queue_tail == head_plus[3]) ? handed_segment : queue[head_plus[3]];
  end

  logic [3:0][3*SEGMENT_BITS-1:0] heads_next;
  logic [3*SEGMENT_BITS-1:0]      heads_taken;

  assign heads_next[0] = {head_stay, next_stay, later_stay};
  assign heads_next[1] = {next_stay, later_stay, later_move};
  assign heads_next[2] = heads_next[0];
  assign heads_next[3] = heads_next[1];

  ame_late_select #(
    .WIDTH (3 * SEGMENT_BITS)
  ) u_head_select (
    .choice (heads_next),
    .select ({1'b0, retire}),
    .chosen (heads_taken)
  );

  always_ff @(posedge clk) begin
    {head_segment, next_segment, later_segment} <= heads_taken;
  end

  assign head_valid_next   = !rst && head_after_valid;
  assign next_valid_next   = !rst && next_after_valid;
  assign head_segment_next = heads_taken[3*SEGMENT_BITS-1 -: SEGMENT_BITS];
  assign next_segment_next = heads_taken[2*SEGMENT_BITS-1 -: SEGMENT_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (hand_in) begin
        queue[queue_tail] <= handed_segment;
      end
      queue_tail <= tail_after;
      queue_head <= head_after;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Beats come in segment order into a ring of two entries, so the high
  // entry is filled only behind a filled low one, and a delivered beat goes
  // to the entry after the low one. Once the head segment's last beat is
  // received, or the head needs no more beats, the next segment's first
  // beats are fetched into the entries left free, marked ahead, and the
  // walker sees them from the retire on.
  logic                 low_pointer;
  logic [1:0]           filled;
  logic [1:0]           ahead;
  logic                 tail_pointer;
  logic [5:0]           tag_index [2];
  logic                 tag_last  [2];
  logic [11:0]          tag_end   [2];
  logic                 stale;
  logic                 flight_ahead;
  logic                 arrive;
  logic                 drop;
  logic                 skip;
  logic [11:0]          beat_end;
  logic                 request_kept;
  logic                 retire_fetch;

  // A beat below the walker's position is passed on delivery without
  // taking an entry. The segment's last beat is always taken, because it
  // gives the segment end. The position comes from the walker's registers.
  logic [6:0] needed;

  assign needed       = need_beat;
  assign tail_pointer = low_pointer ^ filled[low_pointer];
  assign drop         = read_valid && !stale && !flight_ahead
                     && {1'b0, read_beat.index} < needed && !read_beat.last;
  assign arrive       = read_valid && !stale && !drop;
  assign beat_end     = {read_beat.index, 5'd0} + 12'(read_beat.count);

  // ==========================================================================
  // Segment end from the buffer's tags
  // ==========================================================================
  // The buffer is asked for the end of the head until it is known, then for
  // the next segment's, which the head takes at the retire. A walk whose
  // position lies past the head's beats then meets the segment end without
  // fetching them. The answer belongs to the segment named a cycle earlier,
  // and counts only if that segment was in the queue.
  logic [SEGMENT_BITS-1:0] named_segment;
  logic                    named_valid;
  logic                    report_head;
  logic                    report_next;
  logic [11:0]             report_end;
  logic                    end_reported;
  logic [11:0]             reported_end;
  logic [5:0]              reported_beat;

  assign end_segment = end_known ? next_segment : head_segment;
  assign report_head = named_valid && end_valid && named_segment == head_segment;
  assign report_next = named_valid && end_valid && named_segment == next_segment;
  assign report_end  = {end_index, 5'd0} + 12'(end_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      named_valid <= 1'b0;
    end else begin
      named_valid <= end_known ? next_valid : head_valid;
    end
    named_segment <= end_segment;
  end

  // ==========================================================================
  // Fetch, one beat behind the other
  // ==========================================================================
  // A grant is seen with its beat, a cycle after the request it answers.
  // It counts for the fetch unless the fetch moved to another segment in
  // that cycle, and it steps the index unless the index jumped as well.
  logic       fetch_ahead;
  logic       granted;
  logic       kept_fetch;
  logic       kept_index;
  logic       fetch_done;
  logic       fetch_done_next;
  logic       move_ahead;
  logic       shifting;
  logic       retire_move;
  logic       retire_ask;
  logic       asked;
  logic       refetch;
  logic [SEGMENT_BITS-1:0] fetch_segment;
  logic [5:0] fetch_index;
  logic [5:0] index_after;
  logic [5:0] needed_index;

  // A head whose need beat lies past its reported last beat needs no more
  // beats, so its fetch is done as well.
  logic past_reported;

  assign past_reported   = end_reported && needed > {1'b0, reported_beat};
  assign granted         = read_valid && kept_fetch;
  assign fetch_done_next = fetch_done || (granted && read_beat.last) || (!fetch_ahead && past_reported);

  // The fetch moves to the next segment in the cycle that receives the
  // head's last beat, or once the head needs no more. A retire leaves the
  // fetch where it is, unless the next segment is fetched to its end, when
  // the fetch moves on to the segment after it.
  assign move_ahead  = !fetch_ahead && !retire && fetch_done_next && next_valid;
  assign shifting    = fetch_ahead && fetch_done_next && later_valid;
  assign retire_move = retire && shifting;

  // A retire that leaves the head before its end asks for the next
  // segment's first beat in the retire cycle, on the port alone, since the
  // fetch registers still name the head. The ask is decided from flops, so
  // the port mux is one gate behind the retire. After such a retire the
  // new head's second beat is asked for a cycle after its first arrives,
  // because a grant in the walk's first step keeps the ask of a retire in
  // the next cycle out of the buffer's round.
  assign retire_ask = retire && !fetch_ahead && next_valid;

  assign read_segment = retire_ask ? next_segment : fetch_segment;
  assign read_index   = retire_ask ? 6'd0 : fetch_index;

  // A walk that moves past every beat fetched empties the window and asks
  // for the beat at its position, skipping the beats between, which the
  // buffer passes. A request past the segment's last beat takes that beat,
  // so the window still learns the segment end. No skip is taken in the
  // cycle that delivers the last beat, since the skip would empty the
  // window of the only beat that gives the end.
  assign skip         = !fetch_ahead && !fetch_done_next && needed > {1'b0, fetch_index};
  assign refetch      = (retire && !fetch_ahead) || move_ahead || retire_move;
  assign index_after  = fetch_index + 6'(granted && kept_index);
  assign needed_index = needed[6] ? 6'd63 : needed[5:0];

  // The buffer passes beats of the fetched segment, so the walker's
  // position is given while the fetch stays on the head. In the cycle of a
  // finish the walk has just begun its next segment, whose gap is zero, so
  // the finish takes the gap port.
  logic [6:0] gap_kept;
  logic       gap_finish;

  assign read_needed  = (fetch_ahead || retire_ask) ? 7'd0 : needed;
  assign read_between = between && !fetch_ahead;
  assign read_gap     = gap_finish ? gap_kept : walk_gap;

  // ==========================================================================
  // Window update
  // ==========================================================================
  // The entries and the view are formed for each value of pop and retire
  // and chosen by them at the end.
  typedef struct packed {
    logic [1:0] filled;
    logic [1:0] ahead;
    logic       low;
    logic       request;
    logic       retire_fetch;
  } ring_t;

  typedef struct packed {
    logic        low_valid;
    logic        high_valid;
    logic        end_known;
    logic        end_present;
    logic        reported;
    logic [11:0] reported_end;
    logic [5:0]  reported_beat;
    logic        low_last;
    logic [11:0] low_base;
    logic [11:0] high_base;
    logic [11:0] segment_end;
    logic [11:0] present_end;
    logic        ring_flip;
  } view_t;

  logic [5:0]  index_next  [2];
  logic        last_next   [2];
  logic [11:0] end_next    [2];
  logic [11:0] base_next   [2];
  logic [11:0] after_next  [2];
  logic [11:0] beyond_next [2];
  ring_t [3:0] ring_next;
  ring_t       ring_taken;
  view_t [3:0] view_next;
  view_t       view_taken;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      index_next[e] = tag_index[e];
      last_next[e]  = tag_last[e];
      end_next[e]   = tag_end[e];
      if (arrive && tail_pointer == 1'(e)) begin
        index_next[e] = read_beat.index;
        last_next[e]  = read_beat.last;
        end_next[e]   = beat_end;
      end
      base_next[e]   = {1'b0, index_next[e], 5'd0};
      after_next[e]  = {7'(index_next[e]) + 7'd1, 5'd0};
      beyond_next[e] = {7'(index_next[e]) + 7'd2, 5'd0};
    end

    for (int c = 0; c < 4; c++) begin
      logic       popping;
      logic       retiring;
      logic       moving;
      logic       fetching;
      logic       done_after;
      logic       fetch_after;
      logic       holding;
      logic [1:0] full;
      logic [1:0] later;
      logic       low;
      logic       high;
      logic [1:0] kept;
      ring_t      formed_ring;
      view_t      formed;

      popping  = c[1];
      retiring = c[0];
      full     = filled;
      later    = ahead;
      low      = low_pointer ^ popping;
      if (popping) begin
        full[low_pointer] = 1'b0;
      end
      if (arrive) begin
        full[tail_pointer]  = 1'b1;
        later[tail_pointer] = flight_ahead;
      end

      // A retire drops the head's entries, which lead the ring.
      if (skip) begin
        full = 2'b00;
      end else if (retiring) begin
        low   = low ^ (full[low] && !later[low]);
        full  = full & later;
        later = 2'b00;
      end
      kept = full & ~later;
      high = !low;

      // The next request is formed for each case as well, so the entries
      // it counts need not wait for the late select.
      moving     = !fetch_ahead && !retiring && fetch_done_next && next_valid;
      fetching   = retiring ? fetch_ahead || next_valid : fetch_ahead || moving || head_valid;
      done_after = ((retiring && (!fetch_ahead || shifting)) || moving) ? 1'b0 : fetch_done_next;
      fetch_after = retiring ? shifting : fetch_ahead || moving;
      holding     = asked && read_valid && !retiring && !fetch_after;

      formed_ring.filled  = full;
      formed_ring.ahead   = later;
      formed_ring.low     = low;
      formed_ring.request = fetching && !done_after && full != 2'b11 && !holding;

      // fetch ahead held back by the head's entries alone
      formed_ring.retire_fetch = fetch_after && !done_after && full == 2'b11 && later != 2'b11;
      ring_next[c]        = rst ? '0 : formed_ring;

      // An end reported for the head holds until the retire, which takes
      // the one reported for the next segment.
      if (retiring) begin
        formed.reported      = next_valid && report_next;
        formed.reported_end  = report_end;
        formed.reported_beat = end_index;
      end else begin
        formed.reported      = head_valid && (end_reported || report_head);
        formed.reported_end  = end_reported ? reported_end : report_end;
        formed.reported_beat = end_reported ? reported_beat : end_index;
      end

      formed.low_valid   = kept[low];
      formed.high_valid  = kept[high];
      formed.end_present = (kept[low] && last_next[low]) || (kept[high] && last_next[high]);
      formed.end_known   = formed.end_present || formed.reported;
      formed.low_last    = last_next[low];
      formed.low_base    = base_next[low];
      formed.high_base   = after_next[low];
      formed.ring_flip   = low ^ index_next[low][0];
      if (formed.reported) begin
        formed.segment_end = formed.reported_end;
      end else begin
        formed.segment_end = last_next[low] ? end_next[low] : end_next[high];
      end
      if (!kept[low]) begin
        formed.present_end = formed.low_base;
      end else if (last_next[low]) begin
        formed.present_end = end_next[low];
      end else if (!kept[high]) begin
        formed.present_end = formed.high_base;
      end else if (last_next[high]) begin
        formed.present_end = end_next[high];
      end else begin
        formed.present_end = beyond_next[low];
      end
      if (rst) begin
        formed.low_valid   = 1'b0;
        formed.high_valid  = 1'b0;
        formed.end_known   = 1'b0;
        formed.end_present = 1'b0;
        formed.reported    = 1'b0;
      end
      view_next[c] = formed;
    end
  end

  // The selects are modules of their own, so synthesis keeps pop and retire
  // at the last gate ahead of the registers.
  ame_late_select #(
    .WIDTH ($bits(ring_t))
  ) u_ring_select (
    .choice (ring_next),
    .select ({pop, retire}),
    .chosen (ring_taken)
  );

  ame_late_select #(
    .WIDTH ($bits(view_t))
  ) u_view_select (
    .choice (view_next),
    .select ({pop, retire}),
    .chosen (view_taken)
  );

  // The reset is applied to the choices, so no gate follows the late
  // select ahead of these registers.
  always_ff @(posedge clk) begin
    filled       <= ring_taken.filled;
    ahead        <= ring_taken.ahead;
    low_pointer  <= ring_taken.low;
    request_kept <= ring_taken.request;
    retire_fetch <= ring_taken.retire_fetch;
    low_valid    <= view_taken.low_valid;
    high_valid   <= view_taken.high_valid;
    end_known    <= view_taken.end_known;
    end_present  <= view_taken.end_present;
    end_reported <= view_taken.reported;
  end

  // The request uses registers, so the buffer's compare and grant start from
  // flops. A beat granted for the head in the cycle of its retire is
  // dropped on delivery, and one granted ahead belongs to the new head.
  // A fetch waiting on the head's entries also asks in the retire cycle,
  // through one gate on registers. The buffer skips the ring's repeat in
  // the next cycle, since the grant is then in flight.
  assign read_request = request_kept || (retire && retire_fetch) || retire_ask;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ahead  <= 1'b0;
      fetch_done   <= 1'b0;
      fetch_index  <= '0;
      stale        <= 1'b0;
      flight_ahead <= 1'b0;
      kept_fetch   <= 1'b0;
      kept_index   <= 1'b0;
      asked        <= 1'b0;
    end else begin
      stale        <= retire && !fetch_ahead && !retire_ask;
      flight_ahead <= fetch_ahead && !retire;
      kept_fetch   <= !refetch || retire_ask;
      kept_index   <= (!refetch && !skip) || retire_ask;
      asked        <= retire ? retire_ask : asked && !read_valid;

      if (retire && !fetch_ahead) begin
        fetch_index <= '0;
        fetch_done  <= 1'b0;
      end else if (move_ahead || retire_move) begin
        fetch_index <= '0;
        fetch_done  <= 1'b0;
      end else if (skip) begin
        fetch_index <= needed_index;
        fetch_done  <= fetch_done_next;
      end else begin
        fetch_index <= index_after;
        fetch_done  <= fetch_done_next;
      end

      if (retire) begin
        fetch_ahead <= retire_move;
      end else if (move_ahead) begin
        fetch_ahead <= 1'b1;
      end
    end

    if ((retire && !fetch_ahead) || move_ahead) begin
      fetch_segment <= next_segment;
    end else if (!fetch_ahead) begin
      fetch_segment <= head_segment;
    end else if (retire_move) begin
      fetch_segment <= later_segment;
    end
  end

  always_ff @(posedge clk) begin
    low_last      <= view_taken.low_last;
    low_base      <= view_taken.low_base;
    high_base     <= view_taken.high_base;
    segment_end   <= view_taken.segment_end;
    present_end   <= view_taken.present_end;
    ring_flip     <= view_taken.ring_flip;
    reported_end  <= view_taken.reported_end;
    reported_beat <= view_taken.reported_beat;
  end

  // ==========================================================================
  // Releases, registered
  // ==========================================================================
  logic       retired;
  logic       popped;
  logic [6:0] pass_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped       <= 1'b0;
      finish_valid <= 1'b0;
      retired      <= 1'b0;
      passed       <= '0;
    end else begin
      popped       <= pop && !retire;
      finish_valid <= retire;
      retired      <= retire;

      // The beats passed follow a pop a cycle late, which only holds the
      // builder back, and the position when the walk skips beats. A retire
      // clears them at once.
      if (retire || retired || hold_passed) begin
        passed <= '0;
      end else if (popped && pass_after > passed && pass_after >= needed) begin
        passed <= pass_after;
      end else if (needed > passed) begin
        passed <= needed;
      end
    end
    pass_after     <= 7'(tag_index[low_pointer]) + 7'd1;
    finish_segment <= head_segment;
    finish_quiet   <= quiet;
    gap_kept       <= finish_gap;
  end

  // The gap port's select takes a copy of the finish flag, since the flag
  // itself fans out across the buffer's slots and reaches the ingress ready
  // through the gap compare.
  ame_register_copy #(
    .WIDTH (1)
  ) u_gap_finish (
    .clk (clk),
    .d   (!rst && retire),
    .q   (gap_finish)
  );

  // ==========================================================================
  // Entry storage, one clock gate each
  // ==========================================================================
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive && tail_pointer == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [255:0]         stored_data;
    logic [5:0]           stored_index;
    logic                 stored_last;
    logic [11:0]          stored_end;

    always_ff @(posedge gated_clk) begin
      stored_data  <= read_beat.data;
      stored_index <= read_beat.index;
      stored_last  <= read_beat.last;
      stored_end   <= beat_end;
    end

    assign entry_data[e] = stored_data;
    assign tag_index[e]  = stored_index;
    assign tag_last[e]   = stored_last;
    assign tag_end[e]    = stored_end;
  end

  // the delivered segment is known from the request
  logic unused_beat;

  assign unused_beat = ^read_beat.segment;

  delivered_room : assert property (@(posedge clk) disable iff (rst)
    !(arrive && filled[tail_pointer]));

  ahead_behind : assert property (@(posedge clk) disable iff (rst)
    !(ahead[low_pointer] && filled[low_pointer] && filled[!low_pointer] && !ahead[!low_pointer]));

endmodule
