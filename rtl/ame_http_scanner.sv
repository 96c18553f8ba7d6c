// ============================================================================
// ame_http_scanner.sv : request line, Host value and status code scanner
// ============================================================================
module ame_http_scanner
  import ame_pkg::*;
(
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

  // hits of HTTP beats at the read stage
  input  logic                    hits_valid,
  input  logic                    hits_first,
  input  hits_t                   hits,
  output logic                    hits_freed,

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

  // progress
  output logic                    progress_valid,
  output logic [SEGMENT_BITS-1:0] progress_segment,
  output logic [6:0]              progress_passed
);

  typedef logic signed [18:0] position_t;

  localparam logic [3:0] PHASE_REQUEST  = 4'd0;
  localparam logic [3:0] PHASE_RESPONSE = 4'd1;
  localparam logic [3:0] PHASE_METHOD   = 4'd2;
  localparam logic [3:0] PHASE_TARGET   = 4'd3;
  localparam logic [3:0] PHASE_HEADERS  = 4'd4;
  localparam logic [3:0] PHASE_SKIP     = 4'd5;
  localparam logic [3:0] PHASE_VALUE    = 4'd6;
  localparam logic [3:0] PHASE_SEEK     = 4'd7;
  localparam logic [3:0] PHASE_STATUS   = 4'd8;
  localparam logic [3:0] PHASE_DONE     = 4'd9;

  // ==========================================================================
  // Hits queue, with the carried-byte hits merged into a first beat
  // ==========================================================================
  hits_t                entry [HTTP_SLOTS];
  logic [HTTP_BITS-1:0] write_pointer;
  logic [HTTP_BITS-1:0] read_pointer;
  logic [HTTP_BITS:0]   count;
  logic                 first_pending;
  logic [HTTP_BITS-1:0] first_slot_read;
  logic                 first_ready;
  logic [HTTP_BITS-1:0] first_slot;
  logic                 head_present;
  hits_t                head;
  logic                 pop;

  for (genvar e = 0; e < HTTP_SLOTS; e++) begin : g_entry
    logic gated_clk;
    logic load;
    logic merge;

    assign load  = hits_valid && write_pointer == HTTP_BITS'(e);
    assign merge = edge_valid && edge_http && first_ready && first_slot == HTTP_BITS'(e);

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (load || merge),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    hits_t stored;

    always_ff @(posedge gated_clk) begin
      if (load) begin
        stored <= hits;
      end else begin
        stored.method_low[2:0] <= stored.method_low[2:0] | edge_method;
        stored.host[2:0]       <= stored.host[2:0] | edge_host;
        stored.status_low[2:0] <= stored.status_low[2:0] | edge_status;
      end
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      first_pending <= 1'b0;
      first_ready   <= 1'b0;
    end else begin
      if (hits_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count           <= count + (HTTP_BITS+1)'(hits_valid) - (HTTP_BITS+1)'(pop);
      first_pending   <= hits_valid && hits_first;
      first_slot_read <= write_pointer;
      first_ready     <= first_pending;
      first_slot      <= first_slot_read;
    end
  end

  assign head_present = count != '0;
  assign head         = entry[read_pointer];

  logic        head_last;
  logic [5:0]  head_count;
  logic [3:0]  head_status;
  logic [3:0]  head_method;
  logic [31:0] head_host;
  logic [31:0] head_colon;
  logic [31:0] head_lf;
  logic [31:0] head_cr;
  logic [31:0] head_sp;

  assign {head_last, head_count, head_status, head_method, head_host,
          head_colon, head_lf, head_cr, head_sp} = head;
  assign hits_freed   = pop;

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  logic [SEGMENT_BITS-1:0] queue [QUEUE_SLOTS];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic                    retire;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (hand_valid && hand_unit == UNIT_HTTP) begin
        queue[queue_tail] <= hand_segment;
        queue_tail        <= queue_tail + 4'd1;
      end
      if (retire) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  assign view_segment = queue[queue_head];

  // ==========================================================================
  // Scan registers
  // ==========================================================================
  logic        active;
  logic        finished;
  logic        opened;
  logic        dir;
  logic [3:0]  phase;
  logic [16:0] start;
  position_t   mark;
  position_t   base;
  logic [4:0]  lf_history;
  logic        host_before;
  logic        space_seen;
  logic [10:0] prev_length;
  logic        prev_dir;
  logic [6:0]  passed;

  // ==========================================================================
  // Searches within the head beat
  // ==========================================================================
  logic [31:0] valid_lanes;
  logic [31:0] from_mark;
  logic [31:0] from_host;
  logic [36:0] lf_wide;
  logic [32:0] host_wide;
  logic [31:0] candidates;
  logic [31:0] header_ends;
  logic [31:0] text;
  logic        space_found;
  logic [4:0]  space_lane;
  logic        stop_found;
  logic [4:0]  stop_lane;
  logic        host_found;
  logic [4:0]  host_lane;
  logic        end_found;
  logic [4:0]  end_lane;
  logic        text_found;
  logic [4:0]  text_lane;
  logic        cr_found;
  logic [4:0]  cr_lane;
  position_t   mark_lane;
  position_t   beat_end;
  position_t   offset_three;

  function automatic logic [31:0] lanes_from(input position_t at);
    if (at <= 0) begin
      lanes_from = '1;
    end else if (at >= 32) begin
      lanes_from = '0;
    end else begin
      lanes_from = ~((32'd1 << at[4:0]) - 32'd1);
    end
  endfunction

  function automatic logic [5:0] first_of(input logic [31:0] vector);
    first_of = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        first_of = {1'b1, 5'(i)};
      end
    end
  endfunction

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      valid_lanes[i] = 6'(i) < head_count;
    end

    mark_lane    = mark - base;
    beat_end     = base + position_t'(head_count);
    offset_three = 19'sd3 - position_t'(start) - base;
    from_mark    = lanes_from(mark_lane);
    from_host    = lanes_from(mark_lane + 19'sd4);
    lf_wide      = {head_lf, lf_history};
    host_wide    = {head_host, host_before};

    // Host header: name match ending before the colon, LF before the name
    for (int c = 0; c < 32; c++) begin
      candidates[c]  = head_colon[c] && host_wide[c] && lf_wide[c];
      header_ends[c] = head_cr[c] && lf_wide[c+4];
    end
    candidates  = candidates & from_host;
    header_ends = header_ends & from_mark;
    text        = valid_lanes & ~head_sp & from_mark;

    {space_found, space_lane} = first_of(head_sp);
    {stop_found, stop_lane}   = first_of((head_sp | head_cr) & from_mark);
    {host_found, host_lane}   = first_of(candidates);
    {end_found, end_lane}     = first_of(header_ends);
    {text_found, text_lane}   = first_of(text);
    {cr_found, cr_lane}       = first_of(head_cr & from_mark);
  end

  // ==========================================================================
  // Step, one event a cycle
  // ==========================================================================
  logic         room;
  logic         push;
  logic         advance;
  field_event_t step_event;
  logic [2:0]   field_kind;
  logic         field_here;
  logic         check_here;
  logic         check_pass;

  logic [3:0]   next_phase;
  position_t    next_mark;
  logic         next_opened;
  logic         next_space_seen;

  // field open in the current phase
  always_comb begin
    case (phase)
      PHASE_REQUEST, PHASE_METHOD: field_kind = 3'(FIELD_HTTP_METHOD);
      PHASE_TARGET:                field_kind = 3'(FIELD_HTTP_TARGET);
      PHASE_VALUE:                 field_kind = 3'(FIELD_HTTP_HOST);
      default:                     field_kind = 3'(FIELD_HTTP_STATUS);
    endcase

    case (phase)
      PHASE_REQUEST, PHASE_METHOD, PHASE_TARGET, PHASE_VALUE, PHASE_STATUS: field_here = 1'b1;
      default:                                                              field_here = 1'b0;
    endcase
  end

  assign check_here = offset_three >= 0 && offset_three < position_t'(head_count);
  assign check_pass = (phase == PHASE_REQUEST) ? head_method[offset_three[1:0]]
                                               : head_status[offset_three[1:0]];

  always_comb begin
    position_t field_at;

    field_at = (phase == PHASE_REQUEST || phase == PHASE_METHOD) ? -position_t'(start) : mark;

    step_event             = '0;
    step_event.kind        = field_kind;
    step_event.cont        = field_at < 0;
    step_event.prior      = 17'(-field_at);
    step_event.start       = field_at[10:0];
    step_event.passed      = passed;
    step_event.prev_length = prev_length;
    step_event.prev_dir    = prev_dir;

    push            = 1'b0;
    advance         = 1'b0;
    next_phase      = phase;
    next_mark       = mark;
    next_opened     = opened;
    next_space_seen = space_seen;

    if (active && !finished && head_present && room) begin
      case (phase)
        PHASE_REQUEST, PHASE_RESPONSE: begin
          if (check_here && !check_pass) begin
            push              = 1'b1;
            step_event.bad    = 1'b1;
            next_phase        = PHASE_DONE;
          end else if (check_here && phase == PHASE_REQUEST) begin
            push            = 1'b1;
            step_event.open = 1'b1;
            next_opened     = 1'b0;
            if (space_seen || space_found) begin
              step_event.close = 1'b1;
              step_event.last  = space_seen ? 12'(mark - 19'sd1) : 12'(base + position_t'(space_lane) - 19'sd1);
              next_mark        = space_seen ? mark + 19'sd1 : base + position_t'(space_lane) + 19'sd1;
              next_phase       = PHASE_TARGET;
            end else begin
              next_opened = 1'b1;
              next_phase  = PHASE_METHOD;
              advance     = 1'b1;
            end
          end else if (check_here) begin
            if (space_seen) begin
              next_phase = PHASE_STATUS;
            end else if (space_found) begin
              next_mark  = base + position_t'(space_lane) + 19'sd1;
              next_phase = PHASE_STATUS;
            end else begin
              next_phase = PHASE_SEEK;
              advance    = 1'b1;
            end
          end else begin
            // stream still shorter than four bytes
            if (!space_seen && space_found) begin
              next_space_seen = 1'b1;
              next_mark       = base + position_t'(space_lane) + ((phase == PHASE_RESPONSE) ? 19'sd1 : 19'sd0);
            end
            advance = 1'b1;
          end
        end

        PHASE_METHOD: begin
          push            = !opened || space_found;
          step_event.open = !opened;
          next_opened     = 1'b1;
          if (space_found) begin
            step_event.close = 1'b1;
            step_event.last  = 12'(base + position_t'(space_lane) - 19'sd1);
            next_mark        = base + position_t'(space_lane) + 19'sd1;
            next_opened      = 1'b0;
            next_phase       = PHASE_TARGET;
          end else begin
            advance = 1'b1;
          end
        end

        PHASE_TARGET, PHASE_VALUE: begin
          step_event.open = !opened;
          next_opened     = 1'b1;
          if ((phase == PHASE_TARGET) ? stop_found : cr_found) begin
            push             = 1'b1;
            step_event.close = 1'b1;
            step_event.last  = 12'(base + position_t'((phase == PHASE_TARGET) ? {14'd0, stop_lane} : {14'd0, cr_lane}) - 19'sd1);
            next_mark        = base + position_t'(stop_lane);
            next_opened      = 1'b0;
            next_phase       = (phase == PHASE_TARGET) ? PHASE_HEADERS : PHASE_DONE;
          end else begin
            push    = !opened && mark < beat_end;
            advance = 1'b1;
          end
        end

        PHASE_HEADERS: begin
          if (host_found && (!end_found || 6'(host_lane) < 6'(end_lane) + 6'd4)) begin
            next_mark  = base + position_t'(host_lane) + 19'sd1;
            next_phase = PHASE_SKIP;
          end else if (end_found) begin
            next_phase = PHASE_DONE;
          end else begin
            advance = 1'b1;
          end
        end

        PHASE_SKIP: begin
          if (text_found) begin
            next_mark  = base + position_t'(text_lane);
            next_phase = PHASE_VALUE;
          end else begin
            advance = 1'b1;
          end
        end

        PHASE_SEEK: begin
          if (space_found) begin
            next_mark  = base + position_t'(space_lane) + 19'sd1;
            next_phase = PHASE_STATUS;
          end else begin
            advance = 1'b1;
          end
        end

        PHASE_STATUS: begin
          step_event.open = !opened;
          next_opened     = 1'b1;
          if (mark + 19'sd2 < beat_end) begin
            push             = 1'b1;
            step_event.close = 1'b1;
            step_event.last  = 12'(mark + 19'sd2);
            next_opened      = 1'b0;
            next_phase       = PHASE_DONE;
          end else begin
            push    = !opened && mark < beat_end;
            advance = 1'b1;
          end
        end

        default: begin
          advance = 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Advance, finish and drain
  // ==========================================================================
  logic         finish_now;
  logic         drain_pop;
  field_event_t finish_event;
  logic         field_start_here;
  logic [4:0]   lf_next;
  logic [5:0]   tail_count;

  assign field_start_here = (phase == PHASE_REQUEST || phase == PHASE_METHOD) ? 1'b1 : mark < beat_end;

  // The segment's parse ends with its last beat, or at once when done.
  assign finish_now = active && !finished && head_present && room
                   && ((advance && head_last) || (next_phase == PHASE_DONE && !push));

  // An open field is reported at the finish so that its bytes are carried.
  always_comb begin
    finish_event        = step_event;
    finish_event.finish = 1'b1;
    if (push) begin
      finish_event.open = step_event.open;
    end else begin
      finish_event.open = next_phase != PHASE_DONE && field_here && !opened && field_start_here;
    end
  end

  assign drain_pop = active && finished && head_present;
  assign pop       = (active && !finished && head_present && room && advance) || drain_pop;
  assign retire    = (finish_now && head_last && advance) || (drain_pop && head_last);

  // last five LF flags of the stream
  assign tail_count = head_count;
  always_comb begin
    logic [36:0] wide;

    wide    = {head_lf, lf_history};
    lf_next = wide[tail_count +: 5];
  end

  // ==========================================================================
  // Segment start and state
  // ==========================================================================
  logic [3:0]  restored_phase;
  logic [16:0] restored_mark;
  logic [4:0]  restored_history;
  logic        restored_host;
  logic        restored_space;
  logic [10:0] restored_length;
  logic        restored_dir;
  logic [16:0] save_mark;

  assign {restored_phase, restored_mark, restored_history, restored_host,
          restored_space, restored_length, restored_dir} = view.state[STATE_BITS-1:12];

  assign save_mark     = 17'(start + 17'(next_mark));
  assign state_valid   = finish_now;
  assign state_segment = view_segment;
  assign state_value   = {next_phase, save_mark, pop ? lf_next : lf_history,
                          pop ? head_host[5'(tail_count - 6'd1)] : host_before,
                          next_space_seen, 11'(base + position_t'(head_count) - 19'sd1), dir,
                          12'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      finished <= 1'b0;
    end else if (!active && queue_head != queue_tail && view.ready) begin
      active     <= 1'b1;
      finished   <= 1'b0;
      opened     <= 1'b0;
      dir        <= view.dir;
      start      <= view.start;
      base       <= '0;
      passed     <= '0;
      if (view.fresh) begin
        phase       <= view.dir ? PHASE_RESPONSE : PHASE_REQUEST;
        mark        <= '0;
        lf_history  <= '0;
        host_before <= 1'b0;
        space_seen  <= 1'b0;
        prev_length <= '0;
        prev_dir    <= 1'b0;
      end else begin
        phase       <= view.start[16] ? PHASE_DONE : restored_phase;
        mark        <= position_t'(restored_mark) - position_t'(view.start);
        lf_history  <= restored_history;
        host_before <= restored_host;
        space_seen  <= restored_space;
        prev_length <= restored_length;
        prev_dir    <= restored_dir;
      end
    end else if (active) begin
      if (retire) begin
        active <= 1'b0;
      end
      if (finish_now) begin
        finished <= 1'b1;
      end
      phase       <= next_phase;
      mark        <= next_mark;
      opened      <= next_opened;
      space_seen  <= next_space_seen;
      if (pop) begin
        base        <= base + 19'sd32;
        passed      <= passed + 7'd1;
        lf_history  <= lf_next;
        host_before <= head_host[5'(tail_count - 6'd1)];
      end
    end
  end

  // ==========================================================================
  // Events and progress
  // ==========================================================================
  ame_event_queue u_events (
    .clk        (clk),
    .rst        (rst),
    .push       (push || finish_now),
    .push_event (finish_now ? finish_event : step_event),
    .room       (room),
    .pop        (event_pop),
    .head_valid (event_valid),
    .head_event (event_head)
  );

  logic unused_view;

  assign unused_view = view.udp;

  assign progress_valid   = active && !finished;
  assign progress_segment = view_segment;
  assign progress_passed  = passed;

  hits_overflow : assert property (@(posedge clk) disable iff (rst)
    !(hits_valid && count == (HTTP_BITS+1)'(HTTP_SLOTS) && !pop));

endmodule
