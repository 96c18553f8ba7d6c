// ============================================================================
// ame_ingress.sv : lane port, context restore and write-back buffer
// ============================================================================
module ame_ingress
  import ame_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // lane
  input  logic [255:0]                         in_tdata,
  input  logic [31:0]                          in_tkeep,
  input  logic                                 in_tlast,
  input  logic [7:0]                           in_flow,
  input  logic                                 in_dir,
  input  logic [31:0]                          in_seq,
  input  logic [2:0]                           in_hint,
  input  logic                                 in_tvalid,
  output logic                                 in_tready,

  // beat at the lookup stage
  output logic                                 beat_valid,
  output logic [255:0]                         beat_data,
  output logic [5:0]                           beat_count,
  output logic                                 beat_first,
  output logic                                 beat_last,
  output logic                                 beat_http,
  output logic [SEGMENT_BITS-1:0]              beat_segment,
  output logic [5:0]                           beat_index,
  input  logic [2:0]                           beat_room,

  // segment hand-out to the parse units
  output logic                                 hand_valid,
  output logic [2:0]                           hand_unit,
  output logic [SEGMENT_BITS-1:0]              hand_segment,

  // offset limit in a segment's first beat
  output logic                                 first_limit,
  output logic [4:0]                           first_limit_lane,

  // carried bytes for matches across the segment start
  output logic                                 edge_valid,
  output logic                                 edge_http,
  output logic [23:0]                          edge_carry,
  output logic [1:0]                           edge_carry_count,
  output logic [23:0]                          edge_head,
  output logic [5:0]                           edge_head_count,
  input  logic                                 edge_count_hit,
  input  logic                                 match_count_hit,

  // events
  output logic                                 segment_event,
  output logic                                 count_event,
  output logic                                 restart_event,

  // context store
  output logic                                 store_select,
  output logic                                 store_write,
  output logic [7:0]                           store_address,
  output logic [CONTEXT_BITS-1:0]              context_write,
  input  logic [CONTEXT_BITS-1:0]              context_read,

  // parse unit views
  input  logic [UNITS-1:0][SEGMENT_BITS-1:0]   view_segment,
  output unit_view_t [UNITS-1:0]               view,

  // parse state results
  input  logic [UNITS-1:0]                     state_valid,
  input  logic [UNITS-1:0][SEGMENT_BITS-1:0]   state_segment,
  input  logic [UNITS-1:0][STATE_BITS-1:0]     state_value,

  // HTTP segment finished with nothing for the builder, or with a tail alone
  input  logic                                 empty_valid,
  input  logic                                 empty_tail,
  input  logic [SEGMENT_BITS-1:0]              empty_segment,

  // record builder
  input  logic [SEGMENT_BITS-1:0]              build_segment,
  input  logic [SEGMENT_BITS-1:0]              build_target,
  input  build_view_t                          build_view,
  output build_view_t                          build_view_here,
  output build_view_t                          build_view_after,
  output logic [UNITS-1:0]                     build_unit_here,
  output logic [UNITS-1:0]                     build_unit_after,
  output logic [UNITS-1:0]                     build_next_select,
  output logic                                 build_next_valid,
  output logic                                 build_next_udp,
  output logic [7:0]                           build_next_flow,
  output logic                                 build_skip,
  output logic                                 build_piece_here,
  output logic                                 build_piece_skip,
  output logic [7:0]                           build_piece_flow,
  output logic [4:0]                           build_piece_length,
  input  logic                                 retire_valid
);

  localparam int LAST_SLOT = SEGMENT_SLOTS - 1;

  typedef logic [SEGMENT_SLOTS-1:0] entry_set_t;

  // ==========================================================================
  // Write-back buffer, one entry per segment in arrival order
  // ==========================================================================
  entry_set_t                 entry_valid;
  entry_set_t                 entry_latest;
  entry_set_t                 entry_waiting;
  entry_set_t                 entry_stated;
  entry_set_t                 entry_built;
  entry_set_t                 entry_received;
  entry_set_t                 entry_ready;
  logic [7:0]                 entry_flow   [SEGMENT_SLOTS];
  logic                       entry_dir    [SEGMENT_SLOTS];
  logic [31:0]                entry_seq    [SEGMENT_SLOTS];
  logic [2:0]                 entry_hint   [SEGMENT_SLOTS];
  logic [2:0]                 entry_unit   [SEGMENT_SLOTS];
  logic                       entry_udp    [SEGMENT_SLOTS];
  logic [SEGMENT_BITS-1:0]    entry_origin [SEGMENT_SLOTS];
  logic [11:0]                entry_length [SEGMENT_SLOTS];
  logic [23:0]                entry_tail   [SEGMENT_SLOTS];
  logic                       entry_fresh  [SEGMENT_SLOTS];
  logic [16:0]                entry_start  [SEGMENT_SLOTS];
  logic [STATE_BITS-1:0]      entry_state  [SEGMENT_SLOTS];

  logic [SEGMENT_BITS-1:0]    head;
  logic [SEGMENT_BITS-1:0]    tail;
  entry_set_t                 head_select;
  logic                       free_now;

  logic                       head_udp;
  logic                       match_found;

  // write register, searchable until its store write is made
  logic                       write_pending;
  logic                       write_done;
  logic                       write_latest;
  logic [7:0]                 write_flow;
  logic [31:0]                write_expected;
  logic [2:0]                 write_hint;
  logic [16:0]                write_offset;
  logic [23:0]                write_tail;
  logic [STATE_BITS-1:0]      write_state;

  logic [FLOWS-1:0]           flow_valid;
  logic [15:0]                flow_row;
  logic                       flow_written;

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic          accept;
  logic          syncing;
  logic          in_segment;
  logic          port_clk;
  logic          port_valid;
  logic          port_first;
  logic [255:0]  port_data;
  logic [5:0]    port_count;
  logic          port_last;
  logic [7:0]    port_flow;
  logic          port_dir;
  logic [31:0]   port_seq;
  logic [2:0]    port_hint;

  logic [5:0] in_count;

  assign accept = in_tvalid && in_tready;

  // tkeep is contiguous from bit 0, so the count is where its ones end.
  always_comb begin
    in_count = '0;
    for (int i = 0; i < LANES - 1; i++) begin
      if (in_tkeep[i] && !in_tkeep[i+1]) begin
        in_count = in_count | 6'(i + 1);
      end
    end
    if (in_tkeep[LANES-1]) begin
      in_count = 6'd32;
    end
  end

  ame_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_tdata;
    port_count <= in_count;
    port_last <= in_tlast;
    port_flow <= in_flow;
    port_dir  <= in_dir;
    port_seq  <= in_seq;
    port_hint <= in_hint;
  end

  // After a reset the lane may be in mid-segment, so beats are dropped up to
  // and including the first tlast.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      syncing    <= 1'b1;
      in_segment <= 1'b0;
    end else begin
      port_valid <= accept && !syncing;
      if (accept) begin
        port_first <= !in_segment;
        in_segment <= !in_tlast;
        if (in_tlast) begin
          syncing <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ready, with room held for every beat and segment accepted
  // ==========================================================================
  logic [3:0]       segments_held;
  logic [3:0]       segments_held_next;
  logic             take;
  logic             in_segment_next;
  logic             beat_room_next;
  logic             ready_other;
  logic             ready_entry;
  logic             ready_entry_early;
  logic             early_ready;
  logic             released_early;
  logic             entry_chosen;
  logic [3:0]       segments_chosen;
  logic [1:0][4:0]  ready_choice;
  logic [4:0]       ready_chosen;

  assign take = accept && !syncing;

  assign segments_held_next = segments_held + 4'(take && !in_segment) - 4'(free_now && !released_early);
  assign in_segment_next    = accept ? !in_tlast : in_segment;

  // The beat buffer's free slots are counted from its registers, so the
  // beat at the lookup stage and the one taken now are still to be written.
  always_comb begin
    case ({port_valid, take})
      2'b00:   beat_room_next = beat_room[0];
      2'b11:   beat_room_next = beat_room[2];
      default: beat_room_next = beat_room[1];
    endcase
  end

  assign ready_other       = !(accept && in_tlast) && beat_room_next;
  assign ready_entry       = in_segment_next || segments_held_next < 4'(SEGMENT_SLOTS);
  assign ready_entry_early = in_segment_next || segments_held_next <= 4'(SEGMENT_SLOTS);

  // The builder's retire of the head entry counts it free a cycle before
  // its release, when nothing can hold its write-back load in the next
  // cycle: no segment of the flow reads the entry port then, and the write
  // register is free. A segment taken on that count is allocated a cycle
  // after the load.
  assign early_ready   = build_segment == head
                      && |(head_select & entry_valid & entry_stated)
                      && (head_udp || (!match_found && (!write_pending || write_done)));

  // The builder's retire comes late in the cycle, so it only picks between
  // values worked out without it, in a select module of its own. Each value
  // is {entry ready, segments_held}. The buffer's room comes as late, from
  // the walkers' finishes, so it is applied behind the pick.
  always_comb begin
    ready_choice[0] = {ready_entry, segments_held_next};
    if (early_ready) begin
      ready_choice[1] = {ready_entry_early, segments_held_next - 4'd1};
    end else begin
      ready_choice[1] = ready_choice[0];
    end
  end

  ame_late_pick #(
    .WIDTH (5)
  ) u_ready_select (
    .choice (ready_choice),
    .select (retire_valid),
    .chosen (ready_chosen)
  );

  assign {entry_chosen, segments_chosen} = ready_chosen;

  always_ff @(posedge clk) begin
    if (rst) begin
      segments_held <= '0;
      in_tready     <= 1'b0;
    end else begin
      segments_held <= segments_chosen;
      in_tready     <= ready_other && entry_chosen;
    end
  end

  always_ff @(posedge clk) begin
    released_early <= retire_valid && early_ready;
  end

  // ==========================================================================
  // Lookup stage: beat out, entry allocated, store read, buffer search
  // ==========================================================================
  logic [SEGMENT_BITS-1:0] current_segment;
  logic [SEGMENT_BITS-1:0] port_segment;
  logic [SEGMENT_BITS-1:0] tail_after;
  logic [5:0]              current_index;
  logic                    current_http;
  logic [15:0]             current_tail;
  logic [2:0]              port_unit;
  logic [1:0]              rotation;
  logic                    port_udp;
  logic                    port_read;
  logic                    allocate;
  logic                    last_write;
  logic [11:0]             port_length;
  logic [23:0]             port_tail;
  logic [4:0]              last_byte;
  logic [LANES/4-1:0]      last_word;
  logic [31:0]             high_word;
  logic [31:0]             low_word;
  logic [63:0]             tail_window;
  entry_set_t              match;
  logic [SEGMENT_BITS-1:0] match_index;
  logic                    write_hit;

  assign port_udp  = port_hint == HINT_DNS_UDP;
  assign allocate  = port_valid && port_first;
  assign port_read = allocate && !port_udp;
  assign last_write = port_valid && port_last;

  // A UDP query takes the next DNS walker in turn, a TCP flow always the same.
  always_comb begin
    case (port_hint)
      HINT_HTTP:    port_unit = UNIT_HTTP;
      HINT_TLS:     port_unit = UNIT_TLS;
      HINT_DNS_UDP: port_unit = {1'b0, rotation};
      HINT_DNS_TCP: port_unit = 3'(port_flow % 8'd3);
      HINT_NONE:    port_unit = UNIT_NONE;
      default:      port_unit = UNIT_NONE;
    endcase
  end

  assign beat_valid   = port_valid;
  assign beat_data    = port_data;
  assign beat_count   = port_count;
  assign beat_first   = port_first;
  assign beat_last    = port_last;
  assign beat_http    = port_first ? port_hint == HINT_HTTP : current_http;
  assign beat_segment = port_segment;
  assign beat_index   = port_first ? 6'd0 : current_index;

  assign hand_valid   = allocate && port_unit != UNIT_NONE;
  assign hand_unit    = port_unit;
  assign hand_segment = tail;

  // segment length and last three bytes at the last beat
  assign port_length = {beat_index, 5'd0} + 12'(port_count);

  // The word of the last byte and the word below it are picked one-hot,
  // then three bytes by the last byte's place in its word. Below word 0
  // stand the last two bytes of the previous beat, and a beat of one byte or
  // none counts as one byte.
  always_comb begin
    last_byte = (port_count == 6'd0) ? 5'd0 : 5'(port_count - 6'd1);
    for (int w = 0; w < LANES / 4; w++) begin
      last_word[w] = last_byte[4:2] == 3'(w);
    end

    high_word = '0;
    low_word  = last_word[0] ? {current_tail, 16'd0} : 32'd0;
    for (int w = 0; w < LANES / 4; w++) begin
      high_word = high_word | (last_word[w] ? port_data[32*w +: 32] : 32'd0);
    end
    for (int w = 1; w < LANES / 4; w++) begin
      low_word = low_word | (last_word[w] ? port_data[32*(w-1) +: 32] : 32'd0);
    end

    tail_window = {high_word, low_word};
    port_tail   = tail_window[8*(32'(last_byte[1:0]) + 2) +: 24];
  end

  // The beat's segment entry is registered at the port, so the beat buffer's
  // slot writes and their clock gates do not wait for the first flag. A
  // first beat takes the entry that the tail reaches in that cycle.
  assign tail_after = (tail == SEGMENT_BITS'(LAST_SLOT)) ? '0 : tail + 1'b1;

  always_ff @(posedge clk) begin
    if (accept) begin
      if (in_segment) begin
        port_segment <= allocate ? tail : current_segment;
      end else begin
        port_segment <= allocate ? tail_after : tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
    end else begin
      if (port_valid) begin
        current_tail  <= port_tail[23:8];
        current_index <= beat_index + 6'd1;
        if (port_first) begin
          current_segment <= tail;
          current_http    <= port_hint == HINT_HTTP;
        end
      end
      if (hand_valid && port_udp) begin
        rotation <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
      end
    end
  end

  assign segment_event = port_valid && port_last;

  // Only the newest entry of a flow is marked latest, so the search finds at
  // most one entry, and that entry is the one whose parts are newest.
  always_comb begin
    for (int i = 0; i < SEGMENT_SLOTS; i++) begin
      match[i] = entry_valid[i] && entry_latest[i] && entry_flow[i] == port_flow;
    end
    match_found = port_read && |match;
    match_index = tail;
    for (int i = 0; i < SEGMENT_SLOTS; i++) begin
      if (match[i]) begin
        match_index = SEGMENT_BITS'(i);
      end
    end
  end

  // An entry leaves at its write-back load, so until the store write is made
  // the write register stands in for it.
  assign write_hit = port_read && write_pending && write_latest && write_flow == port_flow;

  // ==========================================================================
  // Read stage: store data, fields of the older entry of the flow
  // ==========================================================================
  logic                    read_valid;
  logic                    read_first;
  logic                    read_single;
  logic                    read_udp;
  logic                    read_http;
  logic                    read_tail_write;
  logic [SEGMENT_BITS-1:0] read_segment;
  logic [7:0]              read_flow;
  logic                    read_dir;
  logic [2:0]              read_unit;
  logic [31:0]             read_seq;
  logic [2:0]              read_hint;
  logic                    read_written;
  logic [23:0]             read_head;
  logic [5:0]              read_head_count;
  logic [23:0]             read_tail;
  logic                    read_linked;
  logic                    read_write_hit;
  entry_set_t              read_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      read_tail_write <= 1'b0;
    end else begin
      read_valid      <= port_valid;
      read_tail_write <= last_write && port_length >= 12'd3;
    end
    read_first      <= port_first;
    read_single     <= port_first && port_last;
    read_udp        <= port_udp;
    read_http       <= port_hint == HINT_HTTP;
    read_segment    <= beat_segment;
    read_flow       <= port_flow;
    read_dir        <= port_dir;
    read_unit       <= port_unit;
    read_seq        <= port_seq;
    read_hint       <= port_hint;
    read_written    <= flow_written;
    read_head       <= port_data[23:0];
    read_head_count <= port_count;
    read_tail       <= port_tail;
    read_linked     <= match_found;
    read_write_hit  <= write_hit;
    read_match      <= match;
  end

  // ==========================================================================
  // Entry read port, shared by the read stage and the write-back
  // ==========================================================================
  // A segment with an older entry of its flow reads that entry at the read
  // stage, and a write-back load in the same cycle waits for the next. The
  // older entry's fields are final here: its last beat and its select lie at
  // least one cycle back. Its parse state is final only once its unit's
  // result has come, and a later result is passed on to the newer entry.
  entry_set_t              access_select;
  logic [7:0]              access_flow;
  logic [31:0]             access_seq;
  logic [11:0]             access_length;
  logic [2:0]              access_hint;
  logic [16:0]             access_start;
  logic [23:0]             access_tail;
  logic [STATE_BITS-1:0]   access_state;
  logic [31:0]             access_expected;
  logic [16:0]             access_offset;

  assign access_select = read_linked ? read_match : head_select;

  always_comb begin
    access_flow   = '0;
    access_seq    = '0;
    access_length = '0;
    access_hint   = '0;
    access_start  = '0;
    access_tail   = '0;
    access_state  = '0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      access_flow   = access_flow | (access_select[e] ? entry_flow[e] : '0);
      access_seq    = access_seq | (access_select[e] ? entry_seq[e] : '0);
      access_length = access_length | (access_select[e] ? entry_length[e] : '0);
      access_hint   = access_hint | (access_select[e] ? entry_hint[e] : '0);
      access_start  = access_start | (access_select[e] ? entry_start[e] : '0);
      access_tail   = access_tail | (access_select[e] ? entry_tail[e] : '0);
      access_state  = access_state | (access_select[e] ? entry_state[e] : '0);
    end
  end

  assign access_expected = access_seq + 32'(access_length);
  assign access_offset   = offset_add(access_start, access_length);

  // ==========================================================================
  // Select stage: continuity and the restored context
  // ==========================================================================
  logic                    select_valid;
  logic                    select_first;
  logic                    select_single;
  logic                    select_udp;
  logic                    select_http;
  logic [SEGMENT_BITS-1:0] select_segment;
  logic                    select_written;
  logic                    select_pred_found;
  logic [23:0]             select_head;
  logic [5:0]              select_head_count;
  logic                    select_count_hit;
  logic                    restore_write;
  logic                    restore_clk;
  logic [31:0]             read_expected;
  logic [2:0]              read_source_hint;
  logic [16:0]             read_offset;
  logic [23:0]             read_source_tail;
  logic                    source_match;
  logic [16:0]             source_offset;
  logic [23:0]             source_tail;
  logic                    written;
  logic                    continuing;
  logic [16:0]             start_offset;
  logic [23:0]             carry;
  logic [23:0]             short_tail;

  assign restore_write = read_valid && read_first && !read_udp;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_first      <= read_first;
    select_single     <= read_single;
    select_udp        <= read_udp;
    select_http       <= read_http;
    select_segment    <= read_segment;
    select_written    <= read_written;
    select_pred_found <= read_linked || read_write_hit;
    select_head       <= read_head;
    select_head_count <= read_head_count;
    select_count_hit  <= match_count_hit;
  end

  ame_clock_gate u_restore_gate (
    .clk       (clk),
    .enable    (restore_write),
    .scan_en   (scan_en),
    .gated_clk (restore_clk)
  );

  // The older entry of the flow, else the write register, else the store
  // word below the parse state as context_t, compared with the new
  // descriptor before it is registered.
  always_comb begin
    if (read_linked) begin
      read_expected    = access_expected;
      read_source_hint = access_hint;
      read_offset      = access_offset;
      read_source_tail = access_tail;
    end else if (read_write_hit) begin
      read_expected    = write_expected;
      read_source_hint = write_hint;
      read_offset      = write_offset;
      read_source_tail = write_tail;
    end else begin
      {read_source_tail, read_offset, read_source_hint, read_expected} = context_read[75:0];
    end
  end

  always_ff @(posedge restore_clk) begin
    source_match  <= read_expected == read_seq && read_source_hint == read_hint;
    source_offset <= read_offset;
    source_tail   <= read_source_tail;
  end

  always_comb begin
    written      = select_pred_found || select_written;
    continuing   = !select_udp && written && source_match;
    start_offset = continuing ? source_offset : 17'd0;
    carry        = continuing ? source_tail : 24'd0;

    // last three bytes of a segment shorter than three bytes
    if (select_head_count == 6'd1) begin
      short_tail = {select_head[7:0], carry[23:8]};
    end else begin
      short_tail = {select_head[15:0], carry[23:16]};
    end
  end

  assign restart_event = select_valid && select_first && !select_udp && written && !continuing;

  // ==========================================================================
  // Walker input stage: carried bytes
  // ==========================================================================
  logic walker_valid;
  logic walker_first;
  logic walker_count_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_valid <= 1'b0;
    end else begin
      walker_valid <= select_valid;
    end
    walker_first     <= select_first;
    walker_count_hit <= select_count_hit;
    edge_http        <= select_http;
    edge_head        <= select_head;
    edge_head_count  <= select_head_count;
    edge_carry       <= carry;
    if (!continuing) begin
      edge_carry_count <= 2'd0;
    end else if (source_offset >= 17'd3) begin
      edge_carry_count <= 2'd3;
    end else begin
      edge_carry_count <= source_offset[1:0];
    end
  end

  assign edge_valid  = walker_valid && walker_first;
  assign count_event = walker_valid && (walker_count_hit || (walker_first && edge_count_hit));

  // ==========================================================================
  // Parse state results, registered on arrival with a one-hot entry
  // ==========================================================================
  logic                    result_valid  [UNITS];
  entry_set_t              result_target [UNITS];
  logic [STATE_BITS-1:0]   result_value  [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_result
    logic                  arrived;
    logic                  result_clk;
    entry_set_t            target;
    logic [STATE_BITS-1:0] value;

    always_ff @(posedge clk) begin
      if (rst) begin
        arrived <= 1'b0;
      end else begin
        arrived <= state_valid[u];
      end
    end

    ame_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (state_valid[u]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      target <= entry_select(state_segment[u]);
      value  <= state_value[u];
    end

    assign result_valid[u]  = arrived;
    assign result_target[u] = target;
    assign result_value[u]  = value;
  end

  // ==========================================================================
  // Entry fields, one clock gate a group
  // ==========================================================================
  logic                    select_write;
  logic                    short_write;
  logic [23:0]             tail_next;
  logic [STATE_BITS-1:0]   restore_state;
  entry_set_t              result_landed;

  assign select_write = select_valid && select_first;
  assign short_write  = select_write && select_single && !select_udp && select_head_count < 6'd3;

  // Offset 65,535 in the first beat, registered at select for the HTTP
  // scanner, which takes it with that beat a cycle later, where the unit
  // view comes too late for the compare.
  always_ff @(posedge clk) begin
    if (select_write) begin
      first_limit      <= !start_offset[16] && &start_offset[15:5];
      first_limit_lane <= ~start_offset[4:0];
    end
  end

  // An entry without a unit keeps an empty parse state.
  always_comb begin
    if (read_unit == UNIT_NONE) begin
      restore_state = '0;
    end else if (read_linked) begin
      restore_state = access_state;
    end else if (read_write_hit) begin
      restore_state = write_state;
    end else begin
      restore_state = context_read[CONTEXT_BITS-1 -: STATE_BITS];
    end
  end

  // A tail of three bytes or more is written at the read stage of the last
  // beat, a shorter one at select. The two never meet in one cycle, because
  // the lane holds tready low for a cycle after every tlast.
  assign tail_next = short_write ? short_tail : read_tail;

  for (genvar e = 0; e < SEGMENT_SLOTS; e++) begin : g_entry
    logic                    here_allocate;
    logic                    here_last;
    logic                    here_select;
    logic                    here_tail;
    logic                    here_restore;
    logic [UNITS-1:0]        here_result;
    logic [UNITS-1:0]        here_own;
    logic                    allocate_clk;
    logic                    tail_clk;
    logic                    select_clk;
    logic                    state_clk;
    logic                    length_clk;
    logic [STATE_BITS-1:0]   state_next;
    logic [7:0]              flow;
    logic                    dir;
    logic [31:0]             seq;
    logic [2:0]              hint;
    logic [2:0]              unit;
    logic                    udp;
    logic [SEGMENT_BITS-1:0] origin;
    logic [11:0]             length;
    logic [23:0]             tail_bytes;
    logic                    fresh;
    logic [16:0]             start;
    logic [STATE_BITS-1:0]   state;

    assign here_allocate = allocate && tail == SEGMENT_BITS'(e);
    assign here_last     = last_write && beat_segment == SEGMENT_BITS'(e);
    assign here_select   = select_write && select_segment == SEGMENT_BITS'(e);
    assign here_tail     = (read_tail_write && read_segment == SEGMENT_BITS'(e))
                        || (short_write && select_segment == SEGMENT_BITS'(e));
    assign here_restore  = restore_write && read_segment == SEGMENT_BITS'(e);

    // its own result, or its origin's while it waits for that
    for (genvar u = 0; u < UNITS; u++) begin : g_result
      assign here_result[u] = result_valid[u] && (result_target[u][e]
                           || (entry_waiting[e] && result_target[u][origin]));
      assign here_own[u]    = result_valid[u] && result_target[u][e];
    end

    assign result_landed[e] = |here_own;

    // descriptor at allocation
    ame_clock_gate u_allocate_gate (
      .clk       (clk),
      .enable    (here_allocate),
      .scan_en   (scan_en),
      .gated_clk (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      flow   <= port_flow;
      dir    <= port_dir;
      seq    <= port_seq;
      hint   <= port_hint;
      unit   <= port_unit;
      udp    <= port_udp;
      origin <= match_found ? match_index : SEGMENT_BITS'(e);
    end

    // length at the last beat
    ame_clock_gate u_length_gate (
      .clk       (clk),
      .enable    (here_last),
      .scan_en   (scan_en),
      .gated_clk (length_clk)
    );

    always_ff @(posedge length_clk) begin
      length <= port_length;
    end

    // tail bytes
    ame_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (here_tail),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_bytes <= tail_next;
    end

    // start offset at select
    ame_clock_gate u_select_gate (
      .clk       (clk),
      .enable    (here_select),
      .scan_en   (scan_en),
      .gated_clk (select_clk)
    );

    always_ff @(posedge select_clk) begin
      fresh <= !continuing;
      start <= start_offset;
    end

    // Parse state: restored from the store or copied from the older entry
    // of the flow at the read stage, then its unit's result. The origin's
    // result, when it comes later, replaces the copy, and takes priority over
    // it in the same cycle.
    always_comb begin
      state_next = '0;
      for (int u = 0; u < UNITS; u++) begin
        state_next = state_next | (here_result[u] ? result_value[u] : '0);
      end
      if (!(|here_result)) begin
        state_next = restore_state;
      end
    end

    ame_clock_gate u_state_gate (
      .clk       (clk),
      .enable    (here_restore || |here_result),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state <= state_next;
    end

    assign entry_flow[e]   = flow;
    assign entry_dir[e]    = dir;
    assign entry_seq[e]    = seq;
    assign entry_hint[e]   = hint;
    assign entry_unit[e]   = unit;
    assign entry_udp[e]    = udp;
    assign entry_origin[e] = origin;
    assign entry_length[e] = length;
    assign entry_tail[e]   = tail_bytes;
    assign entry_fresh[e]  = fresh;
    assign entry_start[e]  = start;
    assign entry_state[e]  = state;
  end

  // ==========================================================================
  // Unit views
  // ==========================================================================
  // A view takes its parse state from the segment's own entry. Its unit has
  // returned the origin's result before it starts this segment, and a
  // result returned last cycle is not yet in the entry, so it is passed
  // around while the segment waits for it.
  for (genvar u = 0; u < UNITS; u++) begin : g_view
    entry_set_t              select;
    entry_set_t              origin_select;
    logic [SEGMENT_BITS-1:0] origin;
    logic                    waiting;
    logic                    ready;
    logic                    udp;
    logic                    dir;
    logic                    fresh;
    logic [16:0]             start;
    logic [STATE_BITS-1:0]   state;
    logic                    bypass;

    assign select = entry_select(view_segment[u]);

    always_comb begin
      origin = '0;
      ready  = 1'b0;
      udp    = 1'b0;
      dir    = 1'b0;
      fresh  = 1'b0;
      start  = '0;
      state  = '0;
      for (int e = 0; e < SEGMENT_SLOTS; e++) begin
        origin = origin | (select[e] ? entry_origin[e] : '0);
        state  = state | (select[e] ? entry_state[e] : '0);
        ready  = ready || (select[e] && entry_ready[e]);
        udp    = udp || (select[e] && entry_udp[e]);
        dir    = dir || (select[e] && entry_dir[e]);
        fresh  = fresh || (select[e] && entry_fresh[e]);
        start  = start | (select[e] ? entry_start[e] : '0);
      end
      origin_select = entry_select(origin);
    end

    assign waiting = |(select & entry_waiting);
    assign bypass  = result_valid[u] && waiting && |(result_target[u] & origin_select);

    // fields in the order of unit_view_t
    assign view[u] = {ready, udp, dir, fresh, origin, start, bypass ? result_value[u] : state};
  end

  // ==========================================================================
  // Builder view, registered for this segment and the next
  // ==========================================================================
  // The builder moves on in the cycle after a retire, so it keeps its own
  // view register and loads it with the next segment's view at a retire.
  // Both values it picks from are formed here ahead of its register. Each
  // view takes this cycle's ready, length and received updates, so it
  // equals the entry in the cycle it is used. A segment allocated in this
  // cycle is seen a cycle later, which costs nothing, since it is not ready
  // before its select.
  build_view_t              view_after;
  build_view_t              here_next;
  logic                     freed_last;
  logic [SEGMENT_BITS-1:0]  freed_entry;
  logic                     moved;
  logic [SEGMENT_BITS-1:0]  build_after;
  entry_set_t               build_select;
  entry_set_t               after_select;
  entry_set_t               beyond_select;
  entry_set_t               target_select;
  entry_set_t               later_select;
  entry_set_t               entry_plain;
  entry_set_t               entry_empty;
  entry_set_t               entry_piece;
  logic                     piece_built;
  logic                     empty_new;
  logic [SEGMENT_BITS-1:0]  empty_index;
  logic                     skip_found;
  logic                     skip_held;
  logic                     skip;
  logic                     skip_last;
  logic                     next_later;
  build_view_t              later_view;
  logic                     later_valid;
  logic                     later_udp;
  logic [7:0]               later_flow;
  logic [2:0]               after_unit;
  build_view_t              after_view;
  logic [UNITS-1:0]         here_unit_select;
  logic [UNITS-1:0]         after_unit_next;
  logic [UNITS-1:0]         after_unit_select;
  logic [UNITS-1:0]         later_unit_select;

  assign build_after   = (build_segment == SEGMENT_BITS'(LAST_SLOT)) ? '0 : build_segment + 1'b1;
  assign build_select  = entry_select(build_segment);
  assign after_select  = {build_select[SEGMENT_SLOTS-2:0], build_select[LAST_SLOT]};
  assign beyond_select = {after_select[SEGMENT_SLOTS-2:0], after_select[LAST_SLOT]};

  // An HTTP segment whose scan gave no field event is shown to the builder
  // as one without a unit, since the scanner never shows a head for it. The
  // flag is set a cycle after the scanner's report, and the builder's own
  // view drops the unit in that cycle, so the builder holds no HTTP unit for
  // the segment by the time the scanner's next slot can show a head.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_empty <= '0;
      entry_piece <= '0;
      empty_new   <= 1'b0;
    end else begin
      if (allocate) begin
        entry_empty[tail] <= 1'b0;
        entry_piece[tail] <= 1'b0;
      end
      if (empty_valid) begin
        entry_empty[empty_segment] <= 1'b1;
        entry_piece[empty_segment] <= empty_tail;
      end
      empty_new <= empty_valid;
    end
    empty_index <= empty_segment;
  end

  // A finished segment without a unit right behind the one in build is
  // built at that one's retire, and the builder moves on past it. The
  // builder registers the test in its target segment, and the test is held
  // off while either segment is the head entry, because the head is then
  // built and waits for its write-back.
  always_comb begin
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      entry_plain[e] = entry_valid[e] && entry_received[e] && entry_ready[e]
                    && (entry_unit[e] == UNIT_NONE || entry_empty[e]);
    end
  end

  // The builder writes the tail of one passed segment at a time, so a
  // segment with a tail alone is not skipped behind another one.
  assign piece_built = |(build_select & entry_piece);
  assign skip_found  = |(after_select & entry_plain & ~(entry_piece & {SEGMENT_SLOTS{piece_built}}))
                    && !(|(head_select & (after_select | beyond_select)));
  assign skip        = skip_held && !moved;

  // the passed segment with a tail alone
  always_comb begin
    build_piece_flow   = '0;
    build_piece_length = '0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      build_piece_flow   = build_piece_flow | (after_select[e] ? entry_flow[e] : '0);
      build_piece_length = build_piece_length | (after_select[e] ? entry_length[e][4:0] : '0);
    end
  end

  assign build_piece_here = piece_built;
  assign build_piece_skip = skip && |(after_select & entry_piece);

  always_ff @(posedge clk) begin
    if (rst) begin
      skip_held <= 1'b0;
      skip_last <= 1'b0;
    end else begin
      skip_held <= skip_found;
      skip_last <= skip;
    end
  end

  // segment that a retire moves the builder to, and the one after it
  assign target_select = entry_select(build_target);
  assign later_select  = {target_select[SEGMENT_SLOTS-2:0], target_select[LAST_SLOT]};

  function automatic build_view_t entry_view(input entry_set_t select, input logic [SEGMENT_BITS-1:0] index);
    logic here_last;
    logic here_select;

    here_last   = last_write && beat_segment == index;
    here_select = select_write && select_segment == index;

    entry_view            = '0;
    entry_view.valid      = |(select & entry_valid);
    entry_view.ready      = |(select & entry_ready) || here_select;
    entry_view.received   = |(select & entry_received) || here_last;
    entry_view.finished   = entry_view.received && entry_view.ready;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      entry_view.fresh      = entry_view.fresh || (select[e] && entry_fresh[e]);
      entry_view.length     = entry_view.length | (select[e] ? entry_length[e] : '0);
      entry_view.udp        = entry_view.udp || (select[e] && entry_udp[e]);
      entry_view.unit       = entry_view.unit | (select[e] ? (entry_empty[e] ? UNIT_NONE : entry_unit[e]) : '0);
      entry_view.flow       = entry_view.flow | (select[e] ? entry_flow[e] : '0);
      entry_view.dir        = entry_view.dir || (select[e] && entry_dir[e]);
      entry_view.seq        = entry_view.seq | (select[e] ? entry_seq[e] : '0);
    end
    if (here_select) begin
      entry_view.fresh = !continuing;
    end
    if (here_last) begin
      entry_view.length = port_length;
    end
  endfunction

  // The builder keeps its unit one-hot, since it selects every event field
  // of the cycle. The units of the two segments after it are kept one-hot
  // here, for the builder's first read of the next segment, which is named a
  // cycle ahead.
  always_comb begin
    after_unit  = '0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      after_unit  = after_unit | (target_select[e] ? (entry_empty[e] ? UNIT_NONE : entry_unit[e]) : '0);
    end
  end

  always_comb begin
    after_view = entry_view(target_select, build_target);
  end

  always_comb begin
    later_view = '0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      later_view.udp  = later_view.udp || (later_select[e] && entry_udp[e]);
      later_view.unit = later_view.unit | (later_select[e] ? (entry_empty[e] ? UNIT_NONE : entry_unit[e]) : '0);
      later_view.flow = later_view.flow | (later_select[e] ? entry_flow[e] : '0);
    end
  end

  // The view of the segment being built needs no select. The builder's
  // register takes the next segment's view at a retire, and this cycle's
  // writes to its entry are applied to that register's value. An
  // allocation is seen a cycle late from the read stage, and a release from
  // a register, as both would be seen from the entry.
  always_comb begin
    here_next = build_view;
    if (read_valid && read_first && read_segment == build_segment) begin
      here_next.valid      = 1'b1;
      here_next.ready      = 1'b0;
      here_next.received   = read_single;
      here_next.udp        = read_udp;
      here_next.unit       = read_unit;
      here_next.flow       = read_flow;
      here_next.dir        = read_dir;
      here_next.seq        = read_seq;
    end
    if (freed_last && freed_entry == build_segment) begin
      here_next.valid = 1'b0;
    end
    if (select_write && select_segment == build_segment) begin
      here_next.ready = 1'b1;
      here_next.fresh = !continuing;
    end
    if (last_write && beat_segment == build_segment) begin
      here_next.received = 1'b1;
      here_next.length   = port_length;
    end
    if (empty_new && empty_index == build_segment) begin
      here_next.unit = UNIT_NONE;
    end
    here_next.finished = here_next.received && here_next.ready;
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      here_unit_select[u] = here_next.unit == 3'(u);
      after_unit_next[u]  = after_unit == 3'(u);
    end
  end

  // Only the flags are reset, since no field is used while its segment is
  // not valid.
  always_ff @(posedge clk) begin
    view_after <= after_view;
    for (int u = 0; u < UNITS; u++) begin
      after_unit_select[u] <= after_unit_next[u];
      later_unit_select[u] <= later_view.unit == 3'(u);
    end
    later_valid <= |(later_select & entry_valid);
    later_udp   <= later_view.udp;
    later_flow  <= later_view.flow;
    if (rst) begin
      view_after.valid    <= 1'b0;
      view_after.ready    <= 1'b0;
      view_after.received <= 1'b0;
      view_after.finished <= 1'b0;
      later_valid         <= 1'b0;
    end
  end

  // The registered retire has no reset, which keeps a gate out of the
  // builder's retire loop. The views' flags are reset, so the builder
  // retires nothing from the second cycle of a reset, and the engine's reset
  // lasts at least two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      freed_last <= 1'b0;
    end else begin
      freed_last <= free_now;
    end
    moved       <= retire_valid;
    freed_entry <= head;
  end

  assign build_view_here   = here_next;
  assign build_view_after  = after_view;
  assign build_unit_here   = here_unit_select;
  assign build_unit_after  = after_unit_next;

  assign build_skip        = skip_found;

  // The segment after next serves the carried bytes' read and the beat named
  // at a retire. The registered target view is a cycle old after a retire
  // and in the cycle in which the skip sets, and the later registers stand
  // in then.
  assign next_later        = moved || (skip && !skip_last);
  assign build_next_valid  = next_later ? later_valid : view_after.valid;
  assign build_next_udp    = next_later ? later_udp : view_after.udp;
  assign build_next_flow   = next_later ? later_flow : view_after.flow;
  assign build_next_select = next_later ? later_unit_select : after_unit_select;

  // ==========================================================================
  // Write-back in build order, one store write at a time
  // ==========================================================================
  // The head entry leaves at its write-back load, once it is built and holds
  // its unit's result, and the write register stands in for it until the
  // store write is made. A UDP entry leaves without a write.
  logic [SEGMENT_BITS-1:0] built_segment;
  logic [SEGMENT_BITS-1:0] built_skipped;
  logic                    head_ready;
  logic                    write_load;
  logic                    write_skip;
  logic                    write_clk;

  always_ff @(posedge clk) begin
    built_segment <= build_segment;
    built_skipped <= build_after;
  end

  assign head_select = entry_select(head);

  always_comb begin
    head_udp = 1'b0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      head_udp = head_udp || (head_select[e] && entry_udp[e]);
    end
  end

  assign head_ready = |(head_select & entry_valid & entry_stated)
                   && (|(head_select & entry_built) || (moved && built_segment == head));
  assign write_done = write_pending && !port_read;
  assign write_skip = head_ready && head_udp;
  assign write_load = head_ready && !head_udp && (!write_pending || write_done) && !read_linked;
  assign free_now   = write_skip || write_load;

  // A segment of the flow looked up in the cycle of the load takes the
  // entry, so the register is not the newest of its flow.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      if (write_load) begin
        write_pending <= 1'b1;
      end else if (write_done) begin
        write_pending <= 1'b0;
      end
    end
    if (write_load) begin
      write_latest <= |(head_select & entry_latest & ~(port_read ? match : '0));
    end else if (write_hit) begin
      write_latest <= 1'b0;
    end
  end

  ame_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_flow     <= access_flow;
    write_expected <= access_expected;
    write_hint     <= access_hint;
    write_offset   <= access_offset;
    write_tail     <= access_tail;
    write_state    <= access_state;
  end

  // Port reads take the store first. A write waits in its register.
  assign store_select  = port_read || write_pending;
  assign store_write   = !port_read;
  assign store_address = port_read ? port_flow : write_flow;
  assign context_write = {write_state, write_tail, write_offset, write_hint, write_expected};

  // ==========================================================================
  // Flow-valid vector, set at the store write
  // ==========================================================================
  // Each group of 16 flows has its own clock gate, so a bit only ORs in its
  // low address decode. The gate also opens for the reset.
  localparam int FLOW_GROUPS = FLOWS / 16;

  for (genvar g = 0; g < FLOW_GROUPS; g++) begin : g_flow
    logic        group_clk;
    logic [15:0] marked;

    ame_clock_gate u_flow_gate (
      .clk       (clk),
      .enable    (rst || (write_done && write_flow[7:4] == 4'(g))),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 16; i++) begin
        if (rst) begin
          marked[i] <= 1'b0;
        end else if (write_flow[3:0] == 4'(i)) begin
          marked[i] <= 1'b1;
        end
      end
    end

    assign flow_valid[16*g +: 16] = marked;
  end

  // row by the high address bits, then the bit
  always_comb begin
    flow_row = '0;
    for (int g = 0; g < FLOW_GROUPS; g++) begin
      flow_row = flow_row | ((port_flow[7:4] == 4'(g)) ? flow_valid[16*g +: 16] : 16'd0);
    end
    flow_written = flow_row[port_flow[3:0]];
  end

  // ==========================================================================
  // Entry status
  // ==========================================================================
  entry_set_t              tail_set;
  entry_set_t              latest_next;
  entry_set_t              origin_stated;
  logic [2:0]              match_unit;
  logic                    match_stated;
  logic                    waits;

  assign tail_set = entry_set_t'(1) << tail;

  always_comb begin
    latest_next = entry_latest;
    if (allocate) begin
      latest_next = (latest_next & ~tail_set) | (port_udp ? '0 : tail_set);
    end
    if (port_read) begin
      latest_next = latest_next & ~match;
    end
  end

  // A segment waits for its origin's result only when the same unit takes
  // both, since a segment of another unit starts a new stream.
  always_comb begin
    match_unit = '0;
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      match_unit       = match_unit | (match[e] ? entry_unit[e] : '0);
      origin_stated[e] = entry_stated[entry_origin[e]];
    end
    match_stated = |(match & entry_stated);
    waits        = match_found && !match_stated && match_unit == port_unit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid    <= '0;
      entry_latest   <= '0;
      entry_waiting  <= '0;
      entry_stated   <= '0;
      entry_built    <= '0;
      entry_received <= '0;
      entry_ready    <= '0;
      head           <= '0;
      tail           <= '0;
    end else begin
      entry_latest  <= latest_next;
      entry_waiting <= entry_waiting & ~origin_stated;
      entry_stated  <= entry_stated | result_landed;

      // allocation at the first beat
      if (allocate) begin
        entry_valid[tail]    <= 1'b1;
        entry_waiting[tail]  <= waits;
        entry_stated[tail]   <= port_udp || port_unit == UNIT_NONE;
        entry_built[tail]    <= 1'b0;
        entry_received[tail] <= 1'b0;
        entry_ready[tail]    <= 1'b0;
        tail                 <= tail_after;
      end

      if (last_write) begin
        entry_received[beat_segment] <= 1'b1;
      end

      if (select_write) begin
        entry_ready[select_segment] <= 1'b1;
      end

      if (moved) begin
        entry_built[built_segment] <= 1'b1;
      end
      if (moved && skip_last) begin
        entry_built[built_skipped] <= 1'b1;
      end

      // release in order
      if (free_now) begin
        entry_valid[head] <= 1'b0;
        head <= (head == SEGMENT_BITS'(LAST_SLOT)) ? '0 : head + 1'b1;
      end
    end
  end

  function automatic entry_set_t entry_select(input logic [SEGMENT_BITS-1:0] index);
    for (int e = 0; e < SEGMENT_SLOTS; e++) begin
      entry_select[e] = index == SEGMENT_BITS'(e);
    end
  endfunction

  function automatic logic [16:0] offset_add(input logic [16:0] offset, input logic [11:0] length);
    logic [17:0] sum;

    sum = 18'(offset) + 18'(length);
    offset_add = (sum[17] || sum[16]) ? 17'h10000 : sum[16:0];
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  buffer_overflow : assert property (@(posedge clk) disable iff (rst)
    !(allocate && entry_valid[tail]));

  pred_finished : assert property (@(posedge clk) disable iff (rst)
    !(read_linked && !(|(read_match & entry_received & entry_ready))));

  tail_once : assert property (@(posedge clk) disable iff (rst)
    !(read_tail_write && short_write));

  early_load : assert property (@(posedge clk) disable iff (rst)
    !(released_early && !free_now));

  result_once : assert property (@(posedge clk) disable iff (rst)
    !(|(result_landed & entry_stated)));

  skip_until_retire : assert property (@(posedge clk) disable iff (rst)
    !(skip_last && !skip && !moved));

endmodule
