// ============================================================================
// ame_tls_walker.sv : ClientHello walker up to the server name
// ============================================================================
module ame_tls_walker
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
  typedef logic signed [19:0] distance_t;

  localparam logic [3:0] PHASE_RECORD     = 4'd0;
  localparam logic [3:0] PHASE_HANDSHAKE  = 4'd1;
  localparam logic [3:0] PHASE_SESSION    = 4'd2;
  localparam logic [3:0] PHASE_SUITES     = 4'd3;
  localparam logic [3:0] PHASE_METHODS    = 4'd4;
  localparam logic [3:0] PHASE_EXTENSIONS = 4'd5;
  localparam logic [3:0] PHASE_EXTENSION  = 4'd6;
  localparam logic [3:0] PHASE_NAME_SIZE  = 4'd7;
  localparam logic [3:0] PHASE_NAME       = 4'd8;
  localparam logic [3:0] PHASE_DONE       = 4'd9;

  // ==========================================================================
  // Window
  // ==========================================================================
  logic                    head_valid;
  logic [SEGMENT_BITS-1:0] head_segment;
  logic                    next_valid;
  logic [SEGMENT_BITS-1:0] next_segment;
  logic                    later_valid;
  logic [SEGMENT_BITS-1:0] later_segment;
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
  logic [6:0]              walk_gap;
  logic [6:0]              finish_gap;
  logic                    between;
  logic                    quiet;
  logic                    retire;

  ame_beat_window #(
    .UNIT (UNIT_TLS)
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
    .later_valid     (later_valid),
    .later_segment   (later_segment),
    .head_valid_next   (),
    .head_segment_next (),
    .next_valid_next   (),
    .next_segment_next (),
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
    .hold_passed     (1'b0),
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
  logic [3:0]  phase;
  logic [16:0] start;
  position_t   read_at;
  position_t   end_at;
  position_t   name_at;
  position_t   limit_at;
  logic [1:0]  got;
  logic [1:0]  got_near;
  logic [7:0]  saved;
  logic        type_set;
  logic [6:0]  gap_beat;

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

  // Bytes below the read position are not read again. A name is walked by
  // its end alone once it is opened, since the beats passed let the builder
  // release the name's beats. No byte ahead of the name is a field byte.
  // The need beat is a register loaded beside the positions.
  assign between = active && phase < PHASE_NAME;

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

  function automatic logic passable(input position_t at);
    passable = low_valid && !low_last && at >= high_base;
  endfunction

  // ==========================================================================
  // Field read: up to four bytes, split across a segment end
  // ==========================================================================
  logic [8:0]  fetch_reach;
  logic        fetch_inside;
  distance_t   present_left;
  distance_t   low_left;
  distance_t   end_left;
  distance_t   segment_left;
  logic [511:0] ring;
  logic [71:0]  ahead_bytes;
  logic [7:0]  fresh_byte [4];
  logic [2:0]  width;
  logic [2:0]  need;
  logic [2:0]  ready_count;
  logic [7:0]  field [4];
  logic        type_nonzero;
  logic [15:0] value;
  logic [15:0] size;
  logic [5:0]  type_at;
  logic [7:0]  far_byte [3];
  logic        both_types;
  logic        size_here;
  logic [15:0] name_size;

  assign ring = {entry_data[1], entry_data[0]};

  // Nine bytes from read_at on, by a shifter turned from the largest step
  // down, so each step keeps only the bytes that later steps reach. Each
  // step takes its select from copies of one position bit, one for about
  // 20 multiplexers, so no flop drives a whole step. The top bit lands on
  // the entry through the ring flip.
  localparam int STEPS     = 6;
  localparam int TURN_BITS = 576;

  position_t            read_at_kept;
  wire [TURN_BITS-1:0]  turned [STEPS+1];

  assign turned[STEPS] = TURN_BITS'({ring[63:0], ring});

  for (genvar j = 0; j < STEPS; j++) begin : g_step
    localparam int WIDTH  = 72 + 8 * ((1 << j) - 1);
    localparam int SHIFT  = 8 << j;
    localparam int COPIES = (WIDTH + 19) / 20;

    logic [COPIES-1:0] at_copy;
    logic [COPIES-1:0] step_at;
    wire  [WIDTH-1:0]  stepped;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      ame_register_copy #(
        .WIDTH (1)
      ) u_at (
        .clk (clk),
        .d   (read_at_kept[j]),
        .q   (at_copy[c])
      );
    end

    assign step_at = (j == STEPS - 1) ? at_copy ^ {COPIES{ring_flip}} : at_copy;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      assign stepped[i] = step_at[i * COPIES / WIDTH] ? turned[j+1][i + SHIFT] : turned[j+1][i];
    end

    assign turned[j] = TURN_BITS'(stepped);
  end

  // Field byte i is read at read_at + i, where the part saved from the
  // previous segment is replaced below.
  always_comb begin
    case (phase)
      PHASE_SUITES, PHASE_EXTENSIONS, PHASE_NAME_SIZE: width = 3'd2;
      PHASE_EXTENSION:                                 width = 3'd4;
      default:                                         width = 3'd1;
    endcase

    // Bytes present from read_at + got. The distances from the position to
    // the window's bounds are taken from the registers beside the select,
    // so each reach is a compare with a constant.
    present_left = distance_t'(present_end) - distance_t'(read_at) - distance_t'({1'b0, got_near});
    low_left     = distance_t'(low_base) - distance_t'(read_at) - distance_t'({1'b0, got_near});
    segment_left = distance_t'(segment_end) - distance_t'(read_at) - distance_t'({1'b0, got_near});
    end_left     = distance_t'(end_at) - distance_t'(read_at);
    for (int k = 0; k < 9; k++) begin
      fetch_reach[k] = present_left > distance_t'(k);
    end
    fetch_inside = low_left <= distance_t'(0);
    need         = width - 3'(got);
    ahead_bytes   = turned[0][71:0];
    fresh_byte[0] = ahead_bytes[7:0];
    fresh_byte[1] = ahead_bytes[15:8];
    fresh_byte[2] = ahead_bytes[23:16];
    fresh_byte[3] = ahead_bytes[31:24];

    // The handshake type at byte 5 and a host name length at p + 7 are
    // read in the step before them when they are present, which saves a
    // step on every ClientHello. A record step inside the window is always
    // at stream byte 0, so byte 5 has a fixed place in the ring.
    type_at     = 6'd5 ^ {ring_flip, 5'd0};
    far_byte[0] = ring[8*type_at +: 8];
    far_byte[1] = ahead_bytes[63:56];
    far_byte[2] = ahead_bytes[71:64];
    name_size  = {far_byte[1], far_byte[2]};
    both_types = phase == PHASE_RECORD && low_valid && fetch_inside && fetch_reach[5];
    size_here  = phase == PHASE_EXTENSION && got == 2'd0 && low_valid && fetch_inside && fetch_reach[8];

    if (!low_valid || !fetch_inside || !fetch_reach[0]) begin
      ready_count = 3'd0;
    end else if (fetch_reach[3]) begin
      ready_count = 3'd4;
    end else if (fetch_reach[2]) begin
      ready_count = 3'd3;
    end else if (fetch_reach[1]) begin
      ready_count = 3'd2;
    end else begin
      ready_count = 3'd1;
    end

    for (int i = 0; i < 4; i++) begin
      field[i] = fresh_byte[i];
    end
    if (got != 2'd0) begin
      field[0] = saved;
    end
    if (got == 2'd3) begin
      field[2] = saved;
    end

    type_nonzero = (got >= 2'd1 ? type_set : field[0] != 8'h00)
                || (got >= 2'd2 ? type_set : field[1] != 8'h00);
    value        = (width == 3'd1) ? {8'h00, field[0]} : {field[0], field[1]};
    size         = {field[2], field[3]};
  end

  // ==========================================================================
  // Step
  // ==========================================================================
  logic         room;
  logic         push;
  logic         finish;
  field_event_t step_event;
  logic         complete;
  logic         beyond_limit;
  position_t    last_at;

  logic         next_opened;
  logic [3:0]   next_phase;
  position_t    next_read_at;
  position_t    next_end_at;
  position_t    next_name_at;
  logic [1:0]   next_got;
  logic [7:0]   next_saved;
  logic         next_type_set;

  assign complete = ready_count >= need;
  assign last_at  = end_at;

  // A step past offset 65,535 is stopped in the step that follows it, so the
  // limit compare starts from registers.
  assign beyond_limit = phase != PHASE_DONE
                     && (phase == PHASE_NAME ? end_at >= limit_at : read_at >= limit_at);

  always_comb begin
    step_event        = '0;
    step_event.kind   = 3'(FIELD_TLS_SNI);
    step_event.cont   = name_at < 0;
    step_event.prior = 17'(-name_at);
    step_event.start  = name_at[10:0];
    step_event.passed = passed;

    push          = 1'b0;
    finish        = 1'b0;
    next_opened   = opened;
    next_phase    = phase;
    next_read_at  = read_at;
    next_end_at   = end_at;
    next_name_at  = name_at;
    next_got      = got;
    next_saved    = saved;
    next_type_set = type_set;

    if (active && room && !retire) begin
      if (phase == PHASE_DONE) begin
        push              = 1'b1;
        step_event.finish = 1'b1;
        finish            = 1'b1;
      end else if (beyond_limit) begin
        next_phase = PHASE_DONE;
      end else if (phase == PHASE_NAME) begin
        if ((low_valid && last_at < present_end) || (end_known && last_at < segment_end)) begin
          push              = 1'b1;
          step_event.open   = !opened;
          step_event.close  = 1'b1;
          step_event.last   = last_at[11:0];
          step_event.finish = 1'b1;
          next_opened       = 1'b0;
          next_phase        = PHASE_DONE;
          next_read_at      = name_at;
          finish            = 1'b1;
        end else if (end_known) begin
          push              = 1'b1;
          step_event.open   = !opened && name_at < segment_end;
          step_event.finish = 1'b1;
          next_read_at      = name_at;
          finish            = 1'b1;
        end else if (passable(last_at)) begin
          push            = !opened && name_at < high_base;
          step_event.open = 1'b1;
          next_opened     = opened || name_at < high_base;
        end
      end else if (phase == PHASE_EXTENSION && got == 2'd0 && end_left < distance_t'(4)) begin
        // The end test of the extension list is no walk step, so the walk
        // finishes in the same cycle.
        push              = 1'b1;
        step_event.finish = 1'b1;
        next_phase        = PHASE_DONE;
        finish            = 1'b1;
      end else if (complete) begin
        next_got      = '0;
        next_type_set = 1'b0;
        case (phase)
          PHASE_RECORD: begin
            if (both_types) begin
              next_read_at = read_at + 19'sd43;
              next_phase   = PHASE_SESSION;
            end else begin
              next_read_at = read_at + 19'sd5;
              next_phase   = PHASE_HANDSHAKE;
            end
          end
          PHASE_HANDSHAKE: begin
            next_read_at = read_at + 19'sd38;
            next_phase   = PHASE_SESSION;
          end
          PHASE_SESSION: begin
            next_read_at = read_at + 19'sd1 + position_t'(value);
            next_phase   = PHASE_SUITES;
          end
          PHASE_SUITES: begin
            next_read_at = read_at + 19'sd2 + position_t'(value);
            next_phase   = PHASE_METHODS;
          end
          PHASE_METHODS: begin
            next_read_at = read_at + 19'sd1 + position_t'(value);
            next_phase   = PHASE_EXTENSIONS;
          end
          PHASE_EXTENSIONS: begin
            next_end_at  = read_at + 19'sd2 + position_t'(value);
            next_read_at = read_at + 19'sd2;
            next_phase   = PHASE_EXTENSION;
          end
          PHASE_EXTENSION: begin
            if (type_nonzero) begin
              next_read_at = read_at + 19'sd4 + position_t'(size);
            end else if (size_here) begin
              next_read_at = read_at + 19'sd7;
              next_name_at = read_at + 19'sd9;
              next_end_at  = read_at + 19'sd8 + position_t'(name_size);
              next_opened  = 1'b0;
              next_phase   = (name_size == 16'd0) ? PHASE_DONE : PHASE_NAME;
            end else begin
              next_read_at = read_at + 19'sd7;
              next_phase   = PHASE_NAME_SIZE;
            end
          end
          default: begin
            next_name_at = read_at + 19'sd2;
            next_end_at  = read_at + 19'sd1 + position_t'(value);
            next_opened  = 1'b0;
            next_phase   = (value == 16'd0) ? PHASE_DONE : PHASE_NAME;
          end
        endcase

        // a bad start ends the stream's parse at once
        if ((phase == PHASE_RECORD && value[7:0] != 8'h16)
         || (phase == PHASE_RECORD && both_types && far_byte[0] != 8'h01)
         || (phase == PHASE_HANDSHAKE && value[7:0] != 8'h01)) begin
          push              = 1'b1;
          step_event.bad    = 1'b1;
          step_event.finish = 1'b1;
          next_phase        = PHASE_DONE;
          next_read_at      = read_at;
          finish            = 1'b1;
        end
      end else if ((end_present && fetch_inside && !fetch_reach[4]) || (end_known && segment_left <= distance_t'(0))) begin
        // The field continues in the next segment. With the segment end in
        // the window, the present bytes run up to it. An end known from the
        // buffer's tags alone ends the segment once the field lies past it.
        next_got = got + 2'(ready_count);
        if (ready_count != 3'd0) begin
          if (got == 2'd0) begin
            next_saved = fresh_byte[0];
          end
          if (got + 2'(ready_count) == 2'd3) begin
            next_saved = fresh_byte[2];
          end
          next_type_set = type_set
                       || (got == 2'd0 && fresh_byte[0] != 8'h00)
                       || (got == 2'd0 && ready_count >= 3'd2 && fresh_byte[1] != 8'h00)
                       || (got == 2'd1 && fresh_byte[1] != 8'h00);
        end
        push              = 1'b1;
        step_event.finish = 1'b1;
        finish            = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Segment start and retire
  // ==========================================================================
  logic [3:0]  restored_phase;
  logic [16:0] restored_position;
  logic [16:0] restored_end;
  logic [1:0]  restored_got;
  logic [7:0]  restored_saved;
  logic        restored_type_set;
  logic [16:0] save_position;
  logic [16:0] save_end;

  logic                    begin_idle;
  logic                    begin_next;
  logic                    begin_after;
  logic                    own_origin;
  logic                    last_origin;
  unit_view_t              taken;
  logic                    taken_idle;
  logic                    taken_next;
  logic                    taken_after;
  logic [SEGMENT_BITS-1:0] last_segment;
  logic [SEGMENT_BITS-1:0] taken_segment;
  position_t               shift;

  // The segment whose view is read is registered, so the ingress lookup
  // starts from a register, and every view taken is tagged with it. A
  // retire moves the view on to the segment after the next one.
  always_ff @(posedge clk) begin
    if (!active) begin
      view_segment <= head_segment;
    end else if (retire && later_valid) begin
      view_segment <= later_segment;
    end else begin
      view_segment <= next_segment;
    end
  end

  // A segment starts from a view taken one cycle earlier, so the restore
  // arithmetic starts from registers. The next segment starts in the cycle
  // of the retire when its view was taken while this one was walked, or in
  // the cycle after the retire when its view was taken in the retire cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_idle  <= 1'b0;
      taken_next  <= 1'b0;
      taken_after <= 1'b0;
    end else begin
      taken_idle  <= !active && head_valid && view_segment == head_segment;
      taken_next  <= active && next_valid && view_segment == next_segment;
      taken_after <= active && retire && !begin_next && next_valid && view_segment == next_segment;
    end
    taken         <= view;
    taken_segment <= view_segment;
    if (retire) begin
      last_segment <= head_segment;
    end
  end

  assign begin_idle  = !active && head_valid && taken_idle && taken.ready;
  assign begin_next  = active && retire && next_valid && taken_next && taken_segment == next_segment
                    && taken.ready;
  assign begin_after = !active && head_valid && taken_after && taken.ready;

  // A view taken before or in the cycle of a retire lacks the state that
  // the retire writes back. A continuing segment whose origin is that
  // segment takes the state from the walker's own registers instead.
  assign own_origin  = !taken.fresh && taken.origin == head_segment;
  assign last_origin = !taken.fresh && taken.origin == last_segment;
  assign shift       = position_t'(start) - position_t'(taken.start);

  assign {restored_phase, restored_position, restored_end, restored_got,
          restored_saved, restored_type_set} = taken.state[STATE_BITS-1:3];

  // The retire follows the finishing step by a cycle and takes no step of
  // its own. The finishing step leaves the position to be saved in read_at,
  // so the saved state is taken from the registers.
  assign save_position = 17'(start + 17'(read_at));
  assign save_end      = 17'(start + 17'(end_at));

  // A name is closed in the finishing step, and the bytes after it, or of a
  // segment without a name, hold no field. The gap is zero while the walk
  // is between fields, so the walk port carries it as well, and the buffer
  // sees the finish gap a cycle ahead of the finish.
  assign walk_gap   = gap_beat;
  assign finish_gap = gap_beat;
  assign quiet      = phase != PHASE_NAME && !opened;

  assign state_valid   = retire;
  assign state_segment = head_segment;
  assign state_value   = {phase, save_position, save_end, got, saved, type_set, 3'b000};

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
    end else if (begin_idle || begin_next || begin_after) begin
      active   <= 1'b1;
      opened   <= 1'b0;
      gap_beat <= '0;
      start    <= taken.start;
      limit_at <= 19'sd65536 - position_t'(taken.start);
      if (taken.start[16]) begin
        phase <= PHASE_DONE;
      end else if (taken.fresh) begin
        phase    <= PHASE_RECORD;
        end_at   <= '0;
        name_at  <= '0;
        saved    <= '0;
        type_set <= 1'b0;
      end else if ((begin_next && own_origin) || (begin_after && last_origin)) begin
        name_at <= read_at + shift;
        end_at  <= end_at + shift;
      end else begin
        phase    <= restored_phase;
        name_at  <= position_t'(restored_position) - position_t'(taken.start);
        end_at   <= position_t'(restored_end) - position_t'(taken.start);
        saved    <= restored_saved;
        type_set <= restored_type_set;
      end
    end else if (retire) begin
      // the saved state is kept for a start in the next cycle
      active <= 1'b0;
    end else begin
      opened   <= next_opened;
      phase    <= next_phase;
      end_at   <= next_end_at;
      name_at  <= next_name_at;
      saved    <= next_saved;
      type_set <= next_type_set;
      gap_beat <= (push && step_event.close) ? beat_after(last_at) : 7'd0;
    end
  end

  // ==========================================================================
  // Read position and need beat
  // ==========================================================================
  logic      read_at_load;
  position_t read_at_next;
  logic      starting;

  assign starting = begin_idle || begin_next || begin_after;

  always_comb begin
    read_at_load = 1'b1;
    read_at_next = next_read_at;
    if (rst) begin
      read_at_load = 1'b0;
    end else if (starting) begin
      if (taken.start[16]) begin
        read_at_load = 1'b0;
      end else if (taken.fresh) begin
        read_at_next = '0;
      end else if ((begin_next && own_origin) || (begin_after && last_origin)) begin
        read_at_next = read_at + shift;
      end else begin
        read_at_next = position_t'(restored_position) - position_t'(taken.start);
      end
    end
  end

  assign read_at_kept = read_at_load ? read_at_next : read_at;

  always_ff @(posedge clk) begin
    read_at <= read_at_kept;
  end

  // The count of field bytes fetched is registered from its next value as
  // well, so the distances take a copy of it of their own.
  logic [1:0] got_kept;

  always_comb begin
    got_kept = got;
    if (rst) begin
      got_kept = got;
    end else if (starting) begin
      if (taken.start[16] || (begin_next && own_origin) || (begin_after && last_origin)) begin
        got_kept = got;
      end else if (taken.fresh) begin
        got_kept = '0;
      end else begin
        got_kept = restored_got;
      end
    end else if (!retire) begin
      got_kept = next_got;
    end
  end

  always_ff @(posedge clk) begin
    got <= got_kept;
  end

  ame_register_copy #(
    .WIDTH (2)
  ) u_got_near (
    .clk (clk),
    .d   (got_kept),
    .q   (got_near)
  );

  // A segment starts with its name, if any, unopened at the read position.
  always_ff @(posedge clk) begin
    if (rst) begin
      need_beat <= '0;
    end else if (starting) begin
      need_beat <= beat_of(read_at_kept);
    end else if (!active || retire) begin
      need_beat <= '0;
    end else if (next_phase != PHASE_NAME) begin
      need_beat <= beat_of(next_read_at);
    end else if (next_opened) begin
      need_beat <= beat_of(next_end_at);
    end else begin
      need_beat <= beat_of(next_name_at);
    end
  end

  // ==========================================================================
  // Events and progress
  // ==========================================================================
  ame_walker_events #(
    .KIND (3'(FIELD_TLS_SNI))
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

  assign unused_tags = ^{view.udp, view.dir, taken.udp, taken.dir, taken.state[2:0], high_valid,
                         ahead_bytes[55:32]};

  assign progress_valid   = active;
  assign progress_segment = head_segment;
  assign progress_passed  = passed;

endmodule
