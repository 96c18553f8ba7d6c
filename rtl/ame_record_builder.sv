// ============================================================================
// ame_record_builder.sv : field bytes to records, in segment order
// ============================================================================
module ame_record_builder
  import ame_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // segment in build
  output logic [SEGMENT_BITS-1:0]             build_segment,
  output logic [SEGMENT_BITS-1:0]             port_segment,
  output logic [SEGMENT_BITS-1:0]             target_segment,
  output build_view_t                         view,
  input  build_view_t                         view_here,
  input  build_view_t                         view_after,
  input  logic [UNITS-1:0]                    unit_here,
  input  logic [UNITS-1:0]                    unit_after,
  input  logic [UNITS-1:0]                    next_select,
  input  logic                                next_valid,
  input  logic                                next_udp,
  input  logic [7:0]                          next_flow,
  input  logic                                skip,
  output logic                                retire_valid,

  // passed segment with a tail alone
  input  logic                                piece_here,
  input  logic                                piece_skip,
  input  logic [7:0]                          piece_skip_flow,
  input  logic [4:0]                          piece_skip_length,

  // capture store, the open field's bytes at the end of a segment
  output logic                                capture_select,
  output logic                                capture_write,
  output logic [7:0]                          capture_address,
  output logic [CAPTURE_BITS-1:0]             capture_data,
  input  logic [CAPTURE_BITS-1:0]             capture_read,

  // field events and progress of the parse units
  input  logic [UNITS-1:0]                    event_valid,
  input  field_event_t [UNITS-1:0]            event_head,
  input  logic [UNITS-1:0]                    event_next_valid,
  input  logic [UNITS-1:0][6:0]               event_next_beat,
  output logic [UNITS-1:0]                    event_pop,
  input  logic [UNITS-1:0]                    progress_valid,
  input  logic [UNITS-1:0][SEGMENT_BITS-1:0]  progress_segment,
  input  logic [UNITS-1:0][6:0]               progress_passed,

  // beat buffer
  output logic [5:0]                          read_index,
  input  logic                                read_present,
  input  beat_t                               read_beat,
  input  logic [BEAT_SLOTS-1:0]               slot_held,
  input  logic [BEAT_SLOTS-1:0][5:0]          slot_index,
  output logic [BEAT_SLOTS-1:0]               free_mask,
  output logic                                read_take,

  // record port
  output logic [191:0]                        rec_tdata,
  output logic                                rec_tlast,
  output logic                                rec_tvalid,
  input  logic                                rec_tready,

  // events
  output logic                                record_event,
  output logic                                dns_event,
  output logic                                tls_event,
  output logic                                http_event,
  output logic                                bad_event
);

  typedef logic signed [13:0] span_t;

  // ==========================================================================
  // Segment in build
  // ==========================================================================
  logic [UNITS-1:0]        unit_select;
  logic [UNITS-1:0]        unit_start;
  logic [UNITS-1:0]        unit_field;
  logic                    unit_walker;
  logic [UNITS:0]          decision_select;
  logic [UNITS:0]          mask_select;
  logic [11:0]             open_length;
  logic [SEGMENT_BITS-1:0] segment_after;
  logic [SEGMENT_BITS-1:0] segment_beyond;
  logic                    progress_same;
  logic [6:0]              progress_now;

  // ==========================================================================
  // Field in build
  // ==========================================================================
  logic [255:0] aligned;
  logic        active;
  logic [2:0]  kind;
  logic        kind_walker;
  span_t       position;
  span_t       position_after;
  span_t       wanted_end;
  logic        closed;
  logic        cut;
  span_t       last_byte;
  logic        trunc;
  logic [11:0] sent;
  logic [10:0] prev_length;
  logic        prev_dir;
  logic        finished;
  logic [6:0]  taken_passed;

  // ==========================================================================
  // Event taken this cycle
  // ==========================================================================
  logic         owned;
  logic         ready;
  logic         event_here;
  field_event_t event_now;
  logic         take;
  logic         open_take;
  logic         close_take;
  logic [5:0]   carry_count;
  logic [11:0]  carry_sent;
  logic         dns_or_tls;
  field_event_t event_take;
  field_event_t event_start;
  field_event_t event_field;
  logic         carry_full;
  span_t        start_position;
  span_t        start_after;
  span_t        start_wanted;
  span_t        event_last;

  logic             take_ready;
  logic             ready_state;

  // The unit select has three copies for the selected event, one for the
  // flags, one for the start fields and one for the rest, so no copy drives
  // the whole event. The selected event feeds only the next field state, the
  // window's fetch and the record's data, since the cycle's decision is
  // formed for each unit below.
  always_comb begin
    event_take  = '0;
    event_start = '0;
    event_field = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (unit_select[u]) begin
        event_take = event_take | event_head[u];
      end
      if (unit_start[u]) begin
        event_start = event_start | event_head[u];
      end
      if (unit_field[u]) begin
        event_field = event_field | event_head[u];
      end
    end

    event_now        = event_field;
    event_now.open   = event_take.open;
    event_now.close  = event_take.close;
    event_now.drop   = event_take.drop;
    event_now.finish = event_take.finish;
    event_now.cont   = event_start.cont;
    event_now.prior  = event_start.prior;
    event_now.start  = event_start.start;
  end

  assign event_here = |(unit_select & event_valid);
  assign take       = take_ready && event_here;
  assign open_take  = take && event_now.open;
  assign close_take = take && event_now.close;
  // Every unit but the HTTP scanner is a DNS or TLS walker, so the event's
  // kind class is known from a register of the unit select.
  assign dns_or_tls = unit_walker;
  assign event_last = span_t'(signed'(event_now.last));

  // A DNS or TLS field is known to go on, so 32 carried bytes were already
  // sent. An HTTP field may carry all 32, which a prior of a whole number of
  // records shows as zero low bits.
  assign carry_full = event_now.prior[4:0] == 5'd0 && event_now.prior != 17'd0;

  always_comb begin
    if (!event_now.cont) begin
      carry_count = '0;
      carry_sent  = '0;
    end else if (dns_or_tls) begin
      carry_count = {1'b0, event_now.prior[4:0]};
      carry_sent  = event_now.prior[16:5];
    end else begin
      carry_count = carry_full ? 6'd32 : {1'b0, event_now.prior[4:0]};
      carry_sent  = event_now.prior[16:5] - 12'(carry_full);
    end
  end

  assign start_position = event_now.cont ? -span_t'(carry_count) : span_t'(event_now.start);
  assign start_after    = start_position + 14'sd32;
  assign start_wanted   = dns_or_tls ? start_position + 14'sd31 : start_after;

  // ==========================================================================
  // Next field state
  // ==========================================================================
  logic         field_active;
  logic [2:0]   field_kind;
  logic         field_kind_walker;
  span_t        field_position;
  span_t        field_position_after;
  span_t        field_wanted_end;
  logic         field_closed;
  logic         field_cut;
  span_t        field_last;
  logic         field_trunc;
  logic [11:0]  field_sent;
  logic [10:0]  field_prev_length;
  logic         field_prev_dir;
  logic         field_finished;
  logic [6:0]   field_passed;

  always_comb begin
    field_active         = active;
    field_kind           = kind;
    field_kind_walker    = kind_walker;
    field_position       = position;
    field_position_after = position_after;
    field_wanted_end     = wanted_end;
    field_closed         = closed;
    field_cut            = cut;
    field_last           = last_byte;
    field_trunc          = trunc;
    field_sent           = sent;
    field_prev_length    = prev_length;
    field_prev_dir       = prev_dir;
    field_finished       = finished || !owned;
    field_passed         = taken_passed;

    if (take) begin
      if (event_now.open) begin
        field_active         = 1'b1;
        field_kind           = event_now.kind;
        field_kind_walker    = unit_walker;
        field_position       = start_position;
        field_position_after = start_after;
        field_wanted_end     = start_wanted;
        field_closed         = 1'b0;
        field_cut            = 1'b0;
        field_trunc          = 1'b0;
        field_sent           = carry_sent;
        field_prev_length    = event_now.prev_length;
        field_prev_dir       = event_now.prev_dir;
      end
      if (event_now.close) begin
        field_closed         = 1'b1;
        field_cut            = event_now.drop;
        field_last           = event_last;
        field_trunc          = event_now.trunc;
      end
      if (event_now.drop && !event_now.close) begin
        field_active         = 1'b0;
      end
      if (event_now.finish) begin
        field_finished       = 1'b1;
      end
      if (event_now.passed > taken_passed) begin
        field_passed         = event_now.passed;
      end
    end
  end

  // ==========================================================================
  // Record bounds against the position register
  // ==========================================================================
  // A field opened in this cycle issues nothing before the next cycle, so
  // every bound below is taken against the registered position. Each end
  // the field may have is compared with these thresholds in parallel, and
  // the event only selects among the results. The position plus 32 and the
  // wanted end (the position plus 31 for a DNS or TLS field, else 32) are
  // registers of the field state, so no adder stands ahead of the compares.
  logic signed [8:0] wanted_beat;
  logic [6:0]        position_beat;

  assign wanted_beat    = 9'(wanted_end >>> 5);
  assign position_beat  = 7'(position >>> 5);


  // closed field, last byte kept
  logic  kept_some;
  logic  kept_over;
  logic  kept_reach;
  logic  kept_high;

  assign kept_some  = last_byte >= position;
  assign kept_over  = last_byte >= position_after;
  assign kept_reach = cut ? kept_over : kept_some;
  assign kept_high  = last_byte[5] != position[5];

  // open field, up to the segment end or to the beats passed
  span_t      length_span;
  logic       length_some;
  logic       length_wanted;
  logic       passed_inside;
  logic       kept_passed;
  logic       unit_passed;
  logic       progress_here;

  assign length_span   = span_t'(view.length);
  assign length_some   = length_span > position;
  assign length_wanted = length_span > wanted_end;

  // Once the segment is received, a record from beats passed also needs its
  // wanted end inside the segment, because a walker's need beat lies past
  // the last beat when a label or server name runs on into the next segment.
  assign passed_inside = !view.received || length_wanted;

  assign progress_here = owned && !event_here && progress_same;
  assign kept_passed   = signed'({2'b00, taken_passed}) > wanted_beat;
  assign unit_passed   = signed'({2'b00, progress_now}) > wanted_beat;

  // tail of a passed segment
  logic                    piece_pass;
  logic                    piece_busy;
  logic                    piece_ask;
  logic                    piece_lent;
  logic                    piece_read;
  logic                    piece_asked;
  logic                    piece_word_ready;
  logic                    piece_beat_ready;
  logic                    piece_go;
  logic                    piece_go_next;
  logic                    piece_stale;
  logic                    piece_kept;
  logic [7:0]              piece_flow;
  logic [4:0]              piece_shift;
  logic [SEGMENT_BITS-1:0] piece_segment;
  logic [255:0]            piece_word;
  logic [255:0]            piece_beat;

  // ==========================================================================
  // Next record or carried tail
  // ==========================================================================
  logic        now_closed;
  logic        now_negative;
  logic        want_tail;
  logic [5:0]  count;
  logic [31:0] count_bytes;
  logic        record_last;
  span_t       tail_position;
  logic [6:0]  tail_beat;
  logic        tail_high;
  logic        can_retire;

  assign now_closed    = closed || close_take;
  assign now_negative  = close_take ? event_now.last[11] : last_byte[13];
  assign tail_position = length_span - 14'sd32;
  assign tail_beat     = 7'(tail_position >>> 5);
  assign tail_high     = view.length[4:0] != 5'd0;
  assign can_retire    = view.received && (view.udp || view.finished) && !piece_busy;

  // ==========================================================================
  // Window of two beats, the low one possibly the carried bytes
  // ==========================================================================
  localparam int WINDOW_GROUPS = 4;
  localparam int GROUP_BITS    = 256 / WINDOW_GROUPS;

  logic [255:0] low_data;
  logic [255:0] high_data;
  logic [255:0] pair_data [2];
  logic [255:0] carried_data;
  logic         low_valid;
  logic         high_valid;
  logic [6:0]   low_index;
  logic [6:0]   high_index;
  logic         load_low;
  logic         load_high;
  logic         load_carried;
  logic         fill_pair;
  logic         high_load;
  logic         carried_clk;
  logic [255:0] carried_next;
  logic [6:0]   fetch_index;
  logic         queue_room;
  logic         issue_record;
  logic         issue_tail;
  logic         retire_now;
  logic         field_done;
  logic         capture_pending;
  logic         tail_kept;
  logic         carried_valid;
  logic         forward;
  logic         tail_here;
  logic         preload;
  logic         carried_wanted;
  logic [7:0]   capture_flow;
  logic [4:0]   shift;

  (* keep *) logic [WINDOW_GROUPS-1:0]      high_slot;
  (* keep *) logic [WINDOW_GROUPS-1:0][2:0] low_pick;
  (* keep *) logic [WINDOW_GROUPS-1:0]      group_piece;

  // beats of the three operations against the window
  logic [6:0] start_beat;
  logic [6:0] position_next;
  logic [6:0] tail_next;
  logic [6:0] start_next;
  logic       low_at_position;
  logic       low_at_tail;
  logic       low_at_start;
  logic       high_at_position;
  logic       high_at_tail;
  logic       high_at_start;
  logic       next_at_position;
  logic       next_at_tail;
  logic       next_at_start;

  assign position_next = 7'(position_after >>> 5);
  assign tail_next     = 7'(length_span >>> 5);

  assign low_at_position  = low_valid && low_index == position_beat;
  assign low_at_tail      = low_valid && low_index == tail_beat;
  assign high_at_position = high_valid && high_index == position_beat;
  assign high_at_tail     = high_valid && high_index == tail_beat;
  assign next_at_position = high_valid && high_index == position_next;
  assign next_at_tail     = high_valid && high_index == tail_next;

  // The carried tail keeps only the bytes from the field's first pending
  // byte, so its low beat may be one already released.
  logic tail_low_needed;
  logic tail_ready;

  assign tail_low_needed = position_beat == tail_beat;
  assign tail_ready      = (!tail_low_needed || low_at_tail) && (!tail_high || next_at_tail);

  // The aligner shifts by last cycle's offset, so an operation waits a cycle
  // when its offset has just changed.
  logic issue_ready;
  logic tail_issue_ready;

  assign issue_ready      = ready && low_at_position && queue_room && !tail_kept && !piece_go && shift == position[4:0];
  assign tail_issue_ready = ready && tail_ready && can_retire && !tail_kept && shift == tail_position[4:0];

  // A record that leaves only a tail behind it in a finished segment issues
  // the tail in the same cycle, when the tail's beats are in the window once
  // the record's low beat is dropped. A one-beat segment that continues a
  // field then takes two cycles, as the lane gives it.
  //
  // While the low beat is the carried bytes, the pair register beside the
  // high beat lies outside the window. It takes the port's beat whenever
  // the port names the tail's high beat, without waiting for the issue, so
  // a tail over the high beat and the next one also leaves with the record.
  // A two-beat segment with one record then takes two cycles. The port's
  // hit is not checked, because the tag compare would then lie ahead of
  // the retire. The tail leaves only once the segment is received, and
  // every beat of a received segment is in the buffer.
  logic  after_some;
  logic  after_wanted;
  logic  tail_swap_fits;
  logic  tail_stay_fits;
  logic  tail_load_fits;
  logic  tail_behind_ready;
  logic  tail_behind;
  logic  tail_swap;
  logic  tail_out;

  assign after_some        = length_span > position_after;
  assign after_wanted      = tail_position > wanted_end;
  assign tail_swap_fits    = !tail_high && high_at_tail;
  assign tail_stay_fits    = tail_high && next_at_tail;
  assign tail_behind_ready = finished && !closed && can_retire && after_some && !after_wanted
                          && (tail_swap_fits || tail_stay_fits || tail_load_fits);
  assign tail_behind       = issue_record && tail_behind_ready;
  assign tail_swap         = tail_behind && (!tail_high || tail_load_fits);
  assign tail_out          = issue_tail || tail_behind;

  // A field opened in this cycle that ends the segment short of a record
  // loads the tail's beats at once. The opened field's beats and its tail
  // test are formed for each unit with the cycle's decision.
  logic       open_tail;
  logic [4:0] start_offset;
  logic       start_at_tail;

  // Beats for the next operation are loaded in cycles that issue nothing.
  // The low beat comes from the buffer, from the high beat or, before the
  // segment start, from the carried bytes. A record loads its high beat
  // whenever its first byte is not beat aligned, before its bytes are known
  // to reach it.
  // Each operation's fetch (opened field, tail at the opening, tail, record)
  // is formed before the operation is chosen, so the choice and the cycle's
  // issue only pick and gate the results.
  typedef struct packed {
    logic [6:0] wanted;
    logic [6:0] wanted_next;
    logic [4:0] operation;
    logic       carried;
    logic       low_from_high;
    logic       low_from_carried;
    logic       low_from_tail;
    logic       low_from_buffer;
    logic       carried_wanted;
    logic       load_high;
    logic [6:0] fetch_index;
  } fetch_t;

  function automatic fetch_t fetch_of(logic [6:0] beat, logic [6:0] beat_next, logic [4:0] offset,
                                      logic needed, logic low_fits, logic high_fits, logic next_fits,
                                      logic tail_in, logic carried_in);
    fetch_t f;
    logic   high;

    high          = offset != 5'd0;
    f             = '0;
    f.wanted      = beat;
    f.wanted_next = beat_next;
    f.operation   = offset;
    f.carried     = beat == 7'h7f;
    f.fetch_index = beat;

    if (needed && !low_fits) begin
      if (high_fits) begin
        f.low_from_high = 1'b1;
        f.load_high     = high;
        f.fetch_index   = beat_next;
      end else if (f.carried) begin
        f.low_from_tail    = tail_in;
        f.low_from_carried = carried_in && !tail_in;
        f.carried_wanted   = !carried_in && !tail_in;
        f.load_high        = high && (carried_in || tail_in);
        f.fetch_index      = 7'd0;
      end else begin
        f.low_from_buffer = 1'b1;
      end
    end else if (high && !next_fits) begin
      f.load_high   = 1'b1;
      f.fetch_index = beat_next;
    end
    return f;
  endfunction

  fetch_t     fetch_start;
  fetch_t     fetch_open_tail;
  fetch_t     fetch_tail;
  fetch_t     fetch_position;
  fetch_t     fetch_chosen;
  logic       fetch_go;
  logic [6:0] wanted;
  logic [6:0] wanted_next;
  logic       wanted_carried;
  logic [4:0] operation;
  logic       low_from_high;
  logic       low_from_carried;
  logic       low_from_tail;
  logic       low_from_buffer;

  assign fetch_start     = fetch_of(start_beat, start_next, start_offset, 1'b1,
                                    low_at_start, high_at_start, next_at_start, tail_here, carried_valid);
  assign fetch_open_tail = fetch_of(tail_beat, tail_next, tail_position[4:0], start_at_tail,
                                    low_at_tail, high_at_tail, next_at_tail, tail_here, carried_valid);
  assign fetch_tail      = fetch_of(tail_beat, tail_next, tail_position[4:0], tail_low_needed,
                                    low_at_tail, high_at_tail, next_at_tail, tail_here, carried_valid);
  assign fetch_position  = fetch_of(position_beat, position_next, position[4:0], 1'b1,
                                    low_at_position, high_at_position, next_at_position, tail_here, carried_valid);

  always_comb begin
    if (open_take && !open_tail) begin
      fetch_chosen = fetch_start;
    end else if (open_take) begin
      fetch_chosen = fetch_open_tail;
    end else if (want_tail) begin
      fetch_chosen = fetch_tail;
    end else begin
      fetch_chosen = fetch_position;
    end

    fetch_go         = ready && field_active && !issue_record && !issue_tail && !(tail_here && piece_go);
    wanted           = fetch_chosen.wanted;
    wanted_next      = fetch_chosen.wanted_next;
    wanted_carried   = fetch_chosen.carried;
    operation        = fetch_chosen.operation;
    low_from_high    = fetch_go && fetch_chosen.low_from_high;
    low_from_carried = fetch_go && fetch_chosen.low_from_carried;
    low_from_tail    = fetch_go && fetch_chosen.low_from_tail;
    low_from_buffer  = fetch_go && fetch_chosen.low_from_buffer;
    carried_wanted   = fetch_go && fetch_chosen.carried_wanted;
    load_high        = fetch_go && fetch_chosen.load_high;
    fetch_index      = fetch_go ? fetch_chosen.fetch_index : fetch_chosen.wanted;
    load_low         = low_from_high || low_from_carried || low_from_tail || low_from_buffer;
  end

  // Beats from the buffer go to the pair register that does not hold the
  // high beat, and a high beat taken as the low one only swaps the roles.
  // Carried bytes and a kept tail go to a register of their own. No
  // register's data therefore waits on the cycle's late load decision,
  // which only enables the clocks and sets the roles.
  assign fill_pair    = !high_slot[0];
  assign load_carried = low_from_carried || low_from_tail || forward || preload;

  // Each group of the carried register takes its source select from a copy
  // of the kept tail flag of its own, so no single net drives all 256 bits.
  // The copies carry keep, because Yosys merges identical flops.
  (* keep *) logic [WINDOW_GROUPS-1:0] group_tail_kept;

  for (genvar g = 0; g < WINDOW_GROUPS; g++) begin : g_carried
    localparam int LOW = GROUP_BITS * g;

    logic tail_group;

    assign tail_group = group_tail_kept[g] && view.valid && !view.udp && view.flow == capture_flow;
    assign carried_next[LOW +: GROUP_BITS] = (tail_group || group_piece[g]) ? aligned[LOW +: GROUP_BITS]
                                                                          : capture_read[LOW +: GROUP_BITS];
  end

  // The buffer port is read with an index registered in the previous
  // cycle, so the beat of the next cycle's load is guessed from this
  // cycle's work. While a field is open the beat behind the one just loaded
  // or held is named, and once it is done the first beat of the head event
  // or the unit's present beat. A continued field takes its low beat from
  // the carried bytes, so beat 0 is named, and beat 1 once beat 0 is loaded
  // beside them. A retire names the first beat of
  // the event that heads the next segment's unit in the following cycle,
  // which is the event behind the head if this cycle pops that unit. An
  // event pushed in the retire cycle is not at hand, so beat 0 is named. A
  // beat that was not named is named again.
  logic [6:0] head_beat;
  logic [6:0] idle_beat;
  logic [6:0] restart_beat;
  logic [6:0] position_later;
  logic [6:0] request;
  logic [6:0] request_next;
  logic       beat_here;

  // The index has one copy for the buffer port and one for the compare
  // below. Both carry keep, because Yosys merges identical flops.
  (* keep *) logic [6:0] requested;
  (* keep *) logic [5:0] port_index;

  assign head_beat      = event_now.cont ? 7'd0 : {1'b0, event_now.start[10:5]};
  assign position_later = position_beat + 7'd2;
  assign beat_here      = read_present && !piece_lent && requested == fetch_index;

  always_comb begin
    if (event_here) begin
      idle_beat = head_beat;
    end else if (progress_same) begin
      idle_beat = progress_now;
    end else begin
      idle_beat = 7'd0;
    end
  end

  // first beat of the next segment's head event
  always_comb begin
    restart_beat = '0;
    for (int u = 0; u < UNITS; u++) begin
      if (next_select[u] && event_pop[u] && event_next_valid[u]) begin
        restart_beat = restart_beat | event_next_beat[u];
      end
      if (next_select[u] && !event_pop[u] && event_valid[u] && !event_head[u].cont) begin
        restart_beat = restart_beat | {1'b0, event_head[u].start[10:5]};
      end
    end
  end

  always_comb begin
    if (!field_active || field_done) begin
      request = idle_beat;
    end else if (issue_record) begin
      request = next_at_position ? position_later : position_next;
    end else if (load_low && !(low_from_buffer && !beat_here)) begin
      request = (wanted_carried && high_load) ? 7'd1 : wanted_next;
    end else if (low_at_position && next_at_position) begin
      request = position_later;
    end else begin
      request = fetch_index;
    end
  end

  ame_late_pick #(
    .WIDTH (7)
  ) u_request_select (
    .choice ({restart_beat, request}),
    .select (retire_now),
    .chosen (request_next)
  );

  // The port lends its next cycle to a passed segment's beat 0.
  logic [5:0] port_index_next;

  ame_late_pick #(
    .WIDTH (6)
  ) u_port_index_select (
    .choice ({piece_ask ? 6'd0 : restart_beat[5:0], piece_ask ? 6'd0 : request[5:0]}),
    .select (retire_now),
    .chosen (port_index_next)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    requested  <= request_next;
    port_index <= port_index_next;
  end

  assign read_index = port_index;
  assign high_load  = load_high && beat_here;

  for (genvar e = 0; e < 2; e++) begin : g_pair
    logic load;
    logic gated_clk;

    assign load = (fill_pair == 1'(e)) ? low_from_buffer || (low_from_high && high_load) || tail_load_fits
                                       : high_load && !low_from_high;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= read_beat.data;
    end

    assign pair_data[e] = stored;
  end

  ame_clock_gate u_carried_gate (
    .clk       (clk),
    .enable    (load_carried),
    .scan_en   (scan_en),
    .gated_clk (carried_clk)
  );

  always_ff @(posedge carried_clk) begin
    carried_data <= carried_next;
  end

  // Each group of window bits has its own copy of the high register flag
  // and of a one-hot select of the low beat (pair register 0, pair register
  // 1, carried register), so no flag drives the whole width and the low beat
  // is one AND-OR level from flops. All copies carry keep, because Yosys
  // merges identical flops.
  logic       high_next;
  logic       low_carried;
  logic       low_carried_next;
  logic [2:0] low_pick_next;

  assign low_carried = low_pick[0][2];
  assign high_next   = high_slot[0] ^ (low_from_high || tail_swap);

  assign tail_load_fits = tail_high && high_at_tail && low_carried && !piece_lent && requested == tail_next;

  always_comb begin
    if (low_from_high || low_from_buffer || tail_swap) begin
      low_carried_next = 1'b0;
    end else if (load_carried) begin
      low_carried_next = 1'b1;
    end else begin
      low_carried_next = low_carried;
    end
    low_pick_next = {low_carried_next, !low_carried_next && !high_next, !low_carried_next && high_next};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < WINDOW_GROUPS; g++) begin
      if (rst) begin
        high_slot[g] <= 1'b0;
        low_pick[g]  <= 3'b010;
      end else begin
        high_slot[g] <= high_next;
        low_pick[g]  <= low_pick_next;
      end
    end
  end

  // A passed segment's tail takes the aligner from its own registers.
  for (genvar g = 0; g < WINDOW_GROUPS; g++) begin : g_group
    localparam int LOW = GROUP_BITS * g;

    logic [2:0] low_own;

    assign low_own = group_piece[g] ? 3'b000 : low_pick[g];

    assign high_data[LOW +: GROUP_BITS] = group_piece[g] ? piece_beat[LOW +: GROUP_BITS]
                                                         : pair_data[high_slot[g]][LOW +: GROUP_BITS];
    assign low_data[LOW +: GROUP_BITS]  = ({GROUP_BITS{low_own[0]}} & pair_data[0][LOW +: GROUP_BITS])
                                        | ({GROUP_BITS{low_own[1]}} & pair_data[1][LOW +: GROUP_BITS])
                                        | ({GROUP_BITS{low_own[2]}} & carried_data[LOW +: GROUP_BITS])
                                        | ({GROUP_BITS{group_piece[g]}} & piece_word[LOW +: GROUP_BITS]);
  end

  // window tags, the retire at the last gate
  logic [1:0][15:0] tags_choice;
  logic [15:0]      tags_chosen;

  always_comb begin
    logic       low_valid_next;
    logic [6:0] low_index_next;
    logic       high_valid_next;
    logic [6:0] high_index_next;

    low_valid_next  = low_valid;
    low_index_next  = low_index;
    high_valid_next = high_valid;
    high_index_next = high_index;
    if (forward || preload) begin
      low_valid_next = 1'b1;
      low_index_next = 7'h7f;
    end else if (load_low) begin
      low_valid_next = !low_from_buffer || beat_here;
      low_index_next = wanted;
    end
    if (load_high && beat_here) begin
      high_valid_next = 1'b1;
      high_index_next = fetch_index;
    end else if (low_from_high) begin
      high_valid_next = 1'b0;
    end

    tags_choice[0] = {low_valid_next, low_index_next, high_valid_next, high_index_next};
    tags_choice[1] = {1'b0, low_index, 1'b0, high_index};
    if (rst) begin
      tags_choice[0] = tags_choice[1];
    end
  end

  ame_late_pick #(
    .WIDTH (16)
  ) u_tags_select (
    .choice (tags_choice),
    .select (retire_now),
    .chosen (tags_chosen)
  );

  always_ff @(posedge clk) begin
    {low_valid, low_index, high_valid, high_index} <= tags_chosen;
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================
  logic [255:0] masked;

  ame_aligner u_aligner (
    .low_beat  (low_data),
    .high_beat (high_data),
    .shift     (piece_go ? piece_shift : shift),
    .aligned   (aligned)
  );

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      masked[8*i +: 8] = count_bytes[i] ? aligned[8*i +: 8] : 8'h00;
    end
  end

  // ==========================================================================
  // Decision of each unit
  // ==========================================================================
  // The cycle's issue, retire and record length are formed once for each
  // unit from its own head event, and once more for a segment without a
  // unit, and a one-hot copy of the unit select picks among the results at
  // the end. No unit select stands ahead of the bounds' compares.
  localparam int               DECISIONS    = UNITS + 1;
  localparam logic [UNITS-1:0] WALKER_UNITS = ~(UNITS'(1) << UNIT_HTTP);

  logic [DECISIONS-1:0]       each_issue;
  logic [DECISIONS-1:0]       each_tail;
  logic [DECISIONS-1:0]       each_done;
  logic [DECISIONS-1:0]       each_want_tail;
  logic [DECISIONS-1:0]       each_retire;
  logic [DECISIONS-1:0]       each_last;
  logic [DECISIONS-1:0][5:0]  each_count;
  logic [DECISIONS-1:0][31:0] each_bytes;
  logic [DECISIONS-1:0][6:0]  each_start_beat;
  logic [DECISIONS-1:0][6:0]  each_start_next;
  logic [DECISIONS-1:0][4:0]  each_start_offset;
  logic [DECISIONS-1:0]       each_low_at_start;
  logic [DECISIONS-1:0]       each_high_at_start;
  logic [DECISIONS-1:0]       each_next_at_start;
  logic [DECISIONS-1:0]       each_start_at_tail;
  logic [DECISIONS-1:0]       each_open_tail;

  // record length of a kept last byte
  logic [5:0]  kept_count;
  logic [31:0] kept_bytes;

  assign kept_count = last_byte[5:0] - position[5:0] + 6'd1;

  for (genvar i = 0; i < 32; i++) begin : g_kept_byte
    assign kept_bytes[i] = 6'(i) < kept_count;
  end

  for (genvar u = 0; u < DECISIONS; u++) begin : g_decision
    field_event_t head;
    logic         head_valid;
    logic         head_walker;

    if (u < UNITS) begin : g_unit
      assign head        = event_head[u];
      assign head_valid  = event_valid[u];
      assign head_walker = WALKER_UNITS[u];
    end else begin : g_none
      assign head        = '0;
      assign head_valid  = 1'b0;
      assign head_walker = 1'b0;
    end

    // bounds of the head event
    span_t head_bound;
    logic  head_some;
    logic  head_over;
    logic  head_high;
    logic  head_passed;

    assign head_bound  = span_t'(signed'(head.last));
    assign head_some   = head_bound >= position;
    assign head_over   = head_bound >= position_after;
    assign head_high   = head.last[5] != position[5];
    assign head_passed = signed'({2'b00, head.passed}) > wanted_beat;

    // field after the head event
    logic took;
    logic opened;
    logic closing;
    logic dropped;
    logic ends_field;
    logic stays_active;
    logic was_active;
    logic was_closed;
    logic reach;
    logic over;
    logic high;
    logic from_progress;

    assign took          = take_ready && head_valid;
    assign opened        = took && head.open;
    assign closing       = took && head.close;
    assign dropped       = took && head.drop && !head.close;
    assign ends_field    = finished || !owned || (took && head.finish);
    assign stays_active  = !dropped && (active || opened);
    assign was_active    = active && !dropped && !opened;
    assign was_closed    = closed || closing;
    assign reach         = closing ? (head.drop ? head_over : head_some) : kept_reach;
    assign over          = closing ? head_over : kept_over;
    assign high          = closing ? head_high : kept_high;
    assign from_progress = owned && !head_valid && progress_same;

    // record, tail and retire
    logic       wanted_record;
    logic       wanted_tail;
    logic       empty;
    logic       ends_empty;
    logic       last;
    logic       needs_high;
    logic       issue;
    logic       tail;
    logic       done;
    logic       ended;
    logic       retire_base;
    logic [5:0] closed_count;

    always_comb begin
      if (was_closed) begin
        wanted_record = was_active && reach;
      end else if (ends_field) begin
        wanted_record = was_active && length_wanted;
      end else begin
        wanted_record = was_active && passed_inside
                     && (kept_passed || (took && head_passed) || (from_progress && unit_passed));
      end
    end

    assign wanted_tail = was_active && !was_closed && ends_field && length_some && !length_wanted;
    assign empty       = was_active && was_closed && !reach;
    assign ends_empty  = ends_field && !was_closed && !length_some;
    assign last        = was_closed && !over;

    // A last byte less than 32 bytes past the position lies in the
    // position's beat or the next one, so bit 5 alone shows the high beat.
    assign needs_high  = position[4:0] != 5'd0 && (!was_closed || over || high);

    assign issue       = issue_ready && (!needs_high || next_at_position) && wanted_record;
    assign tail        = tail_issue_ready && wanted_tail;
    assign done        = (issue && (last || tail_behind_ready)) || tail;
    assign ended       = !stays_active || empty || (ends_empty && !opened);
    assign retire_base = ready && ends_field && can_retire;

    // A record and a wanted tail never meet in one cycle, so an issue that
    // ends the field leaves no tail waiting.
    assign each_issue[u]     = issue;
    assign each_tail[u]      = tail;
    assign each_done[u]      = ended || done;
    assign each_want_tail[u] = wanted_tail;
    assign each_retire[u]    = done ? retire_base : retire_base && ended && !wanted_tail;
    assign each_last[u]      = last;

    // A field of one to 32 bytes left is measured by the low bits of its
    // byte count alone.
    logic [31:0] head_bytes;

    assign closed_count = head.last[5:0] - position[5:0] + 6'd1;

    for (genvar i = 0; i < 32; i++) begin : g_byte
      assign head_bytes[i] = 6'(i) < closed_count;
    end

    assign each_count[u] = (was_closed && !over) ? (closing ? closed_count : kept_count) : 6'd32;
    assign each_bytes[u] = (was_closed && !over) ? (closing ? head_bytes : kept_bytes) : '1;

    // beats of a field opened by the head event
    logic       carry_whole;
    logic [5:0] carried_bytes;
    span_t      head_start;
    logic       head_carried;
    logic [6:0] head_beat_first;

    assign carry_whole = head.prior[4:0] == 5'd0 && head.prior != 17'd0;

    always_comb begin
      if (!head.cont) begin
        carried_bytes = '0;
      end else if (head_walker || !carry_whole) begin
        carried_bytes = {1'b0, head.prior[4:0]};
      end else begin
        carried_bytes = 6'd32;
      end
    end

    assign head_start      = head.cont ? -span_t'(carried_bytes) : span_t'(head.start);
    assign head_carried    = head.cont && (head_walker ? head.prior[4:0] != 5'd0 : head.prior != 17'd0);
    assign head_beat_first = head.cont ? {7{head_carried}} : {1'b0, head.start[10:5]};

    assign each_start_beat[u]    = head_beat_first;
    assign each_start_next[u]    = head_beat_first + 7'd1;
    assign each_start_offset[u]  = head_start[4:0];
    assign each_low_at_start[u]  = low_valid && low_index == head_beat_first;
    assign each_high_at_start[u] = high_valid && high_index == head_beat_first;
    assign each_next_at_start[u] = high_valid && high_index == head_beat_first + 7'd1;
    assign each_start_at_tail[u] = head_beat_first == tail_beat;
    assign each_open_tail[u]     = head.finish && !head.close && !head.drop && head_start < span_t'(open_length)
                                && head_start >= span_t'(open_length) - (head_walker ? 14'sd31 : 14'sd32);
  end

  // decision of the unit in build
  always_comb begin
    issue_record = 1'b0;
    issue_tail   = 1'b0;
    field_done   = 1'b0;
    want_tail    = 1'b0;
    record_last  = 1'b0;
    count        = '0;
    count_bytes  = '0;
    start_beat    = '0;
    start_next    = '0;
    start_offset  = '0;
    low_at_start  = 1'b0;
    high_at_start = 1'b0;
    next_at_start = 1'b0;
    start_at_tail = 1'b0;
    open_tail     = 1'b0;
    for (int u = 0; u < DECISIONS; u++) begin
      issue_record = issue_record | (decision_select[u] && each_issue[u]);
      issue_tail   = issue_tail | (decision_select[u] && each_tail[u]);
      field_done   = field_done | (decision_select[u] && each_done[u]);
      want_tail    = want_tail | (decision_select[u] && each_want_tail[u]);
      record_last  = record_last | (mask_select[u] && each_last[u]);
      count        = count | (mask_select[u] ? each_count[u] : '0);
      count_bytes  = count_bytes | (mask_select[u] ? each_bytes[u] : '0);

      start_beat    = start_beat | (decision_select[u] ? each_start_beat[u] : '0);
      start_next    = start_next | (decision_select[u] ? each_start_next[u] : '0);
      start_offset  = start_offset | (decision_select[u] ? each_start_offset[u] : '0);
      low_at_start  = low_at_start | (decision_select[u] && each_low_at_start[u]);
      high_at_start = high_at_start | (decision_select[u] && each_high_at_start[u]);
      next_at_start = next_at_start | (decision_select[u] && each_next_at_start[u]);
      start_at_tail = start_at_tail | (decision_select[u] && each_start_at_tail[u]);
      open_tail     = open_tail | (decision_select[u] && each_open_tail[u]);
    end
  end

  // ==========================================================================
  // Segment retire
  // ==========================================================================
  // The retire is picked in copies, one for the cycle's flags, one for each
  // quarter of the view pick and of the field state's pick, one for the
  // rest of the builder and one for its ports, so no single net drives all
  // their loads.
  localparam int RETIRE_COPIES = 11;

  logic [RETIRE_COPIES-1:0] retire_copy;
  logic                     retire_flags;
  logic [3:0]               retire_view;
  logic [3:0]               retire_state;
  logic                     retire_port;

  for (genvar k = 0; k < RETIRE_COPIES; k++) begin : g_retire
    ame_unit_pick #(
      .WIDTH (1),
      .WAYS  (DECISIONS)
    ) u_retire (
      .choice (each_retire),
      .select (decision_select),
      .chosen (retire_copy[k])
    );
  end

  assign {retire_port, retire_now, retire_state, retire_view, retire_flags} = retire_copy;
  assign retire_valid = retire_port;

  // ==========================================================================
  // Carried bytes through the capture store
  // ==========================================================================
  // A tail is written in the cycle after its retire, from the window that
  // still holds it, and no record issues in that cycle. While a segment is
  // built, the next segment's carried bytes are read in every free cycle, so
  // the read of the retire cycle serves the next segment at once. The
  // macro's output is valid for one cycle only, so the bytes go into the
  // empty low beat as beat -1. A next segment of the same flow takes the
  // tail itself, since its read came before the write.
  logic       prefetch_pending;
  logic       current_read;
  logic       next_read;
  logic       same_flow_tail;
  logic       same_flow_piece;
  logic       piece_forward;

  // The window keeps the last tail until it takes a beat, so a later
  // segment of that flow takes the tail from the window. A read of a
  // passed segment's flow waits until its tail is written, and a kept tail
  // of that flow is stale from the pass on.
  assign capture_write   = capture_pending || piece_go;
  assign current_read    = !capture_pending && prefetch_pending && view.valid && !view.udp && !piece_busy;
  assign next_read       = !capture_pending && !prefetch_pending && next_valid && !next_udp && !piece_read && !piece_go;
  assign same_flow_tail  = tail_out && next_flow == view.flow;
  assign same_flow_piece = (piece_here || piece_skip) && next_flow == (piece_here ? view.flow : piece_skip_flow);
  assign tail_here      = tail_kept && !piece_stale && view.valid && !view.udp && view.flow == capture_flow;
  assign forward        = tail_here && !load_low && !low_valid && !piece_go;
  assign preload        = carried_valid && !load_low && !low_valid && !forward && (!tail_kept || piece_stale);

  // a kept tail holds its offset
  always_ff @(posedge clk) begin
    if (tail_out || !tail_kept || load_low || load_high || forward) begin
      shift <= tail_behind ? tail_position[4:0] : operation[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending  <= 1'b0;
      tail_kept        <= 1'b0;
      prefetch_pending <= 1'b1;
      carried_valid    <= 1'b0;
    end else begin
      capture_pending <= tail_out && !view.udp;
      if (tail_out && !view.udp) begin
        tail_kept <= 1'b1;
      end else if (load_low || load_high || forward || (piece_go && piece_flow == capture_flow)) begin
        tail_kept <= 1'b0;
      end
      if (retire_port) begin
        prefetch_pending <= same_flow_piece || !(next_valid && (next_read || same_flow_tail || next_udp));
        carried_valid    <= next_read && !same_flow_tail && !same_flow_piece;
      end else begin
        carried_valid <= current_read || piece_forward;
        if (current_read || piece_forward) begin
          prefetch_pending <= 1'b0;
        end else if (carried_wanted) begin
          prefetch_pending <= 1'b1;
        end else if (prefetch_pending && view.valid && view.udp) begin
          prefetch_pending <= 1'b0;
        end
      end
    end
    if (tail_out) begin
      capture_flow  <= view.flow;
    end
  end

  // copies of the kept tail flag for the carried register's groups
  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < WINDOW_GROUPS; g++) begin
      if (rst) begin
        group_tail_kept[g] <= 1'b0;
      end else if (tail_out && !view.udp) begin
        group_tail_kept[g] <= 1'b1;
      end else if (load_low || load_high || forward || (piece_go && piece_flow == capture_flow)) begin
        group_tail_kept[g] <= 1'b0;
      end
    end
  end

  // A read whose segment is not yet known, or is a UDP query, is not used.
  assign capture_select  = capture_pending || piece_go || piece_read || prefetch_pending || (next_valid && !next_udp);
  assign capture_data    = aligned;

  // the address is picked by registers only
  always_comb begin
    if (capture_pending) begin
      capture_address = capture_flow;
    end else if (piece_go || piece_read) begin
      capture_address = piece_flow;
    end else if (prefetch_pending) begin
      capture_address = view.flow;
    end else begin
      capture_address = next_flow;
    end
  end

  // ==========================================================================
  // Tail of a passed segment
  // ==========================================================================
  // A one-beat segment that continues an open field and leaves it open
  // with no record is passed at the retire before it, or retired at once
  // when it is in build. Its new tail is the aligner's output over the
  // flow's capture word and the segment's beat, shifted by its length, and
  // is written in a cycle of its own without a record or a window tail.
  // The word is read once the store holds the flow's last tail, or taken
  // from the window as that tail is written, and the beat is read through the builder port in a cycle lent to it. No
  // segment retires until the tail is written, so no other tail and no
  // read of the flow comes in between. A segment in build of the same flow
  // takes the new tail as its carried bytes, in place of a store read.
  assign piece_pass    = retire_port && (piece_here || piece_skip);
  assign piece_read    = piece_busy && !piece_asked && !piece_word_ready && !capture_pending && !piece_go;
  assign piece_stale   = piece_busy && piece_flow == capture_flow;
  assign piece_kept    = piece_stale && capture_pending && !piece_word_ready;
  assign piece_go_next = piece_busy && !piece_go && (piece_word_ready || piece_asked) && (piece_beat_ready || piece_lent);
  assign piece_forward = piece_go_next && view.valid && !view.udp && view.flow == piece_flow;
  assign read_take     = piece_lent;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_busy       <= 1'b0;
      piece_ask        <= 1'b0;
      piece_lent       <= 1'b0;
      piece_asked      <= 1'b0;
      piece_word_ready <= 1'b0;
      piece_beat_ready <= 1'b0;
      piece_go         <= 1'b0;
    end else begin
      piece_busy       <= piece_pass || (piece_busy && !piece_go);
      piece_ask        <= piece_pass;
      piece_lent       <= piece_ask;
      piece_asked      <= piece_read;
      piece_word_ready <= !piece_go && (piece_word_ready || piece_asked || piece_kept);
      piece_beat_ready <= !piece_go && (piece_beat_ready || piece_lent);
      piece_go         <= piece_go_next;
    end
  end

  // copies of the tail's flag for the aligner's groups
  (* keep *)
  always_ff @(posedge clk) begin
    for (int g = 0; g < WINDOW_GROUPS; g++) begin
      if (rst) begin
        group_piece[g] <= 1'b0;
      end else begin
        group_piece[g] <= piece_go_next;
      end
    end
  end

  // the segment's flow, length and entry, held from its pass
  always_ff @(posedge clk) begin
    if (!piece_busy) begin
      piece_flow    <= piece_here ? view.flow : piece_skip_flow;
      piece_shift   <= piece_here ? view.length[4:0] : piece_skip_length;
      piece_segment <= piece_here ? build_segment : segment_after;
    end
  end

  logic piece_word_clk;
  logic piece_beat_clk;

  ame_clock_gate u_piece_word_gate (
    .clk       (clk),
    .enable    (piece_asked || piece_kept),
    .scan_en   (scan_en),
    .gated_clk (piece_word_clk)
  );

  ame_clock_gate u_piece_beat_gate (
    .clk       (clk),
    .enable    (piece_lent),
    .scan_en   (scan_en),
    .gated_clk (piece_beat_clk)
  );

  // The flow's tail written in this cycle is taken as the word at once.
  always_ff @(posedge piece_word_clk) begin
    piece_word <= capture_pending ? aligned : capture_read;
  end

  always_ff @(posedge piece_beat_clk) begin
    piece_beat <= read_beat.data;
  end

  // A beat of the segment is released when it lies below the first byte
  // still wanted and below the beats passed, and every beat at the retire.
  // Each slot compares its index with every limit on its own, so the event
  // only selects among the results.
  logic [BEAT_SLOTS-1:0] slot_released;

  always_comb begin
    for (int s = 0; s < BEAT_SLOTS; s++) begin
      logic [6:0] index;
      logic       below_need;
      logic       below_passed;

      index = {1'b0, slot_index[s]};

      if (!field_active) begin
        below_need = 1'b1;
      end else if (open_take) begin
        below_need = !event_now.cont && slot_index[s] < event_now.start[10:5];
      end else begin
        below_need = position >= 0 && index < position_beat;
      end

      below_passed = index < taken_passed
                  || (take && index < event_now.passed)
                  || (progress_here && index < progress_now);

      slot_released[s] = slot_held[s] && ready && below_need && (!owned || field_finished || below_passed);
    end
  end

  ame_late_pick #(
    .WIDTH (BEAT_SLOTS)
  ) u_free_select (
    .choice ({slot_held, slot_released}),
    .select (retire_port),
    .chosen (free_mask)
  );

  // ==========================================================================
  // View and control terms of the next cycle
  // ==========================================================================
  // The view is registered here. The ingress applies this cycle's writes to
  // it and forms the next segment's view, both ahead of the register. The
  // terms that start the builder's cycle (ready, owned, the event take's
  // enable and the unit select) have registers of their own, loaded through
  // a small pick with its own copy of the retire, so the wide view pick's
  // select tree stays off their paths.
  localparam int VIEW_BITS  = $bits(build_view_t);
  localparam int VIEW_PARTS = 4;
  localparam int FLAG_BITS  = DECISIONS + 4;

  logic                      here_ready;
  logic                      after_ready;
  logic                      finished_stay;
  logic                      active_stay;
  logic                      closed_stay;
  logic [1:0][FLAG_BITS-1:0] flags_choice;
  logic [FLAG_BITS-1:0]      flags_chosen;
  logic [VIEW_BITS-1:0]      view_here_bits;
  logic [VIEW_BITS-1:0]      view_after_bits;
  logic [VIEW_BITS-1:0]      view_chosen;
  logic                      ready_next;
  logic                      owned_next;
  logic                      take_next;
  logic                      walker_next;
  logic [UNITS:0]            unit_next;

  assign here_ready  = view_here.valid && view_here.ready;
  assign after_ready = view_after.valid && view_after.ready;

  // state kept without a retire
  assign finished_stay = ready ? field_finished && owned : finished;
  assign active_stay   = ready ? field_active && !field_done : active;
  assign closed_stay   = ready ? field_closed : closed;

  // cycle flags and the one-hot unit, none at the top
  assign flags_choice[0] = {here_ready, here_ready && |unit_here,
                            here_ready && !finished_stay && !(active_stay && closed_stay),
                            |(unit_here & WALKER_UNITS), !(|unit_here), unit_here};
  assign flags_choice[1] = {after_ready, after_ready && |unit_after, after_ready,
                            |(unit_after & WALKER_UNITS), !(|unit_after), unit_after};

  ame_late_pick #(
    .WIDTH (FLAG_BITS)
  ) u_flags_select (
    .choice (flags_choice),
    .select (retire_flags),
    .chosen (flags_chosen)
  );

  assign {ready_next, owned_next, take_next, walker_next, unit_next} = flags_chosen;

  // each quarter of the view pick has its own copy of the retire
  assign view_here_bits  = view_here;
  assign view_after_bits = view_after;

  for (genvar p = 0; p < VIEW_PARTS; p++) begin : g_view
    localparam int LOW  = VIEW_BITS * p / VIEW_PARTS;
    localparam int HIGH = VIEW_BITS * (p + 1) / VIEW_PARTS;

    ame_late_pick #(
      .WIDTH (HIGH - LOW)
    ) u_view_select (
      .choice ({view_after_bits[HIGH-1:LOW], view_here_bits[HIGH-1:LOW]}),
      .select (retire_view[p]),
      .chosen (view_chosen[HIGH-1:LOW])
    );
  end

  // unit select copies
  ame_register_copy #(
    .WIDTH (UNITS)
  ) u_unit_start (
    .clk (clk),
    .d   (unit_next[UNITS-1:0]),
    .q   (unit_start)
  );

  ame_register_copy #(
    .WIDTH (UNITS)
  ) u_unit_field (
    .clk (clk),
    .d   (unit_next[UNITS-1:0]),
    .q   (unit_field)
  );

  ame_register_copy #(
    .WIDTH (DECISIONS)
  ) u_decision_select (
    .clk (clk),
    .d   (unit_next),
    .q   (decision_select)
  );

  ame_register_copy #(
    .WIDTH (DECISIONS)
  ) u_mask_select (
    .clk (clk),
    .d   (unit_next),
    .q   (mask_select)
  );

  // The units' tail tests at an opening take the segment length from a copy
  // of their own, so their compares stay off the bounds' length register.
  build_view_t view_next;

  assign view_next = view_chosen;

  ame_register_copy #(
    .WIDTH (12)
  ) u_open_length (
    .clk (clk),
    .d   (view_next.length),
    .q   (open_length)
  );

  always_ff @(posedge clk) begin
    unit_walker <= walker_next;
    unit_select <= unit_next[UNITS-1:0];
    view        <= view_chosen;
    if (rst) begin
      view.valid    <= 1'b0;
      view.ready    <= 1'b0;
      view.received <= 1'b0;
      view.finished <= 1'b0;
    end
  end

  // The state registers' enable has its own copy of ready. It carries
  // keep, because Yosys merges identical flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      ready       <= 1'b0;
      ready_state <= 1'b0;
      owned       <= 1'b0;
      take_ready  <= 1'b0;
    end else begin
      ready       <= ready_next;
      ready_state <= ready_next;
      owned       <= owned_next;
      take_ready  <= take_next;
    end
  end

  // The units' progress is taken a cycle late, compared with the segment
  // of the next cycle and picked by its unit. A unit popped in this cycle
  // shows none in the next, since its head may then be refilling while
  // later events wait behind it. A popped head that opens a field and
  // leaves it open keeps the progress for the segment in build. The HTTP
  // scanner puts a close of that field below the beats passed into the
  // same event, and a walker's queue refills its head at once, so no event
  // is missed. A continued field's first record then issues in the cycle
  // after its open.
  logic [UNITS-1:0]      progress_usable;
  logic [UNITS-1:0]      progress_kept;
  logic [UNITS-1:0]      same_here;
  logic [UNITS-1:0]      same_after;
  logic [1:0][7:0]       progress_choice;
  logic [7:0]            progress_chosen;

  assign segment_after  = (build_segment == SEGMENT_BITS'(SEGMENT_SLOTS - 1)) ? '0 : build_segment + 1'b1;
  assign segment_beyond = (segment_after == SEGMENT_BITS'(SEGMENT_SLOTS - 1)) ? '0 : segment_after + 1'b1;

  always_comb begin
    progress_choice = '0;
    for (int u = 0; u < UNITS; u++) begin
      progress_usable[u] = progress_valid[u] && !event_pop[u];
      progress_kept[u]   = event_head[u].open && !event_head[u].close && !event_head[u].drop && !event_head[u].finish;
      same_here[u]       = progress_valid[u] && (!event_pop[u] || progress_kept[u])
                        && progress_segment[u] == build_segment;
      same_after[u]      = progress_usable[u] && progress_segment[u] == target_segment;

      progress_choice[0] = progress_choice[0] | (unit_here[u] ? {same_here[u], progress_passed[u]} : '0);
      progress_choice[1] = progress_choice[1] | (unit_after[u] ? {same_after[u], progress_passed[u]} : '0);
    end
  end

  ame_late_pick #(
    .WIDTH (8)
  ) u_progress_select (
    .choice (progress_choice),
    .select (retire_now),
    .chosen (progress_chosen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      progress_same <= 1'b0;
    end else begin
      progress_same <= progress_chosen[7];
    end
    progress_now <= progress_chosen[6:0];
  end

  // ==========================================================================
  // Builder state
  // ==========================================================================
  // The field state's next value is formed with and without a retire and
  // picked by the retire in select modules of their own, so the retire is
  // the last gate ahead of the registers. The reset is applied to every
  // choice.
  typedef struct packed {
    logic        active;
    logic        closed;
    logic        cut;
    logic        finished;
    logic [6:0]  taken_passed;
    logic [2:0]  kind;
    logic        kind_walker;
    span_t       last_byte;
    logic        trunc;
    logic [10:0] prev_length;
    logic        prev_dir;
    span_t       position;
    span_t       position_after;
    span_t       wanted_end;
    logic [11:0] sent;
  } field_state_t;

  field_state_t field_state;
  field_state_t field_step;
  field_state_t field_issued;
  field_state_t field_retired;
  field_state_t field_chosen;

  always_comb begin
    field_step = field_state;
    if (ready_state) begin
      field_step.active         = field_active && !field_done;
      field_step.kind           = field_kind;
      field_step.kind_walker    = field_kind_walker;
      field_step.closed         = field_closed;
      field_step.cut            = field_cut;
      field_step.last_byte      = field_last;
      field_step.trunc          = field_trunc;
      field_step.prev_length    = field_prev_length;
      field_step.prev_dir       = field_prev_dir;
      field_step.finished       = field_finished && owned;
      field_step.taken_passed   = field_passed;
      field_step.position       = field_position;
      field_step.position_after = field_position_after;
      field_step.wanted_end     = field_wanted_end;
      field_step.sent           = field_sent;
    end

    field_issued                = field_step;
    field_issued.position       = position_after;
    field_issued.position_after = position_after + 14'sd32;
    field_issued.wanted_end     = wanted_end + 14'sd32;
    field_issued.sent           = sent + 12'd1;

    field_retired              = field_state;
    field_retired.active       = 1'b0;
    field_retired.finished     = 1'b0;
    field_retired.taken_passed = '0;

    if (rst) begin
      field_step              = field_state;
      field_step.active       = 1'b0;
      field_step.closed       = 1'b0;
      field_step.cut          = 1'b0;
      field_step.finished     = 1'b0;
      field_step.taken_passed = '0;
      field_issued            = field_step;
      field_retired           = field_step;
    end
  end

  // Each quarter of the pick has its own copy of the retire. The quarters
  // that hold the position, its bounds and the record count also take the
  // record's issue at the last gate, from copies of their own, since one
  // issue net ran to all of them through about 300 ps of buffers.
  localparam int FIELD_BITS  = $bits(field_state_t);
  localparam int FIELD_PARTS = 4;
  localparam int ISSUE_BITS  = 3 * $bits(span_t) + 12;

  for (genvar p = 0; p < FIELD_PARTS; p++) begin : g_state
    localparam int LOW  = FIELD_BITS * p / FIELD_PARTS;
    localparam int HIGH = FIELD_BITS * (p + 1) / FIELD_PARTS;

    if (LOW < ISSUE_BITS) begin : g_issued
      logic issue_copy;

      ame_unit_pick #(
        .WIDTH (1),
        .WAYS  (DECISIONS)
      ) u_issue (
        .choice (each_issue),
        .select (decision_select),
        .chosen (issue_copy)
      );

      ame_late_select #(
        .WIDTH (HIGH - LOW)
      ) u_state_select (
        .choice ({field_retired[HIGH-1:LOW], field_retired[HIGH-1:LOW],
                  field_issued[HIGH-1:LOW], field_step[HIGH-1:LOW]}),
        .select ({retire_state[p], issue_copy}),
        .chosen (field_chosen[HIGH-1:LOW])
      );
    end else begin : g_plain
      ame_late_pick #(
        .WIDTH (HIGH - LOW)
      ) u_state_select (
        .choice ({field_retired[HIGH-1:LOW], field_step[HIGH-1:LOW]}),
        .select (retire_state[p]),
        .chosen (field_chosen[HIGH-1:LOW])
      );
    end
  end

  always_ff @(posedge clk) begin
    field_state <= field_chosen;
  end

  assign {active, closed, cut, finished, taken_passed, kind, kind_walker, last_byte, trunc,
          prev_length, prev_dir, position, position_after, wanted_end, sent} = field_state;

  // The beat buffer's builder port compares its slots' tags with a copy of
  // the segment of its own, since the ingress's views pull the segment
  // register away from the buffer. The copy carries keep, because Yosys
  // merges identical flops.
  logic [1:0][SEGMENT_BITS-1:0] segment_choice;
  logic [SEGMENT_BITS-1:0]      segment_chosen;

  assign segment_choice[0] = rst ? '0 : build_segment;
  assign segment_choice[1] = rst ? '0 : target_segment;

  ame_late_pick #(
    .WIDTH (SEGMENT_BITS)
  ) u_segment_select (
    .choice (segment_choice),
    .select (retire_now),
    .chosen (segment_chosen)
  );

  // The port's copy names a passed segment in the cycle before its lent read.
  logic [1:0][SEGMENT_BITS-1:0] port_choice;
  logic [SEGMENT_BITS-1:0]      port_chosen;

  assign port_choice[0] = rst ? '0 : (piece_ask ? piece_segment : build_segment);
  assign port_choice[1] = rst ? '0 : (piece_ask ? piece_segment : target_segment);

  ame_late_pick #(
    .WIDTH (SEGMENT_BITS)
  ) u_port_select (
    .choice (port_choice),
    .select (retire_port),
    .chosen (port_chosen)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    build_segment <= segment_chosen;
    port_segment  <= port_chosen;
  end

  // The segment that a retire moves to is a register, the one after this
  // segment or, when the ingress finds that one finished and without a
  // unit, the one after that. The ingress selects the next view and unit by
  // it, so the skip puts no gate on their paths.
  logic [1:0][SEGMENT_BITS-1:0] target_choice;
  logic [SEGMENT_BITS-1:0]      target_after;
  logic [SEGMENT_BITS-1:0]      target_chosen;

  assign target_after     = (target_segment == SEGMENT_BITS'(SEGMENT_SLOTS - 1)) ? '0 : target_segment + 1'b1;
  assign target_choice[0] = rst ? SEGMENT_BITS'(1) : (skip ? segment_beyond : segment_after);
  assign target_choice[1] = rst ? SEGMENT_BITS'(1) : target_after;

  ame_late_pick #(
    .WIDTH (SEGMENT_BITS)
  ) u_target_select (
    .choice (target_choice),
    .select (retire_now),
    .chosen (target_chosen)
  );

  always_ff @(posedge clk) begin
    target_segment <= target_chosen;
  end

  assign event_pop = take_ready ? unit_select & event_valid : '0;

  // ==========================================================================
  // Record queue and port
  // ==========================================================================
  localparam int RECORD_BITS = $clog2(RECORD_SLOTS);

  logic [95:0]            header;
  logic                   carried_record;
  logic [31:0]            record_seq;
  logic                   record_dir;

  logic [351:0]           record [RECORD_SLOTS];
  logic                   record_clk [RECORD_SLOTS];
  logic [RECORD_BITS:0]   record_count;
  logic [RECORD_BITS-1:0] record_write;
  logic [RECORD_BITS-1:0] record_read;
  logic                   half;
  logic                   take_out;

  // a record whose last byte came in the previous segment takes its label
  assign carried_record = position_after <= 0 || (now_closed && now_negative);
  assign record_seq     = carried_record ? view.seq - 32'(prev_length) - 32'd1 : view.seq;
  assign record_dir     = carried_record ? prev_dir : view.dir;

  assign header = {35'd0,
                   field_trunc && record_last,
                   record_last,
                   count,
                   sent[5:0],
                   {1'b0, kind},
                   record_seq,
                   record_dir,
                   view.flow,
                   2'b00};

  assign queue_room = record_count < (RECORD_BITS + 1)'(RECORD_SLOTS);

  // The free slot at the write pointer takes the cycle's record whenever the
  // segment is ready, so its clock gate's enable comes from registers and
  // the late issue only moves the pointer.
  for (genvar r = 0; r < RECORD_SLOTS; r++) begin : g_record
    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready && queue_room && record_write == RECORD_BITS'(r)),
      .scan_en   (scan_en),
      .gated_clk (record_clk[r])
    );

    logic [351:0] stored;

    always_ff @(posedge record_clk[r]) begin
      stored <= {masked, header};
    end

    assign record[r] = stored;
  end

  assign take_out = !rec_tvalid || rec_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      record_write <= '0;
      record_read  <= '0;
      half         <= 1'b0;
      rec_tvalid   <= 1'b0;
      rec_tlast    <= 1'b0;
    end else begin
      if (issue_record) begin
        record_write <= (record_write == RECORD_BITS'(RECORD_SLOTS - 1)) ? '0 : record_write + 1'b1;
      end
      record_count <= record_count + (RECORD_BITS + 1)'(issue_record)
                    - (RECORD_BITS + 1)'(take_out && record_count != '0 && half);
      if (take_out) begin
        if (record_count != '0) begin
          rec_tvalid <= 1'b1;
          rec_tlast  <= half;
          half       <= !half;
          if (half) begin
            rec_tdata   <= {32'd0, record[record_read][351:192]};
            record_read <= (record_read == RECORD_BITS'(RECORD_SLOTS - 1)) ? '0 : record_read + 1'b1;
          end else begin
            rec_tdata <= record[record_read][191:0];
          end
        end else begin
          rec_tvalid <= 1'b0;
        end
      end
    end
  end

  assign record_event = rec_tvalid && rec_tready && rec_tlast;
  assign dns_event    = issue_record && sent == 12'd0 && kind == 3'(FIELD_DNS_QNAME);
  assign tls_event    = issue_record && sent == 12'd0 && kind == 3'(FIELD_TLS_SNI);
  assign http_event   = issue_record && sent == 12'd0 && kind >= 3'(FIELD_HTTP_METHOD);
  assign bad_event    = take && event_now.bad;

  // the slot tag is checked by the buffer
  logic unused_beat;

  assign unused_beat = ^{view.fresh, read_beat.segment, read_beat.index, read_beat.count, read_beat.last};

  tail_load_present : assert property (@(posedge clk) disable iff (rst)
    !(tail_behind && tail_load_fits && !read_present));

  walker_kind : assert property (@(posedge clk) disable iff (rst)
    !take || unit_walker == (event_now.kind == 3'(FIELD_DNS_QNAME) || event_now.kind == 3'(FIELD_TLS_SNI)));

  bounds_kept : assert property (@(posedge clk) disable iff (rst)
    !active || (position_after == position + 14'sd32
                && wanted_end == position + (kind_walker ? 14'sd31 : 14'sd32)));

  record_or_tail : assert property (@(posedge clk) disable iff (rst)
    !(issue_record && want_tail));

  open_on_open : assert property (@(posedge clk) disable iff (rst)
    !(take && event_now.open && active && !closed));

  piece_alone : assert property (@(posedge clk) disable iff (rst)
    !(piece_go && (capture_pending || issue_record)) && !(piece_pass && piece_here && piece_skip));

endmodule
