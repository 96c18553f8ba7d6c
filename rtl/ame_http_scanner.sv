// ============================================================================
// ame_http_scanner.sv : request line, Host value and status code scanner
// ============================================================================
module ame_http_scanner
  import ame_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // HTTP segments handed out
  input  logic                    hand_valid,
  input  logic [SEGMENT_BITS-1:0] hand_segment,

  // segment view
  output logic [SEGMENT_BITS-1:0] view_segment,
  input  unit_view_t              view,

  // offset limit in the first beat, with the view
  input  logic                    first_limit,
  input  logic [4:0]              first_limit_lane,

  // hits of HTTP beats at the read stage
  input  logic                    hits_valid,
  input  logic                    hits_first,
  input  hits_t                   hits,

  // hits that start in the carried bytes, at the walker input stage
  input  logic                    edge_valid,
  input  logic                    edge_http,
  input  logic [2:0]              edge_method,
  input  logic [2:0]              edge_host,
  input  logic [2:0]              edge_status,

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

  // segment finished with nothing for the builder, or with a tail alone
  output logic                    empty_valid,
  output logic                    empty_tail,
  output logic [SEGMENT_BITS-1:0] empty_segment,

  // progress
  output logic                    progress_valid,
  output logic [SEGMENT_BITS-1:0] progress_segment,
  output logic [6:0]              progress_passed
);

  // Byte position in a segment, negative before its first byte
  typedef logic signed [12:0] place_t;

  localparam logic [3:0] PHASE_CHECK   = 4'd0;
  localparam logic [3:0] PHASE_METHOD  = 4'd1;
  localparam logic [3:0] PHASE_TARGET  = 4'd2;
  localparam logic [3:0] PHASE_HEADERS = 4'd3;
  localparam logic [3:0] PHASE_SKIP    = 4'd4;
  localparam logic [3:0] PHASE_VALUE   = 4'd5;
  localparam logic [3:0] PHASE_SEEK    = 4'd6;
  localparam logic [3:0] PHASE_STATUS  = 4'd7;
  localparam logic [3:0] PHASE_DONE    = 4'd8;

  // One field slot triple for each segment entry, so that no traffic can
  // overfill them.
  localparam int SLOTS      = SEGMENT_SLOTS;
  localparam int SLOTS_BITS = SEGMENT_BITS;

  // Beat flags as the pipeline carries them
  typedef struct packed {
    logic                    first;
    logic                    last;
    logic [5:0]              count;
    logic [SEGMENT_BITS-1:0] segment;
    logic [3:0]              method_low;
    logic [3:0]              status_low;
    logic [3:1]              colon_low;
    logic                    host_last;
    logic [4:0]              lf_tail;
    logic [31:0]             sp;
    logic [31:0]             cr;
    logic [31:0]             host_colon;
    logic [31:0]             header_end;
  } flags_t;

  // Saved parse state. The body holds the prior bytes of the open field, or
  // while the first four bytes are incomplete the early byte flags.
  typedef struct packed {
    logic [3:0]  phase;
    logic [16:0] body;
    logic [3:0]  lookback;
    logic [4:0]  lf;
    logic        host;
    logic [10:0] length;
    logic        dir;
    logic        mode;
    logic [7:0]  spare;
  } saved_t;

  // Early bytes: SP and CR at stream offsets 0 to 2, segment starts at 1
  // and 2, and the direction label of each byte
  typedef struct packed {
    logic [2:0] sp;
    logic [2:0] cr;
    logic [2:1] starts;
    logic [2:0] dir;
  } early_t;

  // Inclusive prefix OR
  function automatic logic [31:0] prefix_or(input logic [31:0] vector);
    prefix_or = vector;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        prefix_or[i] = prefix_or[i] | prefix_or[i-span];
      end
    end
  endfunction

  // Lane of the first set lane of a thermometer
  function automatic logic [4:0] lane_of(input logic [31:0] upto);
    logic [31:0] first;
    first   = upto & ~{upto[30:0], 1'b0};
    lane_of = '0;
    for (int i = 0; i < 32; i++) begin
      if (first[i]) begin
        lane_of = lane_of | 5'(i);
      end
    end
  endfunction

  // Place of a lane in a beat
  function automatic place_t place_at(input logic [6:0] index, input logic [4:0] lane);
    place_at = place_t'({1'b0, index, lane});
  endfunction

  // Place of the byte before the first set lane of a thermometer, without an
  // adder behind the pick
  function automatic place_t place_before(input logic [31:0] upto, input logic [5:0] index,
                                         input logic [6:0] index_before);
    if (upto[0]) begin
      place_before = place_t'(signed'({index_before, 5'd31}));
    end else begin
      place_before = place_at({1'b0, index}, lane_of({1'b0, upto[31:1]}));
    end
  endfunction

  // Place of a lane plus a small step, the index counted up a stage early
  function automatic place_t place_after(input logic [4:0] lane, input logic [2:0] step,
                                        input logic [5:0] index, input logic [6:0] index_after);
    logic [5:0] sum;
    sum         = {1'b0, lane} + {3'd0, step};
    place_after = place_at(sum[5] ? index_after : {1'b0, index}, sum[4:0]);
  endfunction

  // ==========================================================================
  // Flags pipeline up to the scan stage
  // ==========================================================================
  // The scan stage sits where the segment's view is valid, 3 cycles behind
  // the read stage, so the flags wait in plain registers.
  logic [SEGMENT_BITS-1:0] hand_held;
  flags_t                  read_flags;
  logic                    read_clk;
  logic                    middle_clk;
  logic                    scan_clk;
  logic                    read_valid;
  logic                    middle_valid;
  logic                    scan_valid;
  flags_t                  read_stage;
  flags_t                  middle_stage;
  flags_t                  scan_stage;
  logic [31:0]             space_upto;

  always_ff @(posedge clk) begin
    if (hand_valid) begin
      hand_held <= hand_segment;
    end
  end

  always_comb begin
    read_flags            = '0;
    read_flags.first      = hits_first;
    read_flags.last       = hits.last;
    read_flags.count      = hits.count;
    read_flags.segment    = hits_first ? hand_held : read_stage.segment;
    read_flags.method_low = hits.method_low;
    read_flags.status_low = hits.status_low;
    read_flags.colon_low  = hits.colon_low;
    read_flags.host_last  = hits.host_last;
    read_flags.lf_tail    = hits.lf_tail;
    read_flags.sp         = hits.sp;
    read_flags.cr         = hits.cr;
    read_flags.host_colon = hits.host_colon;
    read_flags.header_end = hits.header_end;
  end

  ame_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (hits_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  ame_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clk)
  );

  ame_clock_gate u_scan_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (scan_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage <= read_flags;
  end

  always_ff @(posedge middle_clk) begin
    middle_stage <= read_stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      middle_valid <= 1'b0;
      scan_valid   <= 1'b0;
    end else begin
      read_valid   <= hits_valid;
      middle_valid <= read_valid;
      scan_valid   <= middle_valid;
    end
  end

  // registers of the scan stage
  logic [3:0]              scan_phase;
  logic                    scan_mode;
  logic                    scan_dir;
  logic [16:0]             scan_start;
  logic [16:0]             scan_prior;
  logic                    scan_carried;
  place_t                  scan_open;
  place_t                  scan_status_last;
  logic [3:0]              scan_near;
  logic [4:0]              scan_lf;
  logic                    scan_host;
  early_t                  scan_early;
  logic [5:0]              scan_index;
  logic [SLOTS_BITS-1:0]   scan_slot;
  place_t                  scan_end;
  logic [10:0]             scan_length;

  // registers of the value stage, read at a segment's start
  logic [3:0]              value_phase;
  logic [16:0]             value_prior_end;

  // ==========================================================================
  // Segment view, taken a cycle ahead of the first beat's scan
  // ==========================================================================
  logic                    middle_start;
  logic                    restore_own;
  logic                    restore_fresh;
  logic                    restore_stop;
  logic                    restore_dir;
  logic [16:0]             restore_start;
  saved_t                  restore_state;
  logic                    restore_check_room;
  logic                    restore_method_pass;
  logic                    restore_status_pass;
  logic                    viewed;
  logic                    viewed_entry;
  logic [2:0]              edge_host_held;
  logic                    seen;
  logic [SEGMENT_BITS-1:0] scan_segment;

  assign middle_start = middle_valid && middle_stage.first;

  always_ff @(posedge clk) begin
    if (read_valid && read_stage.first) begin
      view_segment <= read_stage.segment;
    end
  end

  // The view is registered a cycle ahead of the first beat's scan without
  // further logic. A segment whose origin is the last segment scanned takes
  // the scan stage's registers instead, since the origin's result may not
  // have reached its entry yet. A segment without an origin names itself,
  // possibly in the released entry of the last segment scanned, and takes
  // its view. The check of the first four bytes at stream offset 3 is
  // registered for both modes, since it needs the start alone.
  logic [1:0]  check_lane_now;
  logic [3:0]  method_bits_now;
  logic [3:0]  status_bits_now;
  logic [16:0] scan_prior_end;

  // prior bytes of the open field at the last scanned beat's end
  assign scan_prior_end = scan_carried ? scan_prior + 17'(scan_end) : 17'(scan_end - scan_open);

  always_comb begin
    check_lane_now  = 2'd3 - view.start[1:0];
    method_bits_now = middle_stage.method_low | {1'b0, edge_method};
    status_bits_now = middle_stage.status_low | {1'b0, edge_status};
  end

  logic own_now;

  assign own_now = seen && !view.fresh && view.origin == scan_segment && view.origin != view_segment;

  // set for the scan of a first beat that takes the view, with a copy for
  // the entry selects
  logic view_taken;

  assign view_taken = middle_start && (!own_now || view.start[16]);

  always_ff @(posedge clk) begin
    viewed <= view_taken;
  end

  ame_register_copy #(
    .WIDTH (1)
  ) u_viewed_entry (
    .clk (clk),
    .d   (view_taken),
    .q   (viewed_entry)
  );

  // The entry state of a segment that takes the view is decoded as the view
  // is registered, so the scan stage picks it with one select.
  saved_t     view_saved;
  logic [3:0] restored_phase;
  logic       restored_mode;
  logic [3:0] restored_near;
  logic [4:0] restored_lf;
  logic       restored_host;
  early_t     restored_early;

  assign view_saved = saved_t'(view.state);

  always_ff @(posedge clk) begin
    if (middle_start) begin
      if (view.fresh) begin
        restored_phase <= PHASE_CHECK;
        restored_mode  <= view.dir;
        restored_near  <= '0;
        restored_lf    <= '0;
        restored_host  <= 1'b0;
        restored_early <= '0;
      end else begin
        restored_phase <= view.start[16] ? PHASE_DONE : view_saved.phase;
        restored_mode  <= view_saved.mode;
        restored_near  <= view_saved.lookback;
        restored_lf    <= view_saved.lf;
        restored_host  <= view_saved.host;
        restored_early <= view_saved.body[16:6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (middle_start) begin
      restore_own         <= own_now;
      restore_fresh       <= view.fresh;
      restore_stop        <= view.start[16];
      restore_dir         <= view.dir;
      restore_start       <= view.start;
      restore_state       <= view.state;
      restore_check_room  <= middle_stage.count > {4'd0, check_lane_now};
      restore_method_pass <= method_bits_now[check_lane_now];
      restore_status_pass <= status_bits_now[check_lane_now];
    end
    if (edge_valid && edge_http) begin
      edge_host_held <= edge_host;
    end
  end

  // ==========================================================================
  // Scan stage: check, method, target and Host header
  // ==========================================================================
  flags_t                  beat;
  logic                    first;
  logic                    first_entry;
  logic                    first_slot;
  logic [SLOTS_BITS-1:0]   write_slot;
  logic [SLOTS_BITS-1:0]   scan_here;
  logic [SLOTS-1:0]        slot_here;
  logic [5:0]              index_now;

  assign beat      = scan_stage;
  assign first     = beat.first;
  assign scan_here = first_slot ? write_slot : scan_slot;

  // state at the beat's start
  logic [3:0]              entry_phase;
  logic                    entry_mode;
  logic [16:0]             entry_prior;
  logic [3:0]              entry_near;
  logic [4:0]              entry_lf;
  logic                    entry_host;
  early_t                  entry_early;
  logic [16:0]             start;
  logic                    carried_in;
  place_t                  open_in;
  place_t                  status_in;

  // A first beat takes the view, or the initial state of a new stream;
  // otherwise the scan stage's registers, which hold the last segment
  // scanned during a first beat's scan.
  always_comb begin
    start = first_entry ? restore_start : scan_start;

    if (!viewed_entry) begin
      entry_phase = scan_phase;
      entry_mode  = scan_mode;
      entry_near  = scan_near;
      entry_lf    = scan_lf;
      entry_host  = scan_host;
      entry_early = scan_early;
    end else begin
      entry_phase = restored_phase;
      entry_mode  = restored_mode;
      entry_near  = restored_near;
      entry_lf    = restored_lf;
      entry_host  = restored_host;
      entry_early = restored_early;
    end

    // a method or the bytes before the check start with the stream
    if (!first_entry) begin
      entry_prior = scan_prior;
    end else if (entry_phase == PHASE_CHECK || entry_phase == PHASE_METHOD) begin
      entry_prior = restore_start;
    end else if (restore_own) begin
      entry_prior = scan_prior_end;
    end else begin
      entry_prior = restore_state.body;
    end

    if (first_entry) begin
      carried_in = entry_prior != '0;
      open_in    = '0;
      status_in  = place_t'({1'b0, 2'd2 - entry_prior[1:0]});
    end else begin
      carried_in = scan_carried;
      open_in    = scan_open;
      status_in  = scan_status_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Check of the first four bytes and the bytes before the segment
  // ---------------------------------------------------------------------------
  logic        check_here;
  logic        check_pass;
  logic [2:0]  early_sp;
  logic [2:0]  early_delimiter;
  logic [2:0]  early_after;
  logic        early_space;
  logic [1:0]  early_space_at;
  logic        early_end;
  logic [1:0]  early_end_at;
  logic [3:0]  phase_checked;

  always_comb begin
    logic [2:0] present;

    check_here = first_entry && restore_check_room;
    check_pass = entry_mode ? restore_status_pass : restore_method_pass;

    for (int j = 0; j < 3; j++) begin
      present[j] = 2'(j) < start[1:0];
    end
    early_sp        = entry_early.sp & present;
    early_delimiter = (entry_early.sp | entry_early.cr) & present;

    early_space    = |early_sp;
    early_space_at = early_sp[0] ? 2'd0 : early_sp[1] ? 2'd1 : 2'd2;
    for (int j = 0; j < 3; j++) begin
      early_after[j] = 2'(j) > early_space_at;
    end
    early_end    = early_space && |(early_delimiter & early_after);
    early_end_at = (early_delimiter[1] && early_after[1]) ? 2'd1 : 2'd2;

    if (entry_phase != PHASE_CHECK) begin
      phase_checked = entry_phase;
    end else if (!check_here) begin
      phase_checked = PHASE_CHECK;
    end else if (!check_pass) begin
      phase_checked = PHASE_DONE;
    end else if (entry_mode) begin
      phase_checked = early_space ? PHASE_STATUS : PHASE_SEEK;
    end else begin
      phase_checked = !early_space ? PHASE_METHOD : !early_end ? PHASE_TARGET : PHASE_HEADERS;
    end
  end

  // ---------------------------------------------------------------------------
  // Method, target and Host header within the beat
  // ---------------------------------------------------------------------------
  logic [31:0] beat_lanes;
  logic [6:0]  index_before;
  logic [6:0]  index_after;
  place_t      base;
  place_t      beat_end;
  logic        from_early;
  logic        space_found;
  logic [4:0]  space_lane;
  logic [31:0] after_space_upto;
  logic [31:0] from_start_upto;
  logic [31:0] target_upto;
  logic        target_open;
  logic        target_found;
  logic [4:0]  target_lane;
  logic        headers;
  logic [31:0] host_from;
  logic [3:0]  near_in;
  logic [35:0] host_reach;
  logic [31:0] host_colon;
  logic [31:0] header_end;
  logic [31:0] end_upto;
  logic [31:0] colon_ok;
  logic [31:0] colon_upto;
  logic        colon_found;
  logic        end_found;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_lanes[i] = 6'(i) < beat.count;
    end
  end

  assign index_before = {1'b0, index_now} - 7'd1;
  assign index_after  = {1'b0, index_now} + 7'd1;
  assign base         = place_at({1'b0, index_now}, 5'd0);
  assign beat_end     = beat.count[5] ? place_at(index_after, 5'd0) : place_at({1'b0, index_now}, beat.count[4:0]);
  assign from_early = first_entry && entry_phase == PHASE_CHECK;

  // Offset limit. Stream offset 65,535 lies in a segment that starts at
  // 63,488 or more, at place ~start[10:0]. The beat entering the scan stage
  // has its SP and CR flags masked past it, from the start and index that
  // the scan stage takes in this cycle, and a segment that goes on past it
  // stops the parse there and cuts the open field. A Host header or header
  // end past it is left, since the stop ends the parse in that beat.
  logic        here_first;
  logic [31:0] in_first;
  logic [16:0] start_next;
  logic [5:0]  index_next;
  logic        here_next;
  logic [31:0] in_next;
  logic        here_ahead;
  logic [4:0]  lane_ahead;
  logic [31:0] in_limit_ahead;
  logic [31:0] present_ahead;
  logic [31:0] beyond_ahead;
  logic [31:0] space_ahead;
  logic        space_first;
  logic        space_next;
  logic        stop_first;
  logic        stop_next;
  flags_t      middle_limited;
  logic        space_inside;
  logic        limit_here;
  logic [4:0]  limit_lane;
  logic        limit_stop;
  logic [31:0] in_limit;
  place_t      limit_place;

  always_comb begin
    here_first = first_limit;
    start_next = scan_valid ? start : scan_start;
    index_next = scan_valid ? 6'(index_after) : scan_index;
    here_next  = !start_next[16] && &start_next[15:11] && index_next == ~start_next[10:5];
    for (int i = 0; i < 32; i++) begin
      in_first[i]      = !here_first || 5'(i) <= first_limit_lane;
      in_next[i]       = !here_next || 5'(i) <= ~start_next[4:0];
      present_ahead[i] = 6'(i) < middle_stage.count;
      beyond_ahead[i]  = 6'(i) + 6'd1 < middle_stage.count;
    end

    if (middle_stage.first) begin
      here_ahead     = here_first;
      lane_ahead     = first_limit_lane;
      in_limit_ahead = in_first;
    end else begin
      here_ahead     = here_next;
      lane_ahead     = ~start_next[4:0];
      in_limit_ahead = in_next;
    end

    middle_limited    = middle_stage;
    middle_limited.sp = middle_stage.sp & in_limit_ahead;
    middle_limited.cr = middle_stage.cr & in_limit_ahead;
  end

  // the first SP of the beat is found a stage early
  assign space_ahead = prefix_or(middle_stage.sp);

  // a first beat's limit lane picks from the vectors
  always_comb begin
    space_first = here_first ? space_ahead[first_limit_lane] : space_ahead[31];
    stop_first  = here_first && (!middle_stage.last || beyond_ahead[first_limit_lane]);
    space_next  = |(space_ahead & in_next);
    stop_next   = here_next && (!middle_stage.last || |(present_ahead & ~in_next));
  end

  // The first flag reaches most of the scan stage, so the entry selects and
  // the slot writes take copies of their own, each an instance because
  // Yosys merges equal flops of one module. The beat's index and its field
  // slot, one-hot, are registered with the flags.
  ame_register_copy #(
    .WIDTH (1)
  ) u_first_entry (
    .clk (scan_clk),
    .d   (middle_limited.first),
    .q   (first_entry)
  );

  ame_register_copy #(
    .WIDTH (1)
  ) u_first_slot (
    .clk (scan_clk),
    .d   (middle_limited.first),
    .q   (first_slot)
  );

  // slot of the beat entering the scan stage
  logic [SLOTS_BITS-1:0] write_slot_after;
  logic [SLOTS_BITS-1:0] slot_coming;

  always_comb begin
    write_slot_after = write_slot;
    if (scan_valid && first_slot) begin
      write_slot_after = (write_slot == SLOTS_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
    if (middle_stage.first) begin
      slot_coming = write_slot_after;
    end else if (scan_valid) begin
      slot_coming = scan_here;
    end else begin
      slot_coming = scan_slot;
    end
  end

  always_ff @(posedge scan_clk) begin
    scan_stage   <= middle_limited;
    index_now    <= middle_stage.first ? 6'd0 : index_next;
    slot_here    <= SLOTS'(1) << slot_coming;
    space_upto   <= space_ahead;
    space_inside <= middle_stage.first ? space_first : space_next;
    limit_here   <= here_ahead;
    limit_lane   <= lane_ahead;
    limit_stop   <= middle_stage.first ? stop_first : stop_next;
    in_limit     <= in_limit_ahead;
  end

  assign limit_place = place_at({1'b0, index_now}, limit_lane);

  always_comb begin
    space_found = space_inside && (phase_checked == PHASE_METHOD || phase_checked == PHASE_SEEK);
    space_lane  = lane_of(space_upto);

    // The target's end is searched from both starts it can have, so that
    // the phase only picks the result.
    after_space_upto = prefix_or((beat.sp | beat.cr) & {space_upto[30:0], 1'b0});
    from_start_upto  = prefix_or(beat.sp | beat.cr);
    case (phase_checked)
      PHASE_METHOD: target_upto = space_found ? after_space_upto : '0;
      PHASE_TARGET: target_upto = from_start_upto;
      default:      target_upto = '0;
    endcase
    target_open  = (phase_checked == PHASE_METHOD && space_found) || phase_checked == PHASE_TARGET;
    target_found = target_upto[31];
    target_lane  = lane_of(target_upto);

    // Host search from the byte after the target's end
    headers = phase_checked == PHASE_HEADERS || (target_open && target_found);
    if (phase_checked == PHASE_HEADERS) begin
      host_from = '1;
      if (from_early) begin
        for (int j = 0; j < 4; j++) begin
          near_in[j] = place_t'(j) - 13'sd4 >= place_t'({1'b0, early_end_at}) + 13'sd1 - place_t'({1'b0, start[1:0]});
        end
      end else begin
        near_in = entry_near;
      end
    end else begin
      host_from = headers ? {target_upto[30:0], 1'b0} : '0;
      near_in   = '0;
    end
    host_reach = {host_from, near_in};

    // the first beat's lanes that look back into the stream's history
    host_colon = beat.host_colon;
    header_end = beat.header_end;
    if (first) begin
      host_colon[3:1] = host_colon[3:1] | (beat.colon_low & edge_host_held);
      host_colon[0]   = host_colon[0] && entry_host && entry_lf[0];
      host_colon[4:1] = host_colon[4:1] & entry_lf[4:1];
      header_end[0]   = header_end[0] && entry_lf[4];
    end

    // A Host header counts when its name starts before the header end.
    end_upto = prefix_or(header_end & host_from);
    for (int c = 0; c < 32; c++) begin
      colon_ok[c] = host_colon[c] && host_reach[c] && !(c >= 4 && end_upto[(c >= 4) ? c - 4 : 0]);
    end
    colon_upto  = prefix_or(colon_ok);
    colon_found = colon_upto[31];
    end_found   = end_upto[31] && !colon_found;
  end

  // ---------------------------------------------------------------------------
  // Status code
  // ---------------------------------------------------------------------------
  logic   status_open;
  logic   status_edge;
  place_t status_last;
  place_t status_from;
  logic   status_close;

  always_comb begin
    status_open = phase_checked == PHASE_STATUS || (phase_checked == PHASE_SEEK && space_found);
    if (phase_checked == PHASE_SEEK) begin
      status_last = place_after(space_lane, 3'd3, index_now, index_after);
    end else if (from_early) begin
      status_last = place_t'({1'b0, early_space_at}) + 13'sd3 - place_t'({1'b0, start[1:0]});
    end else begin
      status_last = status_in;
    end
    // the byte after the first SP, where the target or the status starts
    if (from_early && early_space) begin
      status_from = place_t'({1'b0, early_space_at}) + 13'sd1 - place_t'({1'b0, start[1:0]});
    end else if (phase_checked == PHASE_METHOD || phase_checked == PHASE_SEEK) begin
      status_from = place_after(space_lane, 3'd1, index_now, index_after);
    end else begin
      status_from = status_in - 13'sd2;
    end
    // an SP that ends the segment opens the status in the next one
    status_edge  = phase_checked == PHASE_SEEK && beat.last && space_lane == 5'(beat.count - 6'd1);
    status_close = status_open && status_last < beat_end && !(limit_here && status_last > limit_place);
  end

  // ---------------------------------------------------------------------------
  // Field writes of the scan stage
  // ---------------------------------------------------------------------------
  logic        method_open;
  logic        method_close;
  place_t      method_last;
  logic        target_new;
  logic        target_edge;
  logic        target_close;
  place_t      target_last;
  logic        f0_open;
  logic        f0_close;
  logic        f0_carried;
  logic        f0_bad;
  logic        f0_label;
  logic        f0_write;
  place_t      f0_place;
  logic        f1_open;
  logic        f1_close;
  logic        f1_carried;
  logic        f1_label;
  logic        f1_write;
  place_t      f1_place;
  logic        cut_method;
  logic        cut_target;
  logic        cut_status;
  logic        scan_cut;
  logic [2:0]  label0;
  logic [2:0]  label1;

  // the segment start and direction of the early byte at an offset
  function automatic logic [2:0] early_label(input early_t early, input logic [1:0] offset,
                                             input logic [1:0] segment_start);
    logic [1:0] from;
    logic [2:0] dir;
    from        = (offset == 2'd2 && early.starts[2]) ? 2'd2 : (offset != 2'd0 && early.starts[1]) ? 2'd1 : 2'd0;
    dir         = early.dir >> offset;
    early_label = {dir[0], 2'(segment_start - from - 2'd1)};
  endfunction

  always_comb begin
    method_open  = entry_phase == PHASE_METHOD
                || (from_early && !entry_mode && check_here && check_pass && !(early_space && early_space_at == 2'd0));
    method_close = (phase_checked == PHASE_METHOD && space_found)
                || (from_early && !entry_mode && check_here && check_pass && early_space);
    method_last  = (phase_checked == PHASE_METHOD) ? place_before(space_upto, index_now, index_before)
                                                   : place_t'({1'b0, early_space_at}) - 13'sd1 - place_t'({1'b0, start[1:0]});

    target_edge  = beat.last && space_lane == 5'(beat.count - 6'd1);
    target_new   = method_close && !(phase_checked == PHASE_METHOD && target_edge);
    target_close = (target_open && target_found)
                || (from_early && phase_checked == PHASE_HEADERS);
    target_last  = (target_open && target_found) ? place_before(target_upto, index_now, index_before)
                                                 : place_t'({1'b0, early_end_at}) - 13'sd1 - place_t'({1'b0, start[1:0]});

    label0 = early_label(entry_early, early_space_at - 2'd1, start[1:0]);
    label1 = early_label(entry_early, early_end_at - 2'd1, start[1:0]);

    f0_bad     = from_early && check_here && !check_pass;
    f0_label   = from_early && method_close && phase_checked != PHASE_METHOD;
    f1_label   = from_early && phase_checked == PHASE_HEADERS;
    if (!entry_mode) begin
      f0_carried = first && carried_in && (entry_phase == PHASE_CHECK || entry_phase == PHASE_METHOD);
    end else begin
      f0_carried = first && carried_in && (entry_phase == PHASE_STATUS || phase_checked == PHASE_CHECK);
    end
    f1_carried = first && carried_in && entry_phase == PHASE_TARGET;

    // field open at the offset limit
    cut_method = limit_stop && !entry_mode && phase_checked == PHASE_METHOD && !space_found;
    cut_target = limit_stop && !entry_mode && target_open && !target_found;
    cut_status = limit_stop && entry_mode && status_open && !status_close;
    scan_cut   = cut_method || cut_target || cut_status;

    // A cut status is placed to end at the limit. A stop writes the place
    // whenever the field may be cut, from registers, since a place written
    // again without a cut is the one already held.
    if (!entry_mode) begin
      f0_open  = first && (phase_checked == PHASE_CHECK || method_open);
      f0_close = (method_close && !(from_early && early_space && early_space_at == 2'd0)) || cut_method;
      f0_write = method_close || (limit_stop && phase_checked == PHASE_METHOD);
      f0_place = cut_method ? limit_place : method_last;
    end else begin
      f0_open  = (first && (phase_checked == PHASE_CHECK || entry_phase == PHASE_STATUS))
              || (phase_checked == PHASE_SEEK && space_found && !status_edge)
              || (from_early && phase_checked == PHASE_STATUS);
      f0_close = status_close || cut_status;
      f0_write = (first && entry_phase == PHASE_STATUS) || (phase_checked == PHASE_SEEK && space_found)
              || (from_early && phase_checked == PHASE_STATUS) || (first && phase_checked == PHASE_CHECK)
              || limit_stop;
      f0_place = cut_status ? limit_place - 13'sd2 : status_from;
    end
    if (phase_checked == PHASE_DONE || f0_bad) begin
      f0_open  = f0_open && !f0_bad && entry_phase != PHASE_DONE;
      f0_close = f0_close && !f0_bad;
    end

    // A target that starts with the segment has no method close to count from.
    f1_open  = target_new || (first && entry_phase == PHASE_TARGET);
    f1_close = (target_close && !entry_mode) || cut_target;
    f1_write = target_close || cut_target;
    f1_place = cut_target ? limit_place : target_last;
  end

  // ---------------------------------------------------------------------------
  // Scan stage next state
  // ---------------------------------------------------------------------------
  logic [3:0]  phase_next;
  logic        carried_next;
  place_t      open_next;
  logic [3:0]  near_next;
  logic [4:0]  lf_next;
  logic        host_next;
  early_t      early_next;
  logic [2:0]  early_written;
  logic [2:0]  early_sp_new;
  logic [2:0]  early_cr_new;

  always_comb begin
    if (phase_checked == PHASE_CHECK || phase_checked == PHASE_DONE) begin
      phase_next = phase_checked;
    end else if (entry_mode) begin
      phase_next = status_close ? PHASE_DONE : status_open ? PHASE_STATUS : PHASE_SEEK;
    end else if (headers) begin
      phase_next = colon_found ? PHASE_SKIP : end_found ? PHASE_DONE : PHASE_HEADERS;
    end else if (target_open) begin
      phase_next = PHASE_TARGET;
    end else begin
      phase_next = phase_checked;
    end
    if (limit_stop) begin
      phase_next = PHASE_DONE;
    end

    // the X field open at the beat's end
    if (method_close || (phase_checked == PHASE_SEEK && space_found) || (from_early && phase_checked == PHASE_STATUS)) begin
      carried_next = 1'b0;
      open_next    = status_from;
    end else begin
      carried_next = carried_in;
      open_next    = open_in;
    end

    near_next = '0;
    for (int c = 1; c <= 32; c++) begin
      if (beat.count == 6'(c)) begin
        near_next = host_reach[c +: 4];
      end
    end

    lf_next   = (first && beat.count < 6'd5) ? beat.lf_tail | (entry_lf >> beat.count) : beat.lf_tail;
    host_next = beat.host_last;
    if (first) begin
      for (int e = 0; e < 3; e++) begin
        if (beat.count == 6'(e + 1)) begin
          host_next = host_next | edge_host_held[e];
        end
      end
    end

    // bytes of a segment that leaves the first four bytes incomplete
    early_sp_new = 3'(beat.sp[2:0] << start[1:0]);
    early_cr_new = 3'(beat.cr[2:0] << start[1:0]);
    for (int j = 0; j < 3; j++) begin
      early_written[j] = first && phase_checked == PHASE_CHECK
                      && 2'(j) >= start[1:0] && 6'(j) < 6'(start[1:0]) + beat.count;
    end
    early_next.sp     = (entry_early.sp & ~early_written) | (early_sp_new & early_written);
    early_next.cr     = (entry_early.cr & ~early_written) | (early_cr_new & early_written);
    early_next.dir    = (entry_early.dir & ~early_written) | ({3{restore_dir}} & early_written);
    early_next.starts = entry_early.starts | {early_written[2] && start[1:0] == 2'd2, early_written[1] && start[1:0] == 2'd1};
  end

  // ---------------------------------------------------------------------------
  // Scan stage registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (scan_valid) begin
      seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_valid) begin
      scan_phase       <= phase_next;
      scan_mode        <= entry_mode;
      scan_start       <= start;
      scan_prior       <= entry_prior;
      scan_carried     <= carried_next;
      scan_open        <= open_next;
      scan_status_last <= status_last;
      scan_near        <= near_next;
      scan_lf          <= lf_next;
      scan_host        <= host_next;
      scan_early       <= early_next;
      scan_index       <= 6'(index_after);
      scan_slot        <= scan_here;
      scan_segment     <= beat.segment;
      scan_end         <= beat_end;
      scan_length      <= {index_now[5:0], 5'(beat.count - 6'd1)};
      if (first) begin
        scan_dir <= restore_dir;
      end
    end
  end

  // ==========================================================================
  // Value stage: Host value
  // ==========================================================================
  logic                    value_valid;
  logic                    value_clk;
  logic                    value_first;
  logic                    value_last;
  logic [5:0]              value_count;
  logic [5:0]              value_index;
  logic [SLOTS_BITS-1:0]   value_slot;
  logic [SEGMENT_BITS-1:0] value_segment;
  logic [31:0]             value_text;
  logic [31:0]             value_cr;
  logic [31:0]             value_from_colon;
  logic                    value_colon;
  logic                    value_viewed;
  logic [3:0]              value_restored_phase;
  logic [16:0]             value_restored_prior;
  logic                    value_stop;
  logic [4:0]              value_limit_lane;
  place_t                  value_finish;

  ame_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (scan_valid),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_first          <= first;
    value_last           <= beat.last;
    value_count          <= beat.count;
    value_index          <= index_now;
    value_slot           <= scan_here;
    value_segment        <= beat.segment;
    value_text           <= beat_lanes & ~beat.sp & in_limit;
    value_cr             <= beat.cr;
    value_from_colon     <= {colon_upto[30:0], 1'b0};
    value_colon          <= headers && colon_found;
    value_viewed         <= viewed;
    value_restored_phase <= (restore_fresh || restore_stop) ? PHASE_DONE : restore_state.phase;
    value_restored_prior <= restore_state.body;
    value_stop           <= limit_stop;
    value_limit_lane     <= limit_lane;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= scan_valid;
    end
  end

  logic [3:0]  value_entry;
  logic [16:0] value_prior_in;
  logic        value_carried_in;
  place_t      value_open_in;
  logic [16:0] value_prior;
  logic        value_carried;
  place_t      value_open;
  place_t      value_end;
  logic [6:0]  value_before;
  logic [6:0]  value_after;
  logic [31:0] skip_from;
  logic [31:0] start_upto;
  logic        start_found;
  logic [31:0] close_from;
  logic [31:0] close_upto;
  logic        close_found;
  logic [3:0]  value_phase_next;
  logic        value_carried_next;
  place_t      value_open_next;
  logic        f2_open;
  logic        f2_close;
  logic        f2_cut;
  logic        value_cut_able;
  logic        f2_carried;
  place_t      f2_start;
  place_t      f2_last;

  always_comb begin
    // the value stage's registers hold the last segment's end state during
    // the first beat of a segment that continues it
    value_entry = value_viewed ? value_restored_phase : value_phase;
    if (!value_first) begin
      value_prior_in   = value_prior;
      value_carried_in = value_carried;
      value_open_in    = value_open;
    end else begin
      value_prior_in   = value_viewed ? value_restored_prior : value_prior_end;
      value_carried_in = 1'b1;
      value_open_in    = '0;
    end

    value_before = {1'b0, value_index} - 7'd1;
    value_after  = {1'b0, value_index} + 7'd1;
    value_end    = value_count[5] ? place_at(value_after, 5'd0) : place_at({1'b0, value_index}, value_count[4:0]);

    // value start, the first byte after the colon that is not SP
    if (value_colon) begin
      skip_from = value_from_colon;
    end else begin
      skip_from = (value_entry == PHASE_SKIP) ? '1 : '0;
    end
    start_upto  = prefix_or(value_text & skip_from);
    start_found = start_upto[31];

    // value end, the next CR
    if (start_found) begin
      close_from = start_upto;
    end else begin
      close_from = (value_entry == PHASE_VALUE) ? '1 : '0;
    end
    close_upto  = prefix_or(value_cr & close_from);
    close_found = close_upto[31];

    f2_open    = start_found || (value_first && value_entry == PHASE_VALUE);
    f2_carried = !start_found && value_first && value_entry == PHASE_VALUE;
    f2_cut     = value_stop && !close_found && (start_found || value_entry == PHASE_VALUE);

    // A stop writes the cut's place whenever a value may be open, from
    // registers, which is harmless when none opens.
    value_cut_able = value_stop && (value_colon || value_entry == PHASE_SKIP || value_entry == PHASE_VALUE);
    f2_close   = close_found || f2_cut;
    f2_start   = place_t'({2'd0, value_index, lane_of(start_upto)});
    f2_last    = close_found ? place_before(close_upto, value_index, value_before) : place_at({1'b0, value_index}, value_limit_lane);

    if (close_found || value_stop) begin
      value_phase_next = PHASE_DONE;
    end else if (start_found || value_entry == PHASE_VALUE) begin
      value_phase_next = PHASE_VALUE;
    end else if (value_colon || value_entry == PHASE_SKIP) begin
      value_phase_next = PHASE_SKIP;
    end else begin
      value_phase_next = value_entry;
    end

    value_carried_next = start_found ? 1'b0 : value_carried_in;
    value_open_next    = start_found ? f2_start : value_open_in;
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      value_phase   <= value_phase_next;
      value_prior   <= value_prior_in;
      value_carried <= value_carried_next;
      value_open    <= value_open_next;
      value_finish  <= value_end;
    end
  end

  assign value_prior_end = value_carried ? value_prior + 17'(value_finish) : 17'(value_finish - value_open);

  // ==========================================================================
  // Parse state, a cycle after the segment's last beat
  // ==========================================================================
  // Both stages hold the segment's end state in that cycle, since the next
  // segment's first beat is at most in the scan stage, and the state is
  // taken from registers alone.
  saved_t                  saved;
  logic                    state_pending;
  logic [SEGMENT_BITS-1:0] state_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_pending <= 1'b0;
    end else begin
      state_pending <= value_valid && value_last;
    end
    state_held <= value_segment;
  end

  always_comb begin
    saved        = '0;
    saved.phase  = (scan_phase == PHASE_SKIP || scan_phase == PHASE_VALUE) ? value_phase : scan_phase;
    if (scan_phase == PHASE_CHECK) begin
      saved.body = {scan_early, 6'd0};
    end else if (value_phase == PHASE_VALUE) begin
      saved.body = value_prior_end;
    end else begin
      saved.body = scan_prior_end;
    end
    saved.lookback = scan_near;
    saved.lf       = scan_lf;
    saved.host     = scan_host;
    saved.length   = scan_length;
    saved.dir      = scan_dir;
    saved.mode     = scan_mode;
  end

  assign state_valid   = state_pending;
  assign state_segment = state_held;
  assign state_value   = saved;

  // ==========================================================================
  // Field slots
  // ==========================================================================
  // Each segment has three field slots: method or status, target and Host
  // value. The scan stage writes the first two, the value stage the third
  // and the segment's end.
  logic [SLOTS-1:0]        slot_f0_open;
  logic [SLOTS-1:0]        slot_f0_close;
  logic [SLOTS-1:0]        slot_f0_carried;
  logic [SLOTS-1:0]        slot_f0_bad;
  logic [SLOTS-1:0]        slot_f0_label;
  logic [SLOTS-1:0]        slot_f1_open;
  logic [SLOTS-1:0]        slot_f1_close;
  logic [SLOTS-1:0]        slot_f1_carried;
  logic [SLOTS-1:0]        slot_f1_label;
  logic [SLOTS-1:0]        slot_f2_open;
  logic [SLOTS-1:0]        slot_f2_close;
  logic [SLOTS-1:0]        slot_f2_carried;
  logic [SLOTS-1:0]        slot_cut;
  logic [SLOTS-1:0]        slot_finished;
  logic [SLOTS-1:0]        slot_empty;
  logic [SLOTS-1:0]        slot_wait;
  logic [SLOTS-1:0]        slot_mode;
  logic [SLOTS-1:0][16:0]  slot_prior;
  logic [SLOTS-1:0][10:0]  slot_length;
  logic [SLOTS-1:0]        slot_dir;
  logic [SLOTS-1:0][2:0]   slot_label0;
  logic [SLOTS-1:0][2:0]   slot_label1;
  logic [SLOTS-1:0][11:0]  slot_place0;
  logic [SLOTS-1:0][11:0]  slot_place1;
  logic [SLOTS-1:0][10:0]  slot_place2;
  logic [SLOTS-1:0][11:0]  slot_place3;
  logic [SLOTS-1:0]        read_slot;
  logic [SLOTS_BITS:0]     slots_held;
  logic                    release_slot;
  logic                    value_host;
  logic [SLOTS_BITS:0]     held_popped;
  logic [SLOTS_BITS:0]     held_passed;
  logic [SLOTS-1:0]        ends_empty;
  logic [SLOTS-1:0]        ends_tail;
  logic [16:0]             value_carry;
  logic                    carry_fits;
  logic                    piece_scanned;

  assign value_host = start_found || value_entry == PHASE_VALUE;

  // possible tail alone, as scanned
  assign piece_scanned = beat.last && ((f0_carried && !f0_close) || (f1_carried && !f1_close));

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic scan_write;
    logic allocate;
    logic value_write;
    logic header_clk;
    logic place0_clk;
    logic place1_clk;
    logic place2_clk;
    logic place3_clk;

    assign scan_write  = scan_valid && slot_here[e];
    assign allocate    = scan_write && first_slot;
    assign value_write = value_valid && value_slot == SLOTS_BITS'(e);

    // A last beat in which a Host value starts or stays open counts as an
    // event. Only the start search feeds the test, since the close and the
    // cut need an open value.
    assign ends_empty[e] = value_write && value_last && !value_host
                        && !(slot_f0_open[e] || slot_f0_close[e] || slot_f0_bad[e] || slot_f1_open[e]
                             || slot_f1_close[e] || slot_f2_open[e] || slot_f2_close[e] || slot_cut[e]);

    // A one-beat segment that continues an open field and leaves it open
    // with 32 carried bytes or fewer holds no record, only the field's new
    // tail. It gives the builder no event either, and the builder writes
    // the tail as it passes the segment.
    logic f0_alone;
    logic f1_alone;
    logic f2_alone;

    assign f0_alone   = slot_f0_open[e] && slot_f0_carried[e] && !slot_f0_close[e]
                     && !slot_f1_open[e] && !slot_f1_close[e] && !f2_open && !f2_close;
    assign f1_alone   = slot_f1_open[e] && slot_f1_carried[e] && !slot_f1_close[e]
                     && !slot_f0_open[e] && !slot_f0_close[e] && !f2_open && !f2_close;
    assign f2_alone   = f2_open && f2_carried && !f2_close
                     && !slot_f0_open[e] && !slot_f0_close[e] && !slot_f1_open[e] && !slot_f1_close[e];

    assign ends_tail[e] = value_write && value_first && value_last && !value_stop && carry_fits
                       && !slot_mode[e] && !slot_cut[e] && !slot_f0_bad[e] && (f0_alone || f1_alone || f2_alone);

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_empty[e] <= 1'b0;
      end else if (value_write) begin
        slot_empty[e] <= ends_empty[e] || ends_tail[e];
      end
    end

    // The method and target flags are written a stage ahead of the tail
    // test, so the slot of a possible tail alone shows no head until its
    // value stage has passed, to keep an idle builder from taking its open.
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_wait[e] <= 1'b0;
      end else begin
        slot_wait[e] <= allocate && piece_scanned;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_f0_open[e]    <= f0_open;
        slot_f0_close[e]   <= f0_close;
        slot_f0_carried[e] <= f0_carried;
        slot_f0_bad[e]     <= f0_bad;
        slot_f0_label[e]   <= f0_label;
        slot_f1_open[e]    <= f1_open;
        slot_f1_close[e]   <= f1_close;
        slot_f1_carried[e] <= f1_carried;
        slot_f1_label[e]   <= f1_label;
      end else if (scan_write) begin
        slot_f0_open[e]    <= slot_f0_open[e] | f0_open;
        slot_f0_close[e]   <= slot_f0_close[e] | f0_close;
        slot_f1_open[e]    <= slot_f1_open[e] | f1_open;
        slot_f1_close[e]   <= slot_f1_close[e] | f1_close;
      end
      if (allocate) begin
        slot_f2_open[e]    <= 1'b0;
        slot_f2_close[e]   <= 1'b0;
        slot_f2_carried[e] <= 1'b0;
        slot_finished[e]   <= 1'b0;
      end else if (value_write) begin
        slot_f2_open[e]    <= slot_f2_open[e] | f2_open;
        slot_f2_close[e]   <= slot_f2_close[e] | f2_close;
        slot_f2_carried[e] <= slot_f2_carried[e] | f2_carried;
        slot_finished[e]   <= value_last;
      end
      if (allocate) begin
        slot_cut[e] <= scan_cut;
      end else begin
        slot_cut[e] <= slot_cut[e] | (scan_write && scan_cut) | (value_write && f2_cut);
      end
    end

    ame_clock_gate u_header_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    ame_clock_gate u_place0_gate (
      .clk       (clk),
      .enable    (scan_write && (f0_write || (first_slot && entry_phase == PHASE_TARGET))),
      .scan_en   (scan_en),
      .gated_clk (place0_clk)
    );

    ame_clock_gate u_place1_gate (
      .clk       (clk),
      .enable    (scan_write && f1_write),
      .scan_en   (scan_en),
      .gated_clk (place1_clk)
    );

    ame_clock_gate u_place2_gate (
      .clk       (clk),
      .enable    (value_write && start_found),
      .scan_en   (scan_en),
      .gated_clk (place2_clk)
    );

    ame_clock_gate u_place3_gate (
      .clk       (clk),
      .enable    (value_write && (close_found || value_cut_able)),
      .scan_en   (scan_en),
      .gated_clk (place3_clk)
    );

    // Registers of their own rather than an array, which Yosys would take
    // for a memory with a write port on every gated clock.
    logic        mode;
    logic [16:0] prior;
    logic [10:0] length;
    logic        dir;
    logic [2:0]  label0_held;
    logic [2:0]  label1_held;
    logic [11:0] place0;
    logic [11:0] place1;
    logic [10:0] place2;
    logic [11:0] place3;

    always_ff @(posedge header_clk) begin
      mode   <= entry_mode;
      prior  <= (!viewed && (scan_phase == PHASE_SKIP || scan_phase == PHASE_VALUE)) ? value_prior_end : entry_prior;
      length <= viewed ? restore_state.length : scan_length;
      dir    <= viewed ? restore_state.dir : scan_dir;
    end

    // A target that starts with the segment counts from place -2.
    always_ff @(posedge place0_clk) begin
      place0      <= f0_write ? 12'(f0_place) : 12'hffe;
      label0_held <= label0;
    end

    always_ff @(posedge place1_clk) begin
      place1      <= 12'(f1_place);
      label1_held <= label1;
    end

    always_ff @(posedge place2_clk) begin
      place2 <= 11'(f2_start);
    end

    always_ff @(posedge place3_clk) begin
      place3 <= 12'(f2_last);
    end

    assign slot_mode[e]   = mode;
    assign slot_prior[e]  = prior;
    assign slot_length[e] = length;
    assign slot_dir[e]    = dir;
    assign slot_label0[e] = label0_held;
    assign slot_label1[e] = label1_held;
    assign slot_place0[e] = place0;
    assign slot_place1[e] = place1;
    assign slot_place2[e] = place2;
    assign slot_place3[e] = place3;
  end

  // carried bytes of the value stage's slot and the beat's, 32 or fewer
  always_comb begin
    value_carry = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (value_slot == SLOTS_BITS'(e)) begin
        value_carry = value_carry | slot_prior[e];
      end
    end
  end

  assign carry_fits = value_carry[4:0] != 5'd0 && {2'b00, value_carry[4:0]} + {1'b0, value_count} <= 7'd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      slots_held <= '0;
    end else begin
      write_slot <= write_slot_after;
      slots_held <= event_pop ? held_popped : held_passed;
    end
  end

  // A segment that ends with no field event is reported to the ingress and
  // the beat buffer, which take it for one without a unit. Its slot never
  // shows a head. The tail flag keeps the beat of a tail alone for the
  // builder.
  always_ff @(posedge clk) begin
    if (rst) begin
      empty_valid <= 1'b0;
    end else begin
      empty_valid <= |ends_empty || |ends_tail;
    end
    empty_tail    <= |ends_tail;
    empty_segment <= value_segment;
  end

  // ==========================================================================
  // Event head
  // ==========================================================================
  // The head is registered from the slot under the read pointer. A pop
  // leaves a cycle without a head, so the pop only enables registers.
  logic [2:0]  taken_open;
  logic [2:0]  taken_close;
  logic        taken_bad;
  // Kept in its binary encoding, so that the netlist's register bits are
  // the RTL's: synthesis otherwise recodes it one-hot under the same name.
  (* fsm_encoding = "none" *)
  logic [1:0]  head_field;
  logic        head_open;
  logic        head_close;
  logic        head_bad;
  logic        head_finish;

  logic        held_f0_open;
  logic        held_f0_close;
  logic        held_f0_carried;
  logic        held_f0_bad;
  logic        held_f0_label;
  logic        held_f1_open;
  logic        held_f1_close;
  logic        held_f1_carried;
  logic        held_f1_label;
  logic        held_f2_open;
  logic        held_f2_close;
  logic        held_f2_carried;
  logic        held_finished;
  logic        held_cut;
  logic        held_mode;
  logic [16:0] held_prior;
  logic [10:0] held_length;
  logic        held_dir;
  logic [2:0]  held_label0;
  logic [2:0]  held_label1;
  logic [11:0] held_place0;
  logic [11:0] held_place1;
  logic [10:0] held_place2;
  logic [11:0] held_place3;

  // one-hot read, an AND-OR per bit
  always_comb begin
    held_f0_open    = 1'b0;
    held_f0_close   = 1'b0;
    held_f0_carried = 1'b0;
    held_f0_bad     = 1'b0;
    held_f0_label   = 1'b0;
    held_f1_open    = 1'b0;
    held_f1_close   = 1'b0;
    held_f1_carried = 1'b0;
    held_f1_label   = 1'b0;
    held_f2_open    = 1'b0;
    held_f2_close   = 1'b0;
    held_f2_carried = 1'b0;
    held_finished   = 1'b0;
    held_cut        = 1'b0;
    held_mode       = 1'b0;
    held_prior      = '0;
    held_length     = '0;
    held_dir        = 1'b0;
    held_label0     = '0;
    held_label1     = '0;
    held_place0     = '0;
    held_place1     = '0;
    held_place2     = '0;
    held_place3     = '0;
    for (int e = 0; e < SLOTS; e++) begin
      if (read_slot[e]) begin
        held_f0_open    = held_f0_open | slot_f0_open[e];
        held_f0_close   = held_f0_close | slot_f0_close[e];
        held_f0_carried = held_f0_carried | slot_f0_carried[e];
        held_f0_bad     = held_f0_bad | slot_f0_bad[e];
        held_f0_label   = held_f0_label | slot_f0_label[e];
        held_f1_open    = held_f1_open | slot_f1_open[e];
        held_f1_close   = held_f1_close | slot_f1_close[e];
        held_f1_carried = held_f1_carried | slot_f1_carried[e];
        held_f1_label   = held_f1_label | slot_f1_label[e];
        held_f2_open    = held_f2_open | slot_f2_open[e];
        held_f2_close   = held_f2_close | slot_f2_close[e];
        held_f2_carried = held_f2_carried | slot_f2_carried[e];
        held_finished   = held_finished | slot_finished[e];
        held_cut        = held_cut | slot_cut[e];
        held_mode       = held_mode | slot_mode[e];
        held_prior      = held_prior | slot_prior[e];
        held_length     = held_length | slot_length[e];
        held_dir        = held_dir | slot_dir[e];
        held_label0     = held_label0 | slot_label0[e];
        held_label1     = held_label1 | slot_label1[e];
        held_place0     = held_place0 | slot_place0[e];
        held_place1     = held_place1 | slot_place1[e];
        held_place2     = held_place2 | slot_place2[e];
        held_place3     = held_place3 | slot_place3[e];
      end
    end
  end

  // A slot without events is passed over. The head's last pop also passes
  // an empty slot behind it, so the next head follows without a gap. The
  // rotations of the read slot stay expressions and get no wire of their
  // own, because a wire that holds the register's bits under another name
  // can give the register that name in a netlist read of the RTL.
  logic held_empty;
  logic held_wait;
  logic next_empty;

  assign held_empty = slots_held != '0 && |(read_slot & slot_empty);
  assign held_wait  = |(read_slot & slot_wait);
  assign next_empty = slots_held > (SLOTS_BITS+1)'(1)
                      && |({read_slot[SLOTS-2:0], read_slot[SLOTS-1]} & slot_empty);

  // Next event of the head segment
  logic [2:0]   pending;
  logic         next_valid;
  logic [1:0]   next_field;
  logic         next_open;
  logic         next_close;
  logic         next_bad;
  logic         next_finish;
  field_event_t next_event;

  always_comb begin
    logic   field_open;
    logic   field_close;
    logic   field_carried;
    logic   field_label;
    logic   later_open;
    place_t open_place;
    place_t last_place;

    pending[0] = (held_f0_open && !taken_open[0]) || (held_f0_close && !taken_close[0]) || (held_f0_bad && !taken_bad);
    pending[1] = (held_f1_open && !taken_open[1]) || (held_f1_close && !taken_close[1]);
    pending[2] = (held_f2_open && !taken_open[2]) || (held_f2_close && !taken_close[2]);

    if (pending[0]) begin
      next_field = 2'd0;
    end else if (pending[1]) begin
      next_field = 2'd1;
    end else begin
      next_field = 2'd2;
    end

    case (next_field)
      2'd0: begin
        field_open    = held_f0_open;
        field_close   = held_f0_close;
        field_carried = held_f0_carried;
        field_label   = held_f0_label;
        later_open    = held_f1_open || held_f2_open;
        open_place    = held_mode ? place_t'(signed'(held_place0)) : '0;
        last_place    = held_mode ? place_t'(signed'(held_place0)) + 13'sd2 : place_t'(signed'(held_place0));
      end
      2'd1: begin
        field_open    = held_f1_open;
        field_close   = held_f1_close;
        field_carried = held_f1_carried;
        field_label   = held_f1_label;
        later_open    = held_f2_open;
        open_place    = place_t'(signed'(held_place0)) + 13'sd2;
        last_place    = place_t'(signed'(held_place1));
      end
      default: begin
        field_open    = held_f2_open;
        field_close   = held_f2_close;
        field_carried = held_f2_carried;
        field_label   = 1'b0;
        later_open    = 1'b0;
        open_place    = place_t'({2'd0, held_place2});
        last_place    = place_t'(signed'(held_place3));
      end
    endcase

    next_open   = field_open && !taken_open[next_field];
    next_close  = field_close && !taken_close[next_field];
    next_bad    = next_field == 2'd0 && held_f0_bad && !taken_bad;
    next_finish = held_finished && !later_open;
    next_valid  = slots_held != '0 && !held_empty && !held_wait && (pending[next_field] || held_finished);

    next_event             = '0;
    next_event.open        = next_open;
    next_event.close       = next_close;
    next_event.finish      = next_finish;
    next_event.bad         = next_bad;
    next_event.drop        = next_close && held_cut && !later_open;
    case (next_field)
      2'd0:    next_event.kind = held_mode ? 3'(FIELD_HTTP_STATUS) : 3'(FIELD_HTTP_METHOD);
      2'd1:    next_event.kind = 3'(FIELD_HTTP_TARGET);
      default: next_event.kind = 3'(FIELD_HTTP_HOST);
    endcase
    next_event.cont        = field_carried || open_place < 0;
    next_event.prior       = field_carried ? held_prior : {15'd0, 2'(-open_place[1:0])};
    next_event.start       = next_event.cont ? '0 : open_place[10:0];
    next_event.last        = 12'(last_place);
    // A finish makes the builder take the segment's length, so it passes no
    // beat count.
    if (next_finish) begin
      next_event.passed = '0;
    end else if (next_close) begin
      next_event.passed = last_place < 0 ? 7'd0 : 7'(last_place[11:5]);
    end else begin
      next_event.passed = next_event.cont ? 7'd0 : 7'(open_place[12:5]);
    end
    if (field_label) begin
      next_event.prev_length = {9'd0, next_field == 2'd0 ? held_label0[1:0] : held_label1[1:0]};
      next_event.prev_dir    = next_field == 2'd0 ? held_label0[2] : held_label1[2];
    end else begin
      next_event.prev_length = held_length;
      next_event.prev_dir    = held_dir;
    end
    if (!pending[next_field]) begin
      next_event.open  = 1'b0;
      next_event.close = 1'b0;
      next_event.bad   = 1'b0;
      next_event.drop  = 1'b0;
    end
  end

  // The pop picks the slot count last, since it comes late from the builder.
  assign release_slot = event_pop ? head_finish : held_empty;
  assign held_popped  = slots_held + (SLOTS_BITS+1)'(scan_valid && first_slot) - (SLOTS_BITS+1)'(head_finish)
                      - (SLOTS_BITS+1)'(head_finish && next_empty);
  assign held_passed  = slots_held + (SLOTS_BITS+1)'(scan_valid && first_slot) - (SLOTS_BITS+1)'(held_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      read_slot   <= SLOTS'(1);
      taken_bad   <= 1'b0;
      for (int f = 0; f < 3; f++) begin
        taken_open[f]  <= 1'b0;
        taken_close[f] <= 1'b0;
      end
    end else if (event_pop) begin
      event_valid <= 1'b0;
      if (head_finish) begin
        read_slot <= next_empty ? {read_slot[SLOTS-3:0], read_slot[SLOTS-1:SLOTS-2]}
                                : {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
        taken_bad <= 1'b0;
        for (int f = 0; f < 3; f++) begin
          taken_open[f]  <= 1'b0;
          taken_close[f] <= 1'b0;
        end
      end else begin
        taken_bad <= taken_bad | head_bad;
        for (int f = 0; f < 3; f++) begin
          if (head_field == 2'(f)) begin
            taken_open[f]  <= taken_open[f] | head_open;
            taken_close[f] <= taken_close[f] | head_close;
          end
        end
      end
    end else begin
      event_valid <= next_valid;
      if (held_empty) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!event_pop) begin
      event_head  <= next_event;
      head_field  <= next_field;
      head_open   <= next_open && pending[next_field];
      head_close  <= next_close && pending[next_field];
      head_bad    <= next_bad;
      head_finish <= next_finish;
    end
  end

  assign event_next_valid = 1'b0;
  assign event_next_beat  = '0;

  // ==========================================================================
  // Progress
  // ==========================================================================
  // Reported two cycles after the value stage, when the events of the beat
  // have reached the head. The builder frees beats by the progress while no
  // event is at the head, so no progress is shown in the cycle without a
  // head that follows a pop. A finished segment shows none either, since its
  // entry may be reused before the next HTTP segment.
  logic                    progress_delay_valid;
  logic [SEGMENT_BITS-1:0] progress_delay_segment;
  logic [6:0]              progress_delay_passed;
  logic                    progress_shown;
  logic                    popped;

  assign progress_valid = progress_shown && !popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      progress_delay_valid <= 1'b0;
      progress_shown       <= 1'b0;
      popped               <= 1'b0;
    end else begin
      if (value_valid) begin
        progress_delay_valid <= !value_last;
      end
      progress_shown <= progress_delay_valid;
      popped         <= event_pop;
    end
    if (value_valid) begin
      progress_delay_segment <= value_segment;
      progress_delay_passed  <= 7'(value_index) + 7'd1;
    end
    progress_segment <= progress_delay_segment;
    progress_passed  <= progress_delay_passed;
  end

  logic unused_view;

  assign unused_view = ^{view.ready, view.udp, restore_state.spare};

  view_ready : assert property (@(posedge clk) disable iff (rst) !(middle_start && !view.ready));

  first_limit_view : assert property (@(posedge clk) disable iff (rst)
    !(middle_start && (first_limit != (!view.start[16] && &view.start[15:5]) || first_limit_lane != ~view.start[4:0])));

  slots_overflow : assert property (@(posedge clk) disable iff (rst)
    !(scan_valid && first && slots_held == (SLOTS_BITS+1)'(SLOTS) && !release_slot));

endmodule
