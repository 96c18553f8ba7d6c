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
  output logic                    event_next_valid,
  output logic [6:0]              event_next_beat,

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

  // Parallel-prefix sum
  function automatic position_t add(input position_t a, input position_t b, input logic carry);
    logic [19:0] generate_term;
    logic [19:0] propagate_term;
    logic [18:0] half;

    half           = a ^ b;
    generate_term  = {a & b, carry};
    propagate_term = {half, 1'b0};
    for (int span = 1; span < 20; span = span * 2) begin
      for (int i = 19; i >= span; i--) begin
        generate_term[i]  = generate_term[i] | (propagate_term[i] & generate_term[i-span]);
        propagate_term[i] = propagate_term[i] & propagate_term[i-span];
      end
    end
    add = half ^ generate_term[18:0];
  endfunction

  // Inclusive prefix OR
  function automatic logic [31:0] prefix_or(input logic [31:0] vector);
    prefix_or = vector;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        prefix_or[i] = prefix_or[i] | prefix_or[i-span];
      end
    end
  endfunction

  function automatic logic [4:0] lane_of(input logic [31:0] first);
    lane_of = '0;
    for (int i = 0; i < 32; i++) begin
      if (first[i]) begin
        lane_of = lane_of | 5'(i);
      end
    end
  endfunction

  // The head register holds one beat, so the queue takes one fewer than the
  // ingress allows in flight.
  localparam int QUEUE_DEPTH = HTTP_SLOTS - 1;

  // Bits that carried-byte hits can set
  typedef struct packed {
    logic [2:0] method;
    logic [2:0] status;
    logic [3:1] host_colon;
    logic       host_last;
  } edge_bits_t;

  function automatic edge_bits_t edge_bits(input hits_t value);
    edge_bits.method     = value.method_low[2:0];
    edge_bits.status     = value.status_low[2:0];
    edge_bits.host_colon = value.host_colon[3:1];
    edge_bits.host_last  = value.host_last;
  endfunction

  function automatic edge_bits_t merged(input edge_bits_t bits, input hits_t value, input logic [2:0] method,
                                        input logic [2:0] host, input logic [2:0] status);
    merged        = bits;
    merged.method = bits.method | method;
    merged.status = bits.status | status;
    merged.host_colon = bits.host_colon | (value.colon_low[3:1] & host);
    for (int e = 0; e < 3; e++) begin
      if (value.count == 6'(e + 1)) begin
        merged.host_last = bits.host_last | host[e];
      end
    end
  endfunction

  function automatic hits_t with_edge(input hits_t value, input edge_bits_t bits);
    with_edge                  = value;
    with_edge.method_low[2:0]  = bits.method;
    with_edge.status_low[2:0]  = bits.status;
    with_edge.host_colon[3:1]  = bits.host_colon;
    with_edge.host_last        = bits.host_last;
  endfunction

  // ==========================================================================
  // Hits queue
  // ==========================================================================
  hits_t                  entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_first;
  logic [HTTP_BITS-1:0]   write_pointer;
  logic [HTTP_BITS-1:0]   read_pointer;
  logic [HTTP_BITS:0]     count;
  logic                   first_pending;
  logic [HTTP_BITS-1:0]   first_slot_read;
  logic                   first_ready;
  logic [HTTP_BITS-1:0]   first_slot;
  logic                   merge;
  logic                   load;
  logic                   pop;

  assign merge = edge_valid && edge_http && first_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic       write;
    logic       merge_here;
    logic       write_clk;
    logic       edge_clk;
    hits_t      stored;
    edge_bits_t stored_edge;
    logic       first;

    assign write      = hits_valid && write_pointer == HTTP_BITS'(e);
    assign merge_here = merge && first_slot == HTTP_BITS'(e);

    ame_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    ame_clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (write || merge_here),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    always_ff @(posedge write_clk) begin
      stored <= hits;
    end

    always_ff @(posedge edge_clk) begin
      if (write) begin
        stored_edge <= edge_bits(hits);
        first       <= hits_first;
      end else begin
        stored_edge <= merged(stored_edge, stored, edge_method, edge_host, edge_status);
        first       <= 1'b0;
      end
    end

    assign entry[e]       = with_edge(stored, stored_edge);
    assign entry_first[e] = first;
  end

  function automatic logic [HTTP_BITS-1:0] next_slot(input logic [HTTP_BITS-1:0] slot);
    next_slot = (slot == HTTP_BITS'(QUEUE_DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      first_pending <= 1'b0;
      first_ready   <= 1'b0;
    end else begin
      if (hits_valid) begin
        write_pointer <= next_slot(write_pointer);
      end
      if (load) begin
        read_pointer <= next_slot(read_pointer);
      end
      count         <= count + (HTTP_BITS+1)'(hits_valid) - (HTTP_BITS+1)'(load);
      first_pending <= hits_valid && hits_first;
      first_ready   <= first_pending;
    end
    first_slot_read <= write_pointer;
    first_slot      <= first_slot_read;
  end

  // ==========================================================================
  // Head beat
  // ==========================================================================
  // Carried-byte hits reach a first beat in the queue, in the head register
  // or on its way between them. A first beat awaits them until merged, so a
  // reused slot number cannot take another beat's hits.
  hits_t                head;
  hits_t                head_bulk;
  edge_bits_t           head_edge;
  logic                 head_first;
  logic                 head_present;
  logic [HTTP_BITS-1:0] head_slot;
  hits_t                queue_head;
  logic                 head_merge;
  logic                 head_clk;
  logic                 head_edge_clk;

  assign load       = count != '0 && (!head_present || pop);
  // one-hot read, an AND-OR per bit
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (read_pointer == HTTP_BITS'(e)) begin
        queue_head = queue_head | entry[e];
      end
    end
  end
  assign head_merge = merge && first_slot == head_slot && head_present && head_first;

  ame_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  ame_clock_gate u_head_edge_gate (
    .clk       (clk),
    .enable    (load || head_merge),
    .scan_en   (scan_en),
    .gated_clk (head_edge_clk)
  );

  always_ff @(posedge head_clk) begin
    head_bulk <= queue_head;
    head_slot <= read_pointer;
  end

  always_ff @(posedge head_edge_clk) begin
    if (!load) begin
      head_edge  <= merged(head_edge, head_bulk, edge_method, edge_host, edge_status);
      head_first <= 1'b0;
    end else if (merge && first_slot == read_pointer) begin
      head_edge  <= merged(edge_bits(queue_head), queue_head, edge_method, edge_host, edge_status);
      head_first <= 1'b0;
    end else begin
      head_edge  <= edge_bits(queue_head);
      head_first <= entry_first[read_pointer];
    end
  end

  assign head = with_edge(head_bulk, head_edge);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_present <= 1'b0;
      hits_freed   <= 1'b0;
    end else begin
      head_present <= load || (head_present && !pop);
      hits_freed   <= pop;
    end
  end

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  logic [SEGMENT_BITS-1:0] queue [QUEUE_SLOTS];
  logic [3:0]              queue_head_index;
  logic [3:0]              queue_tail;
  logic [3:0]              queue_head_next;
  logic                    retire;

  assign queue_head_next = queue_head_index + 4'(retire);

  // The head segment is registered, so the view lookup starts at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head_index <= '0;
      queue_tail       <= '0;
    end else begin
      if (hand_valid) begin
        queue[queue_tail] <= hand_segment;
        queue_tail        <= queue_tail + 4'd1;
      end
      queue_head_index <= queue_head_next;
    end
    if (hand_valid && queue_tail == queue_head_next) begin
      view_segment <= hand_segment;
    end else begin
      view_segment <= '0;
      for (int q = 0; q < QUEUE_SLOTS; q++) begin
        if (queue_head_next == 4'(q)) begin
          view_segment <= queue[q];
        end
      end
    end
  end

  // ==========================================================================
  // Scan registers
  // ==========================================================================
  // Near marks the lanes at or past the mark, from four lanes before the head
  // beat to four past it, so that no search needs the mark's value.
  logic        active;
  logic        finished;
  logic        opened;
  logic        dir;
  logic [3:0]  phase;
  logic [16:0] start;
  position_t   mark;
  logic [40:0] near;
  logic        first_beat;
  logic [4:0]  lf_history;
  logic        host_before;
  logic        space_seen;
  logic [10:0] prev_length;
  logic        prev_dir;
  logic [6:0]  passed;

  // A new stream or a stream past offset 65,535 replaces the restored state
  // until the first step writes it back. The view is loaded as it comes, so
  // nothing but a flop follows the ingress's view multiplexers.
  logic        initial_pending;
  logic        fresh_pending;
  logic        first_step;
  logic [17:0] view_mark;
  logic [4:0]  view_history;
  logic        view_host;
  logic [10:0] view_length;
  logic        view_dir;
  logic        check_enable;
  logic        view_clk;
  logic [3:0]  initial_phase;
  logic [3:0]  phase_now;
  position_t   mark_now;
  logic [40:0] near_now;
  logic [4:0]  lf_now;
  logic        host_now;
  logic        space_now;
  logic [10:0] prev_length_now;
  logic        prev_dir_now;

  always_comb begin
    phase_now       = initial_pending ? initial_phase : phase;
    mark_now        = !first_step ? mark : fresh_pending ? '0 : position_t'(signed'(view_mark));
    near_now        = {near[40:4], fresh_pending ? 4'd0 : near[3:0]};
    lf_now          = !first_step ? lf_history : fresh_pending ? '0 : view_history;
    host_now        = !first_step ? host_before : view_host && !fresh_pending;
    space_now       = space_seen && !fresh_pending;
    prev_length_now = !first_step ? prev_length : fresh_pending ? '0 : view_length;
    prev_dir_now    = !first_step ? prev_dir : view_dir && !fresh_pending;
  end

  // ==========================================================================
  // Searches within the head beat
  // ==========================================================================
  logic [31:0] valid_lanes;
  logic [31:0] from_mark;
  logic [31:0] from_host;
  logic [31:0] from_status;
  logic [31:0] host_colon;
  logic [31:0] header_end;
  logic [31:0] search;
  logic [31:0] search_upto;
  logic [31:0] end_upto;
  logic        found;
  logic [4:0]  lane;
  logic        end_found;
  logic        host_ok;
  logic        mark_here;
  logic        status_here;
  logic        space_found;
  logic        check_here;
  logic        check_pass;
  logic [1:0]  check_lane;
  logic [3:0]  check_bits;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      valid_lanes[i] = 6'(i) < head.count;
    end

    from_mark   = near_now[35:4];
    from_host   = near_now[31:0];
    from_status = near_now[33:2];

    // the first beat looks back into the stream's history
    host_colon = head.host_colon;
    header_end = head.header_end;
    if (first_beat) begin
      host_colon[0]   = host_colon[0] && host_now && lf_now[0];
      host_colon[4:1] = host_colon[4:1] & lf_now[4:1];
      header_end[0]   = header_end[0] && lf_now[4];
    end

    case (phase_now)
      PHASE_TARGET:  search = (head.sp | head.cr) & from_mark;
      PHASE_VALUE:   search = head.cr & from_mark;
      PHASE_HEADERS: search = host_colon & from_host;
      PHASE_SKIP:    search = valid_lanes & ~head.sp & from_mark;
      default:       search = head.sp;
    endcase

    search_upto = prefix_or(search);
    found       = search_upto[31];
    lane        = lane_of(search & ~{search_upto[30:0], 1'b0});
    space_found = |head.sp;

    // a Host header counts when its name starts before the header end
    end_upto  = prefix_or(header_end & from_mark);
    end_found = end_upto[31];
    host_ok   = |(search & ~{end_upto[27:0], 4'd0});

    mark_here   = |(valid_lanes & from_mark);
    status_here = |(valid_lanes & from_status);

    check_lane = 2'd3 - start[1:0];
    check_here = first_beat && check_enable && head.count > {4'd0, check_lane};
    check_bits = (phase_now == PHASE_REQUEST) ? head.method_low : head.status_low;
    check_pass = check_bits[check_lane];
  end

  // ==========================================================================
  // Step, one event a cycle
  // ==========================================================================
  localparam logic [1:0] MOVE_KEEP   = 2'd0;
  localparam logic [1:0] MOVE_AFTER  = 2'd1;
  localparam logic [1:0] MOVE_AT     = 2'd2;
  localparam logic [1:0] MOVE_NEXT   = 2'd3;

  logic         room;
  logic         go;
  logic         push;
  logic         advance;
  logic [3:0]   next_phase;
  logic         next_opened;
  logic         next_space_seen;
  logic [1:0]   move;
  logic [1:0]   last_kind;
  logic         open_event;
  logic         close_event;
  logic         bad_event;
  logic         field_here;
  logic         field_start_here;

  localparam logic [1:0] LAST_LANE   = 2'd0;
  localparam logic [1:0] LAST_MARK   = 2'd1;
  localparam logic [1:0] LAST_STATUS = 2'd2;

  assign go = active && !finished && head_present && room;

  always_comb begin
    case (phase_now)
      PHASE_REQUEST, PHASE_METHOD, PHASE_TARGET, PHASE_VALUE, PHASE_STATUS: field_here = 1'b1;
      default:                                                              field_here = 1'b0;
    endcase
    field_start_here = (phase_now == PHASE_REQUEST || phase_now == PHASE_METHOD) || mark_here;
  end

  always_comb begin
    push            = 1'b0;
    advance         = 1'b0;
    open_event      = 1'b0;
    close_event     = 1'b0;
    bad_event       = 1'b0;
    last_kind       = LAST_LANE;
    move            = MOVE_KEEP;
    next_phase      = phase_now;
    next_opened     = opened;
    next_space_seen = space_now;

    case (phase_now)
      PHASE_REQUEST, PHASE_RESPONSE: begin
        if (check_here && !check_pass) begin
          push       = 1'b1;
          bad_event  = 1'b1;
          next_phase = PHASE_DONE;
        end else if (check_here && phase_now == PHASE_REQUEST) begin
          push        = 1'b1;
          open_event  = 1'b1;
          next_opened = 1'b0;
          if (space_now) begin
            close_event = 1'b1;
            last_kind   = LAST_MARK;
            move        = MOVE_NEXT;
            next_phase  = PHASE_TARGET;
          end else if (space_found) begin
            close_event = 1'b1;
            move        = MOVE_AFTER;
            next_phase  = PHASE_TARGET;
          end else begin
            next_opened = 1'b1;
            next_phase  = PHASE_METHOD;
            advance     = 1'b1;
          end
        end else if (check_here) begin
          if (space_now) begin
            next_phase = PHASE_STATUS;
          end else if (space_found) begin
            move       = MOVE_AFTER;
            next_phase = PHASE_STATUS;
          end else begin
            next_phase = PHASE_SEEK;
            advance    = 1'b1;
          end
        end else begin
          // stream still shorter than four bytes
          if (!space_now && space_found) begin
            next_space_seen = 1'b1;
            move            = (phase_now == PHASE_RESPONSE) ? MOVE_AFTER : MOVE_AT;
          end
          advance = 1'b1;
        end
      end

      PHASE_METHOD: begin
        push        = !opened || space_found;
        open_event  = !opened;
        next_opened = 1'b1;
        if (space_found) begin
          close_event = 1'b1;
          move        = MOVE_AFTER;
          next_opened = 1'b0;
          next_phase  = PHASE_TARGET;
        end else begin
          advance = 1'b1;
        end
      end

      PHASE_TARGET, PHASE_VALUE: begin
        open_event  = !opened;
        next_opened = 1'b1;
        if (found) begin
          push        = 1'b1;
          close_event = 1'b1;
          move        = MOVE_AT;
          next_opened = 1'b0;
          next_phase  = (phase_now == PHASE_TARGET) ? PHASE_HEADERS : PHASE_DONE;
        end else begin
          push    = !opened && mark_here;
          advance = 1'b1;
        end
      end

      PHASE_HEADERS: begin
        if (host_ok) begin
          move       = MOVE_AFTER;
          next_phase = PHASE_SKIP;
        end else if (end_found) begin
          next_phase = PHASE_DONE;
        end else begin
          advance = 1'b1;
        end
      end

      PHASE_SKIP: begin
        if (found) begin
          move       = MOVE_AT;
          next_phase = PHASE_VALUE;
        end else begin
          advance = 1'b1;
        end
      end

      PHASE_SEEK: begin
        if (space_found) begin
          move       = MOVE_AFTER;
          next_phase = PHASE_STATUS;
        end else begin
          advance = 1'b1;
        end
      end

      PHASE_STATUS: begin
        open_event  = !opened;
        next_opened = 1'b1;
        if (status_here) begin
          push        = 1'b1;
          close_event = 1'b1;
          last_kind   = LAST_STATUS;
          next_opened = 1'b0;
          next_phase  = PHASE_DONE;
        end else begin
          push    = !opened && mark_here;
          advance = 1'b1;
        end
      end

      default: begin
        advance = 1'b1;
      end
    endcase
  end

  // ==========================================================================
  // Advance, finish and drain
  // ==========================================================================
  logic finish_now;
  logic drain;

  // The segment's parse ends with its last beat, or at once when done.
  assign finish_now = go && ((advance && head.last) || (next_phase == PHASE_DONE && !push));
  assign drain      = active && finished && head_present;
  assign pop        = (go && advance) || drain;
  assign retire     = (finish_now && head.last && advance) || (drain && head.last);

  // ==========================================================================
  // Mark and near_now lanes
  // ==========================================================================
  position_t   next_mark;
  logic [11:0] lane_after;
  logic [11:0] lane_before;
  logic [40:0] near_moved;
  logic [40:0] near_next;

  // positions next to a lane, without a carry chain through the beat count
  assign lane_after  = (lane == 5'd31) ? {passed + 7'd1, 5'd0} : {passed, lane + 5'd1};
  assign lane_before = (lane == 5'd0) ? {passed - 7'd1, 5'd31} : {passed, lane - 5'd1};

  always_comb begin
    case (move)
      MOVE_AFTER: begin
        next_mark  = position_t'(lane_after);
        near_moved = {4'hf, search_upto, 5'd0};
      end
      MOVE_AT: begin
        next_mark  = position_t'({passed, lane});
        near_moved = {5'h1f, search_upto, 4'd0};
      end
      MOVE_NEXT: begin
        next_mark  = mark_now + 19'sd1;
        near_moved = {near_now[39:0], near_now[0]};
      end
      default: begin
        next_mark  = mark_now;
        near_moved = near_now;
      end
    endcase

    near_next = advance ? {32'hffffffff, near_moved[40:32]} : near_moved;
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  field_event_t step_event;
  field_event_t push_event;
  logic [11:0]  mark_last;

  always_comb begin
    case (phase_now)
      PHASE_REQUEST, PHASE_METHOD: step_event.kind = 3'(FIELD_HTTP_METHOD);
      PHASE_TARGET:                step_event.kind = 3'(FIELD_HTTP_TARGET);
      PHASE_VALUE:                 step_event.kind = 3'(FIELD_HTTP_HOST);
      default:                     step_event.kind = 3'(FIELD_HTTP_STATUS);
    endcase

    mark_last = 12'(mark_now) + ((last_kind == LAST_STATUS) ? 12'd2 : 12'hfff);

    step_event.open        = open_event;
    step_event.close       = close_event;
    step_event.drop        = 1'b0;
    step_event.finish      = 1'b0;
    step_event.bad         = bad_event;
    // the method starts at stream offset 0, the other fields at the mark_now
    if (phase_now == PHASE_REQUEST || phase_now == PHASE_METHOD) begin
      step_event.cont  = start != '0;
      step_event.prior = start;
      step_event.start = '0;
    end else begin
      step_event.cont  = mark_now < 0;
      step_event.prior = 17'(-mark_now);
      step_event.start = mark_now[10:0];
    end
    step_event.last        = (last_kind == LAST_LANE) ? lane_before : mark_last;
    step_event.trunc       = 1'b0;
    step_event.passed      = passed;
    step_event.prev_length = prev_length_now;
    step_event.prev_dir    = prev_dir_now;

    // an open field is reported at the finish so that its bytes are carried
    push_event = step_event;
    if (finish_now) begin
      push_event.finish = 1'b1;
      if (!push) begin
        push_event.open = next_phase != PHASE_DONE && field_here && !opened && field_start_here;
      end
    end
  end

  ame_event_queue u_events (
    .clk        (clk),
    .rst        (rst),
    .push       (go && (push || finish_now)),
    .push_event (push_event),
    .room       (room),
    .pop        (event_pop),
    .head_valid (event_valid),
    .head_event (event_head),
    .next_valid (event_next_valid),
    .next_beat  (event_next_beat)
  );

  // ==========================================================================
  // Stream history and saved state
  // ==========================================================================
  // The mark_now is saved relative to the segment end, which is where the next
  // segment of the stream starts.
  logic [4:0]  lf_next;
  logic [5:0]  last_lane;
  logic [11:0] segment_end;
  position_t   saved_mark;
  logic [3:0]  saved_near;
  logic [40:0] near_final;

  assign lf_next     = (first_beat && head.count < 6'd5) ? head.lf_tail | (lf_now >> head.count) : head.lf_tail;
  assign last_lane   = head.count - 6'd1;
  assign segment_end = head.count[5] ? {passed + 7'd1, 5'd0} : {passed, head.count[4:0]};
  assign near_final  = (move == MOVE_KEEP) ? near_now : near_moved;

  always_comb begin
    saved_near = '0;
    for (int c = 1; c <= 32; c++) begin
      if (head.count == 6'(c)) begin
        saved_near = saved_near | near_final[c +: 4];
      end
    end
  end

  // A finish either keeps the mark_now or sets it in the last beat.
  always_comb begin
    logic signed [7:0] short_mark;

    short_mark = signed'({3'd0, lane}) + ((move == MOVE_AFTER) ? 8'sd1 : 8'sd0) - signed'({2'd0, head.count});
    if (move == MOVE_KEEP) begin
      saved_mark = add(mark_now, ~position_t'({7'd0, segment_end}), 1'b1);
    end else begin
      saved_mark = position_t'(short_mark);
    end
  end

  assign state_valid   = finish_now;
  assign state_segment = view_segment;
  assign state_value   = {next_phase, saved_mark[17:0], saved_near,
                          pop ? lf_next : lf_now,
                          pop ? head.host_last : host_now,
                          next_space_seen, passed[5:0], last_lane[4:0], dir,
                          7'd0};

  // ==========================================================================
  // Segment start and step registers
  // ==========================================================================
  logic [3:0]  restored_phase;
  logic [17:0] restored_mark;
  logic [3:0]  restored_near;
  logic [4:0]  restored_history;
  logic        restored_host;
  logic        restored_space;
  logic [10:0] restored_length;
  logic        restored_dir;
  logic [6:0]  restored_unused;

  assign {restored_phase, restored_mark, restored_near, restored_history, restored_host,
          restored_space, restored_length, restored_dir, restored_unused} = view.state;

  // An idle scanner loads the head segment's view every cycle, so only the
  // active flag waits for the view to be ready.
  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      finished <= 1'b0;
    end else if (!active) begin
      active   <= queue_head_index != queue_tail && view.ready;
      finished <= 1'b0;
    end else begin
      if (retire) begin
        active <= 1'b0;
      end
      if (finish_now) begin
        finished <= 1'b1;
      end
    end
  end

  // Restored fields that the step does not test at once have their own
  // clock gate, so no multiplexer follows the ingress's view to their flops.
  ame_clock_gate u_view_gate (
    .clk       (clk),
    .enable    (!active),
    .scan_en   (scan_en),
    .gated_clk (view_clk)
  );

  always_ff @(posedge view_clk) begin
    view_mark    <= restored_mark;
    view_history <= restored_history;
    view_host    <= restored_host;
    view_length  <= restored_length;
    view_dir     <= restored_dir;
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      opened          <= 1'b0;
      first_beat      <= 1'b1;
      dir             <= view.dir;
      start           <= view.start;
      passed          <= '0;
      initial_pending <= view.fresh || view.start[16];
      fresh_pending   <= view.fresh;
      initial_phase   <= !view.fresh ? PHASE_DONE : view.dir ? PHASE_RESPONSE : PHASE_REQUEST;
      first_step      <= 1'b1;
      phase           <= restored_phase;
      near            <= {37'h1fffffffff, restored_near};
      check_enable    <= view.start < 17'd4;
      space_seen      <= restored_space;
    end else begin
      if (go) begin
        initial_pending <= 1'b0;
        fresh_pending   <= 1'b0;
        first_step      <= 1'b0;
        phase           <= next_phase;
        mark            <= next_mark;
        near            <= near_next;
        opened          <= next_opened;
        space_seen      <= next_space_seen;
        lf_history      <= lf_now;
        host_before     <= host_now;
        prev_length     <= prev_length_now;
        prev_dir        <= prev_dir_now;
      end
      if (pop) begin
        first_beat  <= 1'b0;
        passed      <= passed + 7'd1;
        lf_history  <= lf_next;
        host_before <= head.host_last;
      end
    end
  end

  // ==========================================================================
  // Progress
  // ==========================================================================
  logic unused_view;

  assign unused_view = ^{view.udp, restored_unused};

  assign progress_valid   = active && !finished;
  assign progress_segment = view_segment;
  assign progress_passed  = passed;

  hits_overflow : assert property (@(posedge clk) disable iff (rst)
    !(hits_valid && count == (HTTP_BITS+1)'(QUEUE_DEPTH) && !load));

endmodule
