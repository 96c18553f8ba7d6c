// ============================================================================
// ame_dns_walker.sv : DNS query name walker, one label a cycle
// ============================================================================
module ame_dns_walker
  import ame_pkg::*;
#(
  parameter logic [2:0] UNIT = UNIT_DNS0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // segments handed out
  input  logic                    hand_valid,
  input  logic [2:0]              hand_unit,
  input  logic [SEGMENT_BITS-1:0] hand_segment,

  // segment view
  output logic [SEGMENT_BITS-1:0] view_segment,
  input  unit_view_t              view,

  // beat buffer port
  output logic                    read_request,
  output logic [SEGMENT_BITS-1:0] read_segment,
  output logic [5:0]              read_index,
  output logic [6:0]              read_needed,
  output logic [6:0]              read_gap,
  output logic                    read_between,
  input  logic                    read_valid,
  input  beat_t                   read_beat,
  output logic [SEGMENT_BITS-1:0] end_segment,
  input  logic                    end_valid,
  input  logic [5:0]              end_index,
  input  logic [5:0]              end_count,
  output logic                    finish_valid,
  output logic                    finish_quiet,
  output logic [SEGMENT_BITS-1:0] finish_segment,

  // parse state at retire
  output logic                    state_valid,
  output logic [SEGMENT_BITS-1:0] state_segment,
  output logic [STATE_BITS-1:0]   state_value,

  // field events
  input  logic                    event_pop,
  output logic                    event_valid,
  output field_event_t            event_head,
  output logic                    event_next_valid,
  output logic [6:0]              event_next_beat,

  // progress
  output logic                    progress_valid,
  output logic [SEGMENT_BITS-1:0] progress_segment,
  output logic [6:0]              progress_passed
);

  typedef logic signed [18:0] position_t;

  localparam logic [1:0] PHASE_LENGTH = 2'd0;
  localparam logic [1:0] PHASE_LOW    = 2'd1;
  localparam logic [1:0] PHASE_NAME   = 2'd2;
  localparam logic [1:0] PHASE_STOP   = 2'd3;

  // ==========================================================================
  // Window
  // ==========================================================================
  logic                    head_valid;
  logic [SEGMENT_BITS-1:0] head_segment;
  logic                    next_valid;
  logic [SEGMENT_BITS-1:0] next_segment;
  logic [1:0][255:0]       entry_data;
  logic                    ring_flip;
  logic                    low_valid;
  logic                    low_last;
  logic                    high_valid;
  logic                    end_known;
  logic                    end_present;
  logic [11:0]             low_offset;
  logic [11:0]             high_offset;
  logic [11:0]             end_offset;
  logic [11:0]             present_offset;
  logic [6:0]              passed;
  logic                    pop;
  logic [6:0]              need_beat;
  logic                    name_held;
  logic [6:0]              walk_gap;
  logic [6:0]              finish_gap;
  logic                    between;
  logic                    quiet;
  logic                    retire;
  logic                    udp;
  logic                    unused_later_valid;
  logic [SEGMENT_BITS-1:0] unused_later_segment;
  logic                    head_valid_next;
  logic [SEGMENT_BITS-1:0] head_segment_next;
  logic                    next_valid_next;
  logic [SEGMENT_BITS-1:0] next_segment_next;

  ame_beat_window #(
    .UNIT (UNIT)
  ) u_window (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hand_valid      (hand_valid),
    .hand_unit       (hand_unit),
    .hand_segment    (hand_segment),
    .read_request    (read_request),
    .read_segment    (read_segment),
    .read_index      (read_index),
    .read_valid      (read_valid),
    .read_beat       (read_beat),
    .read_needed     (read_needed),
    .read_gap        (read_gap),
    .read_between    (read_between),
    .end_segment     (end_segment),
    .end_valid       (end_valid),
    .end_index       (end_index),
    .end_count       (end_count),
    .finish_valid    (finish_valid),
    .finish_quiet    (finish_quiet),
    .finish_segment  (finish_segment),
    .head_valid      (head_valid),
    .head_segment    (head_segment),
    .next_valid      (next_valid),
    .next_segment    (next_segment),
    .later_valid     (unused_later_valid),
    .later_segment   (unused_later_segment),
    .head_valid_next   (head_valid_next),
    .head_segment_next (head_segment_next),
    .next_valid_next   (next_valid_next),
    .next_segment_next (next_segment_next),
    .entry_data      (entry_data),
    .ring_flip       (ring_flip),
    .low_valid       (low_valid),
    .low_last        (low_last),
    .high_valid      (high_valid),
    .end_known       (end_known),
    .end_present     (end_present),
    .low_base        (low_offset),
    .high_base       (high_offset),
    .segment_end     (end_offset),
    .present_end     (present_offset),
    .passed          (passed),
    .need_beat       (need_beat),
    .hold_passed     (name_held),
    .walk_gap        (walk_gap),
    .between         (between),
    .finish_gap      (finish_gap),
    .quiet           (quiet),
    .pop             (pop),
    .retire          (retire)
  );

  // ==========================================================================
  // Walk registers
  // ==========================================================================
  logic        active;
  logic        opened;
  logic [1:0]  phase;
  logic [16:0] start;
  position_t   read_at;
  position_t   name_at;
  position_t   end_at;
  position_t   limit_at;
  logic [7:0]  high_byte;

  // ==========================================================================
  // Window positions
  // ==========================================================================
  position_t   low_base;
  position_t   high_base;
  position_t   segment_end;
  position_t   present_end;

  assign low_base    = position_t'(low_offset);
  assign high_base   = position_t'(high_offset);
  assign segment_end = position_t'(end_offset);
  assign present_end = position_t'(present_offset);

  // Bytes below the read position are not read again, except the message
  // end that a name step overshoots. Between names, no byte from the beat
  // after the last name up to the position is a field byte. The need beat
  // and the between flag are formed from the walk registers in the cycle
  // after the step, and the overshoot is kept as a flag.
  logic       overshot;
  logic       next_overshot;
  logic [6:0] gap_beat;
  logic [6:0] close_gap;

  // A segment that continues a name starts with the name unopened at a
  // restored position, which may lie past beats that hold the name. No beat
  // is passed until the name's first event is pushed, since the builder
  // releases beats below the beats passed while it holds no open field.
  assign name_held = phase == PHASE_NAME && !opened && name_at < 0;

  // The low beat is dropped once the registered need lies past it, so the
  // pop starts from flops. A retire drops the segment's beats itself.
  assign pop = active && !retire && low_valid && !low_last && need_beat > {1'b0, low_offset[10:5]};

  // beat holding a position, within the beat indices, by bit tests alone
  function automatic logic [6:0] beat_of(input position_t at);
    if (at[18]) begin
      beat_of = 7'd0;
    end else if (|at[17:11]) begin
      beat_of = 7'd64;
    end else begin
      beat_of = {1'b0, at[10:5]};
    end
  endfunction

  // beat after the one holding a position
  function automatic logic [6:0] beat_after(input position_t at);
    if (at[18]) begin
      beat_after = 7'd0;
    end else if (|at[17:11]) begin
      beat_after = 7'd64;
    end else begin
      beat_after = {1'b0, at[10:5]} + 7'd1;
    end
  endfunction

  function automatic logic present(input position_t at);
    present = low_valid && at >= low_base && at < present_end;
  endfunction

  function automatic logic passable(input position_t at);
    passable = low_valid && !low_last && at >= high_base;
  endfunction

  // A step to at + byte + 1 reaches a position that lies short + 1 bytes
  // ahead of at.
  function automatic logic reaches(input position_t short, input logic [7:0] value);
    reaches = short < 19'sd0 || (short < 19'sd256 && value >= short[7:0]);
  endfunction

  // ==========================================================================
  // Step
  // ==========================================================================
  logic         room;
  logic         push;
  logic         finish;
  field_event_t step_event;
  logic [7:0]   read_byte;
  logic         read_present;
  logic [15:0]  message_length;
  logic [11:0]  close_last;
  position_t    step_to;
  position_t    limit_short;
  position_t    end_short;
  logic         past;
  logic         closable;
  logic         name_here;
  logic         step_limit;
  logic         step_inside;

  logic         next_opened;
  logic [1:0]   next_phase;
  position_t    next_read_at;
  position_t    next_name_at;
  position_t    next_end_at;
  logic [7:0]   next_high_byte;

  // byte at read_at from the ring of two entries
  logic [511:0] ring;
  logic [7:0]   second_byte;
  logic         second_present;
  position_t    present_last;
  position_t    segment_last;
  logic         at_end;
  logic         next_at_end;
  logic         close_passable;

  assign ring = {entry_data[1], entry_data[0]};

  // The byte select takes the position from copies of its low bits, one for
  // each group of eight ring bytes and one for each nibble of the pick among
  // the groups, so no single flop drives the whole select. Each group also
  // holds the first byte of the group after it, for the second byte of a
  // message length.
  localparam int GROUPS  = 8;
  localparam int NIBBLES = 4;

  position_t               read_at_kept;
  logic [GROUPS-1:0][15:0] group_bytes;
  logic [NIBBLES-1:0][3:0] picked;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [2:0]  group_at;
    logic [71:0] group_ring;

    ame_register_copy #(
      .WIDTH (3)
    ) u_at (
      .clk (clk),
      .d   (read_at_kept[2:0]),
      .q   (group_at)
    );

    assign group_ring     = {ring[64 * ((g + 1) % GROUPS) +: 8], ring[64 * g +: 64]};
    assign group_bytes[g] = 16'(group_ring >> {group_at, 3'd0});
  end

  for (genvar n = 0; n < NIBBLES; n++) begin : g_pick
    logic [2:0]  pick_at;
    logic [2:0]  group_pick;
    logic [15:0] group_word;

    ame_register_copy #(
      .WIDTH (3)
    ) u_at (
      .clk (clk),
      .d   (read_at_kept[5:3]),
      .q   (pick_at)
    );

    assign group_pick = {pick_at[2] ^ ring_flip, pick_at[1:0]};
    assign group_word = group_bytes[group_pick];
    assign picked[n]  = group_word[4 * n +: 4];
  end

  assign read_byte   = {picked[1], picked[0]};
  assign second_byte = {picked[3], picked[2]};

  // Compares against the step's target use distances taken from the
  // registers (a + ~b is a - b - 1), so that only the byte and one 8-bit
  // compare lie on the walk loop.
  assign limit_short = limit_at + ~read_at;
  assign end_short   = end_at + ~read_at;
  assign step_limit  = reaches(limit_short, read_byte);
  assign step_inside = !reaches(end_short, read_byte);

  // Presence of the byte after read_at, and the segment end, are compared
  // with registers or their decrements.
  assign present_last   = present_end - 19'sd1;
  assign segment_last   = segment_end - 19'sd1;
  assign read_present   = low_valid && read_at >= low_base && read_at < present_end;
  assign second_present = read_present && read_at != present_last;
  assign at_end         = end_known && read_at >= segment_end;
  assign next_at_end    = end_known && read_at >= segment_last;
  assign message_length = (phase == PHASE_LOW) ? {high_byte, read_byte} : {read_byte, second_byte};
  assign close_last     = udp ? 12'(segment_end - 19'sd1) : 12'(end_at - 19'sd1);
  assign step_to        = read_at + position_t'(read_byte) + 19'sd1;
  assign past           = udp ? at_end : read_at >= end_at;
  assign closable       = udp || (low_valid && end_at <= present_end) || (end_known && end_at <= segment_end);
  assign close_passable = low_valid && !low_last && end_at > high_base;
  assign name_here      = name_at < (end_known ? segment_end : high_base);

  always_comb begin
    step_event        = '0;
    step_event.kind   = 3'(FIELD_DNS_QNAME);
    step_event.cont   = name_at < 0;
    step_event.prior  = 17'(-name_at);
    step_event.start  = name_at[10:0];
    step_event.passed = passed;
    step_event.open   = !opened;

    close_gap      = beat_after(udp ? segment_last : end_at - 19'sd1);
    next_overshot  = overshot;
    push           = 1'b0;
    finish         = 1'b0;
    next_opened    = opened;
    next_phase     = phase;
    next_read_at   = read_at;
    next_name_at   = name_at;
    next_end_at    = end_at;
    next_high_byte = high_byte;

    if (active && room && !retire) begin
      case (phase)
        PHASE_NAME: begin
          if (past) begin
            if (closable) begin
              push             = 1'b1;
              step_event.close = 1'b1;
              step_event.last  = close_last;
              step_event.trunc = 1'b1;
              next_opened      = 1'b0;
              next_phase       = PHASE_LENGTH;
              next_read_at     = end_at;
              if (udp) begin
                step_event.finish = 1'b1;
                finish            = 1'b1;
              end
            end else if (end_known) begin
              push              = 1'b1;
              step_event.open   = !opened && name_here;
              step_event.finish = 1'b1;
              finish            = 1'b1;
            end else if (close_passable) begin
              push        = !opened;
              next_opened = 1'b1;
            end
          end else if (read_present) begin
            if (read_byte == 8'h00 || read_byte >= 8'd64) begin
              push             = 1'b1;
              step_event.close = 1'b1;
              step_event.last  = read_at[11:0];
              close_gap        = beat_after(read_at);
              step_event.trunc = read_byte != 8'h00;
              next_opened      = 1'b0;
              next_phase       = PHASE_LENGTH;
              next_read_at     = end_at;
              if (udp) begin
                step_event.finish = 1'b1;
                finish            = 1'b1;
              end
            end else if (step_limit) begin
              // The name is cut at this label length, so the builder still
              // sends the records that end below it. A continued name that
              // is not yet opened opens here, for its carried bytes.
              push             = opened || step_event.cont;
              step_event.close = 1'b1;
              step_event.drop  = 1'b1;
              step_event.last  = read_at[11:0];
              next_phase       = PHASE_STOP;
            end else begin
              push          = !opened;
              next_opened   = 1'b1;
              next_read_at  = step_to;
              next_overshot = !udp && !step_inside;
            end
          end else if (at_end) begin
            push              = 1'b1;
            step_event.open   = !opened && name_here;
            step_event.finish = 1'b1;
            finish            = 1'b1;
          end else if (passable(read_at)) begin
            push        = !opened && name_at < high_base;
            next_opened = opened || name_at < high_base;
          end
        end

        PHASE_LENGTH, PHASE_LOW: begin
          step_event.open = 1'b0;
          if (phase == PHASE_LENGTH && read_at >= limit_at) begin
            next_phase = PHASE_STOP;
          end else if (read_present && (phase == PHASE_LOW || second_present)) begin
            next_end_at  = read_at + position_t'(message_length) + ((phase == PHASE_LOW) ? 19'sd1 : 19'sd2);
            next_name_at = read_at + ((phase == PHASE_LOW) ? 19'sd13 : 19'sd14);
            next_opened  = 1'b0;
            if (message_length <= 16'd12) begin
              next_phase   = PHASE_LENGTH;
              next_read_at = next_end_at;
            end else begin
              next_phase   = PHASE_NAME;
              next_read_at = next_name_at;
            end
          end else if (phase == PHASE_LENGTH && read_present && next_at_end) begin
            next_high_byte    = read_byte;
            next_phase        = PHASE_LOW;
            next_read_at      = read_at + 19'sd1;
            push              = 1'b1;
            step_event.finish = 1'b1;
            finish            = 1'b1;
          end else if (at_end) begin
            push              = 1'b1;
            step_event.finish = 1'b1;
            finish            = 1'b1;
          end
        end

        default: begin
          step_event.open   = 1'b0;
          push              = 1'b1;
          step_event.finish = 1'b1;
          finish            = 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Segment start and retire
  // ==========================================================================
  logic [16:0]             save_message;
  logic [15:0]             save_length;
  logic [16:0]             save_position;
  logic [16:0]             read_sum;
  logic [16:0]             name_sum;
  position_t               message_at;
  position_t               restored_end;
  logic                    restored_overshot;
  logic [16:0]             restored_message;
  logic [15:0]             restored_length;
  logic [16:0]             restored_position;
  logic [1:0]              restored_phase;
  logic                    begin_udp;
  logic                    begin_idle;
  logic                    begin_tcp;
  logic                    starting;
  unit_view_t              taken;
  logic                    taken_queued_next;
  logic                    idle_match;
  logic                    head_match;
  logic                    next_match;
  logic                    origin_known;
  logic                    own_origin;
  logic [STATE_BITS-1:0]   kept_state;
  logic [STATE_BITS-1:0]   restored_state;

  // The segment whose view is read is registered, so the ingress lookup
  // starts from a register, and every view taken is tagged with it. The
  // view moves on to the next segment in the cycle of a start, so a segment
  // walked in one cycle has its successor's view by its retire.
  always_ff @(posedge clk) begin
    view_segment <= (active || starting) ? next_segment : head_segment;
  end

  // A TCP segment starts from a view taken one cycle earlier, so the restore
  // arithmetic starts from registers. A view read while the queue was empty
  // may belong to an older segment and is not used. One read in the cycle of
  // a retire predates the walker's own state write, so a continuing segment
  // whose origin is the segment just retired takes that state from a copy
  // kept in the walker. UDP queries need only the view's flags, taken from
  // the same register once its segment matches.
  //
  // The view's segment is compared ahead with the queue's head and next
  // segments of the next cycle, so a start is decided from registered flags
  // and the view's own, and the queue's fill flags no longer reach the walk
  // registers and the byte select's copies.
  assign taken_queued_next = (next_valid && view_segment == next_segment)
                          || (head_valid && view_segment == head_segment);

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_match <= 1'b0;
      head_match <= 1'b0;
      next_match <= 1'b0;
    end else begin
      idle_match <= head_valid_next && !active && head_valid && view_segment == head_segment;
      head_match <= head_valid_next && taken_queued_next && view_segment == head_segment_next;
      next_match <= next_valid_next && taken_queued_next && view_segment == next_segment_next;
    end
    taken <= view;
  end

  // The origin of the segment after a retire is compared in the retire
  // cycle, from the view taken while this one was walked, so the start in
  // the next cycle picks its state by a flag alone. The copy of the saved
  // state is read only in the cycle after a retire, so it loads in every
  // cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      origin_known <= 1'b0;
      own_origin   <= 1'b0;
    end else begin
      origin_known <= retire && next_match && taken.ready;
      own_origin   <= retire && next_match && taken.ready && !taken.fresh && taken.origin == head_segment;
    end
    kept_state <= state_value;
  end

  assign restored_state = own_origin ? kept_state : taken.state;

  assign {restored_phase, restored_message, restored_length, restored_position} = restored_state;
  assign message_at        = position_t'(restored_message) - position_t'(taken.start);
  assign restored_end      = message_at + position_t'(restored_length) + 19'sd2;
  assign restored_overshot = restored_phase == PHASE_NAME
                          && {1'b0, restored_position} > {1'b0, restored_message} + 18'(restored_length) + 18'd2;

  assign begin_udp  = active && retire && next_match && taken.ready && taken.udp;
  assign begin_idle = !active && head_match && taken.ready && taken.udp;
  // A TCP segment that starts a new stream restores nothing, so it starts
  // as a UDP query does. One that continues a stream starts in the cycle
  // after the retire.
  assign begin_tcp  = (!active && idle_match && taken.ready && !taken.udp)
                   || (active && retire && next_match && taken.ready && !taken.udp && taken.fresh)
                   || (!active && head_match && taken.ready && !taken.udp && (taken.fresh || origin_known));

  assign starting = begin_udp || begin_idle || begin_tcp;

  // The retire follows the finishing step by a cycle and takes no step of
  // its own, so the saved state is taken from the registers.
  assign read_sum = start + read_at[16:0];
  assign name_sum = start + name_at[16:0] - 17'd14;

  always_comb begin
    save_message  = (phase == PHASE_LOW) ? read_sum - 17'd1 : read_sum;
    save_length   = '0;
    save_position = '0;
    case (phase)
      PHASE_NAME: begin
        save_message  = name_sum;
        save_length   = 16'(end_at - name_at + 19'sd12);
        save_position = read_sum;
      end
      PHASE_LOW: begin
        save_length = {high_byte, 8'h00};
      end
      default: begin
      end
    endcase
  end

  assign walk_gap   = gap_beat;
  assign finish_gap = gap_beat;
  assign quiet      = phase == PHASE_LENGTH || phase == PHASE_LOW;

  assign state_valid   = retire && !udp;
  assign state_segment = head_segment;
  assign state_value   = {phase, save_message, save_length, save_position};

  always_ff @(posedge clk) begin
    if (rst) begin
      retire <= 1'b0;
    end else begin
      retire <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      udp    <= 1'b0;
    end else if (begin_udp || begin_idle) begin
      active      <= 1'b1;
      udp         <= 1'b1;
      opened      <= 1'b0;
      overshot    <= 1'b0;
      gap_beat    <= '0;
      phase       <= PHASE_NAME;
      start       <= '0;
      name_at     <= 19'sd12;
      end_at      <= '0;
      limit_at    <= 19'sd65536;
      high_byte   <= '0;
    end else if (begin_tcp) begin
      active    <= 1'b1;
      udp       <= 1'b0;
      opened    <= 1'b0;
      overshot  <= 1'b0;
      gap_beat  <= '0;
      start     <= taken.start;
      limit_at  <= 19'sd65536 - position_t'(taken.start);
      high_byte <= restored_length[15:8];
      if (taken.start[16]) begin
        phase <= PHASE_STOP;
      end else if (taken.fresh) begin
        phase   <= PHASE_LENGTH;
        name_at <= 19'sd14;
        end_at  <= '0;
      end else begin
        phase    <= restored_phase;
        name_at  <= message_at + 19'sd14;
        end_at   <= restored_end;
        overshot <= restored_overshot;
      end
    end else if (retire) begin
      active <= 1'b0;
    end else begin
      if (push && step_event.close) begin
        gap_beat <= close_gap;
      end
      overshot  <= next_overshot && next_phase == PHASE_NAME;
      opened    <= next_opened;
      phase     <= next_phase;
      name_at   <= next_name_at;
      end_at    <= next_end_at;
      high_byte <= next_high_byte;
    end
  end

  // ==========================================================================
  // Read position
  // ==========================================================================
  logic      read_at_load;
  position_t read_at_next;

  always_comb begin
    read_at_load = 1'b1;
    read_at_next = next_read_at;
    if (rst) begin
      read_at_load = 1'b0;
    end else if (begin_udp || begin_idle) begin
      read_at_next = 19'sd12;
    end else if (begin_tcp) begin
      if (taken.start[16]) begin
        read_at_load = 1'b0;
      end else if (taken.fresh) begin
        read_at_next = '0;
      end else begin
        case (restored_phase)
          PHASE_NAME: read_at_next = position_t'(restored_position) - position_t'(taken.start);
          PHASE_LOW:  read_at_next = message_at + 19'sd1;
          default:    read_at_next = message_at;
        endcase
      end
    end else if (retire) begin
      read_at_load = 1'b0;
    end
  end

  assign read_at_kept = read_at_load ? read_at_next : read_at;

  always_ff @(posedge clk) begin
    read_at <= read_at_kept;
  end

  // The need beat is registered from the walk registers, a cycle behind the
  // position, which only holds back pops and releases. A retire clears it,
  // because the window and the buffer take it for the next segment. An
  // overshoot is only kept in the name phase.
  always_ff @(posedge clk) begin
    if (rst || !active || retire) begin
      need_beat <= '0;
    end else begin
      need_beat <= overshot ? beat_of(end_at) : beat_of(read_at);
    end
  end

  assign between = active && (phase == PHASE_LENGTH || phase == PHASE_LOW);

  // ==========================================================================
  // Events and progress
  // ==========================================================================
  ame_walker_events #(
    .KIND (3'(FIELD_DNS_QNAME))
  ) u_events (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_event (step_event),
    .room       (room),
    .pop        (event_pop),
    .head_valid (event_valid),
    .head_event (event_head),
    .next_valid (event_next_valid),
    .next_beat  (event_next_beat)
  );

  // view fields and window flags this walker does not read
  logic unused_tags;

  assign unused_tags = ^{taken.dir, high_valid, end_present, unused_later_valid, unused_later_segment};

  assign progress_valid   = active;
  assign progress_segment = head_segment;
  assign progress_passed  = passed;

endmodule
