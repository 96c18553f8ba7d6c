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
  input  logic [BEAT_BITS-1:0]    hand_slot,

  // beat buffer port
  output logic [SEGMENT_BITS-1:0] slot_segment,
  input  logic [BEAT_BITS-1:0]    slot_first,
  output logic                    read_request,
  output logic [BEAT_BITS-1:0]    read_slot,
  output logic [SEGMENT_BITS-1:0] read_segment,
  output logic [5:0]              read_index,
  input  logic                    read_grant,
  input  logic                    read_grant_last,
  input  logic                    read_valid,
  input  beat_t                   read_beat,

  // segment at the head of the queue
  output logic                    head_valid,
  output logic [SEGMENT_BITS-1:0] head_segment,
  output logic                    next_valid,
  output logic [SEGMENT_BITS-1:0] next_segment,
  output logic                    later_valid,
  output logic [SEGMENT_BITS-1:0] later_segment,

  // window on the head segment, entries in a ring of two, position p held
  // in entry p[5] ^ ring_flip, bytes from low_base up to present_end held
  output logic [1:0][255:0]       entry_data,
  output logic                    ring_flip,
  output logic                    low_valid,
  output logic                    low_last,
  output logic                    high_valid,
  output logic                    end_known,
  output logic [11:0]             low_base,
  output logic [11:0]             high_base,
  output logic [11:0]             segment_end,
  output logic [11:0]             present_end,
  output logic [6:0]              passed,

  // walker controls, early fetch mode from the next cycle
  input  logic                    early_next,
  input  logic                    pop,
  input  logic                    retire
);

  logic [SEGMENT_BITS-1:0] queue [QUEUE_SLOTS];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic                    hand_in;
  logic [SEGMENT_BITS-1:0] handed_segment;
  logic [BEAT_BITS-1:0]    handed_slot;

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
    handed_slot    <= hand_slot;
  end

  assign head_valid   = queue_head != queue_tail;
  assign head_segment = queue[queue_head];
  assign next_valid   = head_valid && (queue_head + 4'd1) != queue_tail;
  assign next_segment = queue[queue_head + 4'd1];
  assign later_valid   = next_valid && (queue_head + 4'd2) != queue_tail;
  assign later_segment = queue[queue_head + 4'd2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (hand_in) begin
        queue[queue_tail] <= handed_segment;
        queue_tail        <= queue_tail + 4'd1;
      end
      if (retire) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic                    low_pointer;
  logic [1:0]              filled;
  logic [1:0]              owned;
  logic [5:0]              tag_index   [2];
  logic                    tag_last    [2];
  logic [SEGMENT_BITS-1:0] tag_segment [2];
  logic [11:0]             tag_end     [2];
  logic [1:0]              held;
  logic                    landed;
  logic                    tail_pointer;
  logic                    both_held;

  assign held         = {1'b0, filled[0]} + {1'b0, filled[1]};
  assign tail_pointer = low_pointer ^ filled[low_pointer];

  // ==========================================================================
  // Fetch in segment order, while the window has room
  // ==========================================================================
  logic [3:0]              fetch_position;
  logic [3:0]              fetch_following;
  logic [5:0]              fetch_index;
  logic [BEAT_BITS-1:0]    fetch_slot;
  logic [SEGMENT_BITS-1:0] fetch_segment;
  logic                    skip;
  logic                    arriving;
  logic                    normal_request;
  logic                    early_request;
  logic                    early_flight;
  logic                    early_done;
  logic                    early_taken;
  logic                    landed_early;
  logic [BEAT_BITS-1:0]    early_slot;
  logic [SEGMENT_BITS-1:0] early_segment;
  logic                    early_known;
  logic                    steady;
  logic                    at_head;
  logic                    advance;
  logic                    early_mode;
  logic                    early_select;
  logic [BEAT_BITS-1:0]    advance_slot;

  // A port tie-off does not reach into a kept module, so the TLS window
  // drops its early fetch through this parameter instead.
  localparam bit EARLY_FETCH = UNIT != UNIT_TLS;

  // The walker's mode is registered here as well, since the walker's own
  // copy has many loads and would lead the request's address select.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_mode <= 1'b0;
    end else begin
      early_mode <= EARLY_FETCH && early_next;
    end
  end

  assign fetch_following = fetch_position + 4'd1;
  assign skip            = retire && at_head;
  assign arriving        = hand_in && fetch_following == queue_tail;
  assign slot_segment    = queue[fetch_following];

  // Room counts the landing register and the beat in flight.
  //
  // In early mode the landing register is kept for the first beat of the
  // next segment, fetched while both entries hold beats of this one. A UDP
  // query ends long before its last beat, so the beats after its name would
  // otherwise fill the window and hold the next query's first beat back
  // until the retire. The normal fetch then fills the entries alone, and it
  // waits while the early beat has not yet moved into the ring.
  //
  // The request and its address feed the beat buffer's grant, which comes
  // back to the fetch registers in the same cycle, so every term is a
  // register or a flag kept beside one. The early request waits until both
  // entries are held and no beat is in flight, so its address is chosen on
  // registers alone, and no normal request is made while it is chosen.
  assign normal_request = fetch_position != queue_tail
                       && !(landed && landed_early && !at_head)
                       && ((early_mode && at_head)
                           ? 2'(held) + 2'(landed) + 2'(read_valid) < 2'd2
                           : 2'(held) + 2'(landed) + 2'(read_valid) < 2'd3);
  assign early_select   = early_mode && at_head && !landed && both_held;
  assign early_request  = early_select && !read_valid && !early_done && early_known && steady;
  assign read_request   = normal_request || early_request;
  assign read_slot      = early_select ? early_slot : fetch_slot;
  assign read_segment   = early_select ? early_segment : fetch_segment;
  assign read_index     = early_select ? 6'd0 : fetch_index;
  assign early_taken    = early_done || (read_grant && early_request);
  assign advance        = skip || (read_grant && normal_request && read_grant_last);
  assign advance_slot   = arriving ? handed_slot : slot_first;

  // The request is kept in registers. The next segment's first slot comes
  // from the ingress, or from the hand-out while the fetch waits for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_position <= '0;
      fetch_index    <= '0;
      early_done     <= 1'b0;
      early_flight   <= 1'b0;
    end else begin
      early_flight <= read_grant && early_request;
      if (advance) begin
        fetch_position <= fetch_following;
        fetch_index    <= early_taken ? 6'd1 : 6'd0;
        fetch_slot     <= early_taken ? advance_slot + 1'b1 : advance_slot;
        fetch_segment  <= arriving ? handed_segment : queue[fetch_following];
        early_done     <= 1'b0;
      end else if (read_grant && normal_request) begin
        fetch_index <= fetch_index + 6'd1;
        fetch_slot  <= fetch_slot + 1'b1;
      end else if (read_grant) begin
        early_done <= 1'b1;
      end else if (hand_in && fetch_position == queue_tail) begin
        fetch_slot    <= handed_slot;
        fetch_segment <= handed_segment;
      end
    end
    early_slot    <= slot_first;
    early_segment <= queue[fetch_following];
  end

  // The next segment's first slot is registered before it is asked for,
  // and is used only while the fetch stays on the same segment.
  always_ff @(posedge clk) begin
    if (rst) begin
      early_known <= 1'b0;
      steady      <= 1'b0;
    end else begin
      early_known <= fetch_following != queue_tail;
      steady      <= !advance;
    end
  end

  // fetch at the queue head, kept as a flag
  always_ff @(posedge clk) begin
    if (rst) begin
      at_head <= 1'b1;
    end else if (advance && !retire) begin
      at_head <= fetch_following == queue_head;
    end else if (retire && !advance) begin
      at_head <= fetch_position == queue_head + 4'd1;
    end
  end

  // ==========================================================================
  // Window: drop, then load the delivered beat at the tail
  // ==========================================================================
  logic                    retired;
  logic [SEGMENT_BITS-1:0] retired_segment;
  logic                    stale;
  logic                    land;
  logic                    move;
  logic                    direct;
  beat_t                   landing;
  beat_t                   source;
  logic                    landing_clk;
  logic                    early_in;
  logic                    early_swap;

  // A beat granted before its segment retired is dropped on delivery.
  assign stale = (retire && read_beat.segment == head_segment)
              || (retired && read_beat.segment == retired_segment);

  // A delivered beat goes to a free entry, or waits in the landing register
  // while both entries are held. Room is taken from registers only, so an
  // entry dropped in this cycle is filled from the landing register in the
  // next one.
  assign move   = landed && held != 2'd2 && (!landed_early || landing.segment == head_segment);
  assign direct = read_valid && !early_flight && held != 2'd2
               && (!landed || (landed_early && landing.segment != head_segment));
  assign land   = read_valid && !direct;
  // An early beat enters the ring in the cycle of the retire, unless a beat
  // is delivered then, so the next query starts without a bubble. Every
  // entry then holds a beat of the retiring segment, so both are loaded
  // and the new low entry alone is marked.
  assign early_in   = landed && landed_early && landing.segment == next_segment;
  assign early_swap = early_in && !read_valid;
  assign source     = (move || early_swap) ? landing : read_beat;

  // next state of the entries
  typedef struct packed {
    logic [1:0] filled;
    logic [1:0] owned;
    logic       pointer;
    logic       both_held;
  } entries_t;

  entries_t [3:0] entries_next;
  entries_t       entries_taken;
  logic           popped;
  logic [5:0]     index_next [2];
  logic           last_next  [2];
  logic [11:0]    end_next   [2];
  logic [11:0]    source_end;
  logic [11:0]    landing_end;

  assign source_end  = {source.index, 5'd0} + 12'(source.count);
  assign landing_end = {landing.index, 5'd0} + 12'(landing.count);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      index_next[e] = tag_index[e];
      last_next[e]  = tag_last[e];
      end_next[e]   = tag_end[e];
      if ((move || direct) && tail_pointer == 1'(e)) begin
        index_next[e] = source.index;
        last_next[e]  = source.last;
        end_next[e]   = source_end;
      end
    end
  end

  // Flags, owners and the ring pointer are formed for each value of pop and
  // retire and chosen by them at the end, as the view is.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic       popping;
      logic       retiring;
      logic [1:0] gone;
      logic       pointer;
      logic       dropped;
      logic       taken_in;
      logic [1:0] filled_case;
      logic [1:0] owned_case;

      popping            = c[1];
      retiring           = c[0];
      gone               = '0;
      gone[low_pointer]  = filled[low_pointer] && (popping || (retiring && owned[low_pointer]));
      gone[!low_pointer] = filled[!low_pointer] && retiring && owned[!low_pointer];
      pointer            = low_pointer ^ (gone[0] ^ gone[1]);
      dropped            = (retiring && read_beat.segment == head_segment)
                        || (retired && read_beat.segment == retired_segment);
      taken_in           = move || (direct && !dropped);

      for (int e = 0; e < 2; e++) begin
        filled_case[e] = filled[e];
        owned_case[e]  = owned[e];
        if (retiring && early_swap) begin
          filled_case[e] = pointer == 1'(e);
          owned_case[e]  = pointer == 1'(e);
        end else if (taken_in && tail_pointer == 1'(e)) begin
          filled_case[e] = !(retiring && source.segment == head_segment);
          owned_case[e]  = source.segment == (retiring ? next_segment : head_segment);
        end else if (gone[e]) begin
          filled_case[e] = 1'b0;
          owned_case[e]  = 1'b0;
        end else if (retiring) begin
          owned_case[e] = filled[e] && tag_segment[e] == next_segment;
        end
      end

      // fields in the order of entries_t
      entries_next[c] = {filled_case, owned_case, pointer, &filled_case};
    end
  end

  ame_late_select #(
    .WIDTH ($bits(entries_t))
  ) u_entries_select (
    .choice (entries_next),
    .select ({pop, retire}),
    .chosen (entries_taken)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      filled       <= '0;
      owned        <= '0;
      both_held    <= 1'b0;
      low_pointer  <= 1'b0;
      landed       <= 1'b0;
      landed_early <= 1'b0;
      retired      <= 1'b0;
      passed       <= '0;
      popped       <= 1'b0;
    end else begin
      retired         <= retire;
      retired_segment <= head_segment;
      low_pointer     <= entries_taken.pointer;
      filled          <= entries_taken.filled;
      owned           <= entries_taken.owned;
      both_held       <= entries_taken.both_held;

      if (land) begin
        landed       <= !stale;
        landed_early <= early_flight;
      end else if (move || (retire && (early_swap || landing.segment == head_segment))) begin
        landed <= 1'b0;
      end

      // A pop is counted a cycle late, which only holds the builder back.
      // A retire clears the count at once, and a pop just before it is lost.
      popped <= pop;
      if (retire) begin
        passed <= '0;
      end else if (popped && !retired) begin
        passed <= passed + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Walker's view of the window
  // ==========================================================================
  // The view is registered from the next state, so the walk loop passes
  // through neither the ring pointer nor an adder. Pop and retire come late
  // in the cycle, so the view is formed for each of their values and chosen
  // by them at the end.
  typedef struct packed {
    logic        low_valid;
    logic        high_valid;
    logic        end_known;
    logic        low_last;
    logic [11:0] low_base;
    logic [11:0] high_base;
    logic [11:0] segment_end;
    logic [11:0] present_end;
    logic        ring_flip;
  } view_t;

  logic [11:0]     start_of  [2];
  logic [11:0]     after_of  [2];
  logic [11:0]     beyond_of [2];
  view_t [3:0]     view_next;
  view_t           view_taken;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      start_of[e]  = {1'b0, index_next[e], 5'd0};
      after_of[e]  = {7'(index_next[e]) + 7'd1, 5'd0};
      beyond_of[e] = {7'(index_next[e]) + 7'd2, 5'd0};
    end

    for (int c = 0; c < 4; c++) begin
      logic       popping;
      logic       retiring;
      logic [1:0] gone;
      logic [1:0] kept;
      logic       low;
      logic       taken_in;
      view_t      formed;

      popping            = c[1];
      retiring           = c[0];
      gone               = '0;
      gone[low_pointer]  = filled[low_pointer] && (popping || (retiring && owned[low_pointer]));
      gone[!low_pointer] = filled[!low_pointer] && retiring && owned[!low_pointer];
      low                = low_pointer ^ (gone[0] ^ gone[1]);
      taken_in           = move || (direct && !(retiring && read_beat.segment == head_segment)
                                           && !(retired && read_beat.segment == retired_segment));

      for (int e = 0; e < 2; e++) begin
        if (taken_in && tail_pointer == 1'(e)) begin
          kept[e] = !(retiring && source.segment == head_segment)
                 && source.segment == (retiring ? next_segment : head_segment);
        end else if (gone[e]) begin
          kept[e] = 1'b0;
        end else if (retiring) begin
          kept[e] = filled[e] && tag_segment[e] == next_segment;
        end else begin
          kept[e] = filled[e] && owned[e];
        end
      end

      // an early beat taken in at the retire is the whole view
      if (retiring && early_swap) begin
        formed.low_valid   = 1'b1;
        formed.high_valid  = 1'b0;
        formed.end_known   = landing.last;
        formed.low_last    = landing.last;
        formed.low_base    = {1'b0, landing.index, 5'd0};
        formed.high_base   = {7'(landing.index) + 7'd1, 5'd0};
        formed.segment_end = landing_end;
        formed.present_end = landing.last ? landing_end : formed.high_base;
        formed.ring_flip   = low ^ landing.index[0];
      end else begin
        formed.low_valid   = kept[low];
        formed.high_valid  = kept[!low];
        formed.end_known   = (kept[low] && last_next[low]) || (kept[!low] && last_next[!low]);
        formed.low_last    = last_next[low];
        formed.low_base    = start_of[low];
        formed.high_base   = after_of[low];
        formed.segment_end = last_next[low] ? end_next[low] : end_next[!low];
        formed.ring_flip   = low ^ index_next[low][0];
        if (!kept[low]) begin
          formed.present_end = start_of[low];
        end else if (last_next[low]) begin
          formed.present_end = end_next[low];
        end else if (!kept[!low]) begin
          formed.present_end = after_of[low];
        end else if (last_next[!low]) begin
          formed.present_end = end_next[!low];
        end else begin
          formed.present_end = beyond_of[low];
        end
      end
      view_next[c] = formed;
    end
  end

  // The select is a module of its own, so synthesis keeps pop and retire at
  // the last gate ahead of the view registers. Merged into the cone above,
  // they were placed several gates deep, since synthesis sees every input of
  // the window arrive at the clock edge.
  ame_late_select #(
    .WIDTH ($bits(view_t))
  ) u_view_select (
    .choice (view_next),
    .select ({pop, retire}),
    .chosen (view_taken)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
      end_known  <= 1'b0;
    end else begin
      low_valid  <= view_taken.low_valid;
      high_valid <= view_taken.high_valid;
      end_known  <= view_taken.end_known;
    end
    low_last    <= view_taken.low_last;
    low_base    <= view_taken.low_base;
    high_base   <= view_taken.high_base;
    segment_end <= view_taken.segment_end;
    present_end <= view_taken.present_end;
    ring_flip   <= view_taken.ring_flip;
  end

  ame_clock_gate u_landing_gate (
    .clk       (clk),
    .enable    (land),
    .scan_en   (scan_en),
    .gated_clk (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing <= read_beat;
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (((move || direct) && tail_pointer == 1'(e)) || (retire && early_swap)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [255:0]            stored_data;
    logic [5:0]              stored_index;
    logic                    stored_last;
    logic [SEGMENT_BITS-1:0] stored_segment;
    logic [11:0]             stored_end;

    always_ff @(posedge gated_clk) begin
      stored_data    <= source.data;
      stored_index   <= source.index;
      stored_last    <= source.last;
      stored_segment <= source.segment;
      stored_end     <= source_end;
    end

    assign entry_data[e]  = stored_data;
    assign tag_index[e]   = stored_index;
    assign tag_last[e]    = stored_last;
    assign tag_segment[e] = stored_segment;
    assign tag_end[e]     = stored_end;
  end

endmodule
