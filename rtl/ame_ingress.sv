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
  input  logic [BEAT_BITS-1:0]                 beat_slot,

  // segment hand-out to the parse units
  output logic                                 hand_valid,
  output logic [2:0]                           hand_unit,
  output logic [SEGMENT_BITS-1:0]              hand_segment,

  // carried bytes for matches across the segment start
  output logic                                 edge_valid,
  output logic                                 edge_http,
  output logic [23:0]                          edge_carry,
  output logic [1:0]                           edge_carry_count,
  output logic [23:0]                          edge_head,
  output logic [5:0]                           edge_head_count,
  input  logic                                 edge_count_hit,
  input  logic                                 match_count_hit,

  // buffer releases
  input  logic                                 beat_freed,
  input  logic                                 http_freed,

  // events
  output logic                                 segment_event,
  output logic                                 count_event,
  output logic                                 restart_event,

  // flow stores
  output logic                                 store_select,
  output logic                                 store_write,
  output logic [7:0]                           store_address,
  output logic [CONTEXT_BITS-1:0]              context_write,
  output logic [CAPTURE_BITS-1:0]              capture_write,
  input  logic [CONTEXT_BITS-1:0]              context_read,
  input  logic [CAPTURE_BITS-1:0]              capture_read,

  // parse unit views
  input  logic [UNITS-1:0][SEGMENT_BITS-1:0]   view_segment,
  output unit_view_t [UNITS-1:0]               view,
  input  logic [READERS-1:0][SEGMENT_BITS-1:0] slot_segment,
  output logic [READERS-1:0][BEAT_BITS-1:0]    slot_first,

  // parse state results
  input  logic [UNITS-1:0]                     state_valid,
  input  logic [UNITS-1:0][SEGMENT_BITS-1:0]   state_segment,
  input  logic [UNITS-1:0][STATE_BITS-1:0]     state_value,

  // record builder
  input  logic [SEGMENT_BITS-1:0]              build_segment,
  output build_view_t                          build_view,
  output logic [CAPTURE_BITS-1:0]              build_capture,
  output logic                                 retire_allowed,
  input  logic                                 retire_valid,
  input  logic                                 retire_capture_valid,
  input  logic [CAPTURE_BITS-1:0]              retire_capture
);

  localparam int LAST_SLOT = SEGMENT_SLOTS - 1;

  // ==========================================================================
  // Write-back buffer, one entry per segment in arrival order
  // ==========================================================================
  logic [SEGMENT_SLOTS-1:0]   entry_valid;
  logic [7:0]                 entry_flow        [SEGMENT_SLOTS];
  logic                       entry_dir         [SEGMENT_SLOTS];
  logic [31:0]                entry_seq         [SEGMENT_SLOTS];
  logic [2:0]                 entry_hint        [SEGMENT_SLOTS];
  logic [2:0]                 entry_unit        [SEGMENT_SLOTS];
  logic [BEAT_BITS-1:0]       entry_slot        [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_udp;
  logic [SEGMENT_SLOTS-1:0]   entry_received;
  logic [11:0]                entry_length      [SEGMENT_SLOTS];
  logic [31:0]                entry_expected    [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_ready;
  logic [SEGMENT_SLOTS-1:0]   entry_fresh;
  logic [16:0]                entry_start       [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_pred_valid;
  logic [SEGMENT_BITS-1:0]    entry_pred        [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_held;
  logic [SEGMENT_SLOTS-1:0]   entry_finished;
  logic [16:0]                entry_offset      [SEGMENT_SLOTS];
  logic [23:0]                entry_tail        [SEGMENT_SLOTS];
  logic [STATE_BITS-1:0]      entry_state       [SEGMENT_SLOTS];
  logic [CAPTURE_BITS-1:0]    entry_capture     [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_built;
  logic [SEGMENT_SLOTS-1:0]   entry_written;
  logic [1:0]                 entry_age         [SEGMENT_SLOTS];
  logic [SEGMENT_SLOTS-1:0]   entry_older       [SEGMENT_SLOTS];

  logic [SEGMENT_BITS-1:0]    head;
  logic [SEGMENT_BITS-1:0]    tail;
  logic                       free_now;

  logic [FLOWS-1:0]           flow_valid;

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic          accept;
  logic          syncing;
  logic          in_segment;
  logic          accept_http;
  logic          port_clk;
  logic          port_valid;
  logic          port_first;
  logic [255:0]  port_data;
  logic [31:0]   port_keep;
  logic          port_last;
  logic [7:0]    port_flow;
  logic          port_dir;
  logic [31:0]   port_seq;
  logic [2:0]    port_hint;

  assign accept = in_tvalid && in_tready;

  ame_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_tdata;
    port_keep <= in_tkeep;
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
      port_valid  <= 1'b0;
      port_first  <= 1'b0;
      syncing     <= 1'b1;
      in_segment  <= 1'b0;
      accept_http <= 1'b0;
    end else begin
      port_valid <= accept && !syncing;
      if (accept) begin
        port_first <= !in_segment;
        in_segment <= !in_tlast;
        if (!in_segment) begin
          accept_http <= in_hint == HINT_HTTP;
        end
        if (in_tlast) begin
          syncing <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ready, with room held for every beat and segment accepted
  // ==========================================================================
  logic [4:0]  beats_held;
  logic [4:0]  beats_held_next;
  logic [3:0]  segments_held;
  logic [3:0]  segments_held_next;
  logic [3:0]  http_held;
  logic [3:0]  http_held_next;
  logic        take;
  logic        take_http;
  logic        in_segment_next;
  logic        http_next;

  assign take      = accept && !syncing;
  assign take_http = take && (in_segment ? accept_http : in_hint == HINT_HTTP);

  assign beats_held_next    = beats_held + 5'(take) - 5'(beat_freed);
  assign segments_held_next = segments_held + 4'(take && !in_segment) - 4'(free_now);
  assign http_held_next     = http_held + 4'(take_http) - 4'(http_freed);
  assign in_segment_next    = accept ? !in_tlast : in_segment;
  assign http_next          = (accept && !in_segment) ? in_hint == HINT_HTTP : accept_http;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_held    <= '0;
      segments_held <= '0;
      http_held     <= '0;
      in_tready     <= 1'b0;
    end else begin
      beats_held    <= beats_held_next;
      segments_held <= segments_held_next;
      http_held     <= http_held_next;
      in_tready     <= !(accept && in_tlast)
                    && beats_held_next < 5'(BEAT_SLOTS)
                    && (in_segment_next || segments_held_next < 4'(SEGMENT_SLOTS))
                    && ((in_segment_next && !http_next) || http_held_next < 4'(HTTP_SLOTS));
    end
  end

  // ==========================================================================
  // Lookup stage: beat out, entry allocated, store read
  // ==========================================================================
  logic [SEGMENT_BITS-1:0] current_segment;
  logic [5:0]              current_index;
  logic [31:0]             current_seq;
  logic                    current_http;
  logic [15:0]             current_tail;
  logic [5:0]              port_count;
  logic [2:0]              port_unit;
  logic [1:0]              rotation;
  logic                    port_udp;
  logic                    port_read;
  logic [11:0]             port_length;
  logic [31:0]             port_expected;
  logic [23:0]             port_tail;
  logic [7:0]              lane_byte [32];

  always_comb begin
    port_count = '0;
    for (int i = 0; i < LANES; i++) begin
      port_count = port_count + 6'(port_keep[i]);
      lane_byte[i] = port_data[8*i +: 8];
    end
  end

  assign port_udp  = port_hint == HINT_DNS_UDP;
  assign port_read = port_valid && port_first && !port_udp;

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
  assign beat_segment = port_first ? tail : current_segment;
  assign beat_index   = port_first ? 6'd0 : current_index;

  assign hand_valid   = port_valid && port_first && port_unit != UNIT_NONE;
  assign hand_unit    = port_unit;
  assign hand_segment = tail;

  // segment length, expected sequence and last three bytes at the last beat
  assign port_length   = {beat_index, 5'd0} + 12'(port_count);
  assign port_expected = (port_first ? port_seq : current_seq) + 32'(port_length);

  always_comb begin
    if (port_count >= 6'd3) begin
      port_tail = {lane_byte[5'(port_count - 6'd1)], lane_byte[5'(port_count - 6'd2)], lane_byte[5'(port_count - 6'd3)]};
    end else if (port_count == 6'd2) begin
      port_tail = {lane_byte[1], lane_byte[0], current_tail[15:8]};
    end else begin
      port_tail = {lane_byte[0], current_tail};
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
          current_seq     <= port_seq;
          current_http    <= port_hint == HINT_HTTP;
        end
      end
      if (hand_valid && port_udp) begin
        rotation <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
      end
    end
  end

  assign segment_event = port_valid && port_last;

  // ==========================================================================
  // Read stage: pred search, store data
  // ==========================================================================
  logic                    read_valid;
  logic                    read_first;
  logic                    read_udp;
  logic [SEGMENT_BITS-1:0] read_segment;
  logic [7:0]              read_flow;
  logic [31:0]             read_seq;
  logic [2:0]              read_hint;
  logic                    read_written;
  logic [23:0]             read_head;
  logic [5:0]              read_head_count;
  logic                    read_http;
  logic [SEGMENT_SLOTS-1:0] candidate;
  logic                    pred_found;
  logic [SEGMENT_BITS-1:0] pred_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_valid;
    end
    read_first      <= port_first;
    read_udp        <= port_udp;
    read_segment    <= tail;
    read_flow       <= port_flow;
    read_seq        <= port_seq;
    read_hint       <= port_hint;
    read_written    <= flow_valid[port_flow];
    read_head       <= port_data[23:0];
    read_head_count <= port_count;
    read_http       <= port_hint == HINT_HTTP;
  end

  // The newest older entry of the flow is the one no other candidate is
  // newer than.
  always_comb begin
    for (int i = 0; i < SEGMENT_SLOTS; i++) begin
      candidate[i] = entry_valid[i] && !entry_udp[i] && entry_flow[i] == read_flow
                  && SEGMENT_BITS'(i) != read_segment;
    end
    pred_found = 1'b0;
    pred_index = '0;
    for (int i = 0; i < SEGMENT_SLOTS; i++) begin
      if (candidate[i] && !(|(candidate & entry_older[i]))) begin
        pred_found = 1'b1;
        pred_index = SEGMENT_BITS'(i);
      end
    end
  end

  // ==========================================================================
  // Select stage: continuity and the restored context
  // ==========================================================================
  logic                    select_valid;
  logic                    select_first;
  logic                    select_udp;
  logic                    select_http;
  logic [SEGMENT_BITS-1:0] select_segment;
  logic [31:0]             select_seq;
  logic [2:0]              select_hint;
  logic                    select_written;
  logic                    select_pred_found;
  logic [SEGMENT_BITS-1:0] select_pred;
  logic [23:0]             select_head;
  logic [5:0]              select_head_count;
  logic                    select_count_hit;
  logic [75:0]             store_fields;
  logic [31:0]             source_expected;
  logic [2:0]              source_hint;
  logic [16:0]             source_offset;
  logic [23:0]             source_tail;
  logic                    written;
  logic                    continuing;
  logic [16:0]             start_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_first      <= read_first;
    select_udp        <= read_udp;
    select_http       <= read_http;
    select_segment    <= read_segment;
    select_seq        <= read_seq;
    select_hint       <= read_hint;
    select_written    <= read_written;
    select_pred_found <= pred_found && read_first && !read_udp;
    select_pred       <= pred_index;
    select_head       <= read_head;
    select_head_count <= read_head_count;
    select_count_hit  <= match_count_hit;
    if (read_valid && read_first && !read_udp) begin
      store_fields <= context_read[75:0];
    end
  end

  always_comb begin
    // store word below the parse state, as context_t
    if (select_pred_found) begin
      source_expected = entry_expected[select_pred];
      source_hint     = entry_hint[select_pred];
      source_offset   = entry_offset[select_pred];
      source_tail     = entry_tail[select_pred];
    end else begin
      {source_tail, source_offset, source_hint, source_expected} = store_fields;
    end
    written      = select_pred_found || select_written;
    continuing   = !select_udp && written && source_expected == select_seq && source_hint == select_hint;
    start_offset = continuing ? source_offset : 17'd0;
  end

  assign restart_event = select_valid && select_first && !select_udp && written && !continuing;

  // ==========================================================================
  // Walker input stage: carried bytes and the first finish
  // ==========================================================================
  logic                    walker_valid;
  logic                    walker_first;
  logic                    walker_udp;
  logic [SEGMENT_BITS-1:0] walker_segment;
  logic [16:0]             walker_start;
  logic                    walker_count_hit;
  logic [23:0]             walker_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_valid <= 1'b0;
    end else begin
      walker_valid <= select_valid;
    end
    walker_first     <= select_first;
    walker_udp       <= select_udp;
    walker_segment   <= select_segment;
    walker_start     <= start_offset;
    walker_count_hit <= select_count_hit;
    edge_http        <= select_http;
    edge_head        <= select_head;
    edge_head_count  <= select_head_count;
    edge_carry       <= continuing ? source_tail : 24'd0;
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

  // last three bytes of a segment shorter than three bytes
  always_comb begin
    if (edge_head_count == 6'd1) begin
      walker_tail = {edge_head[7:0], edge_carry[23:8]};
    end else begin
      walker_tail = {edge_head[15:0], edge_carry[23:16]};
    end
  end

  // ==========================================================================
  // Views
  // ==========================================================================
  for (genvar u = 0; u < UNITS; u++) begin : g_view
    logic [SEGMENT_BITS-1:0] index;
    logic [SEGMENT_BITS-1:0] origin;

    assign index  = view_segment[u];
    assign origin = entry_pred_valid[index] ? entry_pred[index] : index;

    // fields in the order of unit_view_t
    assign view[u] = {entry_ready[index], entry_udp[index], entry_dir[index],
                      entry_fresh[index], entry_start[index], entry_state[origin]};
  end

  for (genvar r = 0; r < READERS; r++) begin : g_slot
    assign slot_first[r] = entry_slot[slot_segment[r]];
  end

  always_comb begin
    logic [SEGMENT_BITS-1:0] origin;

    origin = entry_pred_valid[build_segment] ? entry_pred[build_segment] : build_segment;

    build_view.valid      = entry_valid[build_segment];
    build_view.ready      = entry_ready[build_segment];
    build_view.received   = entry_received[build_segment];
    build_view.finished   = entry_finished[build_segment];
    build_view.udp        = entry_udp[build_segment];
    build_view.fresh      = entry_fresh[build_segment];
    build_view.unit       = entry_unit[build_segment];
    build_view.flow       = entry_flow[build_segment];
    build_view.dir        = entry_dir[build_segment];
    build_view.seq        = entry_seq[build_segment];
    build_view.length     = entry_length[build_segment];
    build_view.first_slot = entry_slot[build_segment];
    build_capture         = entry_capture[origin];
  end

  // ==========================================================================
  // Store port: reads at the lookup stage, write-backs in free cycles
  // ==========================================================================
  context_t write_context;

  assign retire_allowed = !port_read;

  always_comb begin
    write_context.expected = entry_expected[build_segment];
    write_context.hint     = entry_hint[build_segment];
    write_context.offset   = entry_offset[build_segment];
    write_context.tail     = entry_tail[build_segment];
    write_context.state    = (entry_unit[build_segment] == UNIT_NONE) ? '0 : entry_state[build_segment];
  end

  assign store_select  = port_read || (retire_valid && !entry_udp[build_segment]);
  assign store_write   = !port_read;
  assign store_address = port_read ? port_flow : entry_flow[build_segment];
  assign context_write = write_context;
  assign capture_write = retire_capture;

  // ==========================================================================
  // Entry updates
  // ==========================================================================
  logic finish_late;
  logic finish_early;

  // A segment whose last beat came before its select finishes at the walker
  // input stage, any other one at its last beat.
  assign finish_early = walker_valid && walker_first && !walker_udp && entry_received[walker_segment];
  assign finish_late  = port_valid && port_last && !port_first && entry_ready[current_segment];

  assign free_now = entry_valid[head] && entry_built[head] && !entry_held[head]
                 && (entry_udp[head] || (entry_written[head] && entry_age[head] == 2'd2))
                 && !(read_valid && read_first && !read_udp && pred_found && pred_index == head)
                 && !(select_valid && select_pred_found && select_pred == head);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head        <= '0;
      tail        <= '0;
      flow_valid  <= '0;
    end else begin
      // allocation at the first beat
      if (port_valid && port_first) begin
        entry_valid[tail]      <= 1'b1;
        entry_flow[tail]       <= port_flow;
        entry_dir[tail]        <= port_dir;
        entry_seq[tail]        <= port_seq;
        entry_hint[tail]       <= port_hint;
        entry_unit[tail]       <= port_unit;
        entry_udp[tail]        <= port_udp;
        entry_slot[tail]       <= beat_slot;
        entry_received[tail]   <= 1'b0;
        entry_ready[tail]      <= 1'b0;
        entry_pred_valid[tail] <= 1'b0;
        entry_held[tail]       <= 1'b0;
        entry_finished[tail]   <= 1'b0;
        entry_built[tail]      <= 1'b0;
        entry_written[tail]    <= 1'b0;
        entry_age[tail]        <= '0;
        entry_older[tail]      <= '0;
        for (int i = 0; i < SEGMENT_SLOTS; i++) begin
          if (i != int'(tail)) begin
            entry_older[i][tail] <= entry_valid[i];
          end
        end
        tail <= (tail == SEGMENT_BITS'(LAST_SLOT)) ? '0 : tail + 1'b1;
      end

      // length and expected sequence at the last beat
      if (port_valid && port_last) begin
        entry_received[beat_segment] <= 1'b1;
        entry_length[beat_segment]   <= port_length;
        entry_expected[beat_segment] <= port_expected;
        if (port_length >= 12'd3) begin
          entry_tail[beat_segment] <= port_tail;
        end
      end

      // restored state
      if (read_valid && read_first && !read_udp) begin
        entry_state[read_segment] <= context_read[CONTEXT_BITS-1 -: STATE_BITS];
      end

      // select
      if (select_valid && select_first) begin
        entry_ready[select_segment]      <= 1'b1;
        entry_fresh[select_segment]      <= !continuing;
        entry_start[select_segment]      <= start_offset;
        entry_pred_valid[select_segment] <= select_pred_found;
        entry_pred[select_segment]       <= select_pred;
      end

      // new stream offset and tail
      if (finish_early) begin
        entry_finished[walker_segment] <= 1'b1;
        entry_offset[walker_segment]   <= offset_add(walker_start, entry_length[walker_segment]);
        if (entry_length[walker_segment] < 12'd3) begin
          entry_tail[walker_segment] <= walker_tail;
        end
      end
      if (finish_late) begin
        entry_finished[current_segment] <= 1'b1;
        entry_offset[current_segment]   <= offset_add(entry_start[current_segment], port_length);
      end

      // parse state results
      for (int u = 0; u < UNITS; u++) begin
        if (state_valid[u]) begin
          entry_state[state_segment[u]]      <= state_value[u];
        end
      end

      // write-back ages
      for (int i = 0; i < SEGMENT_SLOTS; i++) begin
        if (entry_written[i] && entry_age[i] != 2'd2) begin
          entry_age[i] <= entry_age[i] + 2'd1;
        end
      end

      // retire by the builder, with the store write in the same cycle
      if (retire_valid) begin
        entry_built[build_segment] <= 1'b1;
        if (!entry_udp[build_segment]) begin
          entry_written[build_segment]         <= 1'b1;
          flow_valid[entry_flow[build_segment]] <= 1'b1;
        end
        if (entry_pred_valid[build_segment]) begin
          entry_held[entry_pred[build_segment]] <= 1'b0;
        end
      end

      // hold the pred until this segment retires
      if (select_valid && select_pred_found) begin
        entry_held[select_pred] <= 1'b1;
      end

      // release in order
      if (free_now) begin
        entry_valid[head] <= 1'b0;
        head <= (head == SEGMENT_BITS'(LAST_SLOT)) ? '0 : head + 1'b1;
      end
    end
  end

  function automatic logic [16:0] offset_add(input logic [16:0] offset, input logic [11:0] length);
    logic [17:0] sum;

    sum = 18'(offset) + 18'(length);
    offset_add = (sum[17] || sum[16]) ? 17'h10000 : sum[16:0];
  endfunction

  // ==========================================================================
  // Captured field bytes, one clock gate an entry
  // ==========================================================================
  for (genvar e = 0; e < SEGMENT_SLOTS; e++) begin : g_capture
    logic gated_clk;
    logic restore;
    logic retire;

    assign restore = read_valid && read_first && !read_udp && read_segment == SEGMENT_BITS'(e);
    assign retire  = retire_valid && retire_capture_valid && build_segment == SEGMENT_BITS'(e);

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (restore || retire),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [CAPTURE_BITS-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= retire ? retire_capture : capture_read;
    end

    assign entry_capture[e] = stored;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  buffer_overflow : assert property (@(posedge clk) disable iff (rst)
    !(port_valid && port_first && entry_valid[tail]));

  pred_finished : assert property (@(posedge clk) disable iff (rst)
    !(select_valid && select_pred_found && continuing && !entry_finished[select_pred]));

  write_in_read_cycle : assert property (@(posedge clk) disable iff (rst)
    !(retire_valid && !entry_udp[build_segment] && port_read));

endmodule
