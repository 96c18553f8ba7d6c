// ============================================================================
// ame_engine.sv : one engine partition, lane in, records out
// ============================================================================
module ame_engine
  import ame_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingress lane
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_flow,
  input  logic         in_dir,
  input  logic [31:0]  in_seq,
  input  logic [2:0]   in_hint,
  input  logic         in_tvalid,
  output logic         in_tready,

  // record stream
  output logic [191:0] rec_tdata,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  // keyword table broadcast
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  // counter events
  output logic [7:0]   evt_pulse,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);


  // ==========================================================================
  // Reset, registered once more for each unit
  // ==========================================================================
  // Each unit takes its own copy, placed by its loads, so that no reset net
  // spans the engine in one cycle. The copies load the same input, so every
  // unit leaves reset on the same edge.
  localparam int RESET_KEYWORDS = 0;
  localparam int RESET_INGRESS  = 1;
  localparam int RESET_MATCHER  = 2;
  localparam int RESET_BUFFER   = 3;
  localparam int RESET_DNS      = 4;
  localparam int RESET_TLS      = 7;
  localparam int RESET_HTTP     = 8;
  localparam int RESET_BUILDER  = 9;
  localparam int RESET_EVENTS   = 10;
  localparam int RESET_COPIES   = 11;

  logic [RESET_COPIES-1:0] reset_copy;

  for (genvar r = 0; r < RESET_COPIES; r++) begin : g_reset
    ame_register_copy u_reset (
      .clk (core_clk),
      .d   (!core_rst_n),
      .q   (reset_copy[r])
    );
  end

  // Chains are stitched in the layout, and test_mode has no use in the RTL.
  logic unused_test;

  assign scan_out    = '0;
  assign unused_test = ^{test_mode, scan_in};

  // ==========================================================================
  // Keyword table
  // ==========================================================================
  logic [KW_COUNT*32-1:0] must_one;
  logic [KW_COUNT*32-1:0] must_zero;
  logic [4*KW_COUNT-1:0]  class_select;
  logic [31:0]            delimiters;
  logic [4*KW_COUNT-1:0]  edge_select;
  logic [KW_COUNT-1:0]    prior_entry;
  logic [31:0]            prior_must_one;
  logic [31:0]            prior_must_zero;

  ame_keyword_table u_keyword_table (
    .clk             (core_clk),
    .rst             (reset_copy[RESET_KEYWORDS]),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .must_one        (must_one),
    .must_zero       (must_zero),
    .class_select    (class_select),
    .delimiters      (delimiters),
    .edge_select     (edge_select),
    .prior_entry     (prior_entry),
    .prior_must_one  (prior_must_one),
    .prior_must_zero (prior_must_zero)
  );

  // ==========================================================================
  // Ingress, restore and write-back buffer
  // ==========================================================================
  logic                                 beat_valid;
  logic [255:0]                         beat_data;
  logic [5:0]                           beat_count;
  logic                                 beat_first;
  logic                                 beat_last;
  logic                                 beat_http;
  logic [SEGMENT_BITS-1:0]              beat_segment;
  logic [5:0]                           beat_index;
  logic [2:0]                           beat_room;
  logic                                 hand_valid;
  logic [2:0]                           hand_unit;
  logic [SEGMENT_BITS-1:0]              hand_segment;
  logic                                 first_limit;
  logic [4:0]                           first_limit_lane;
  logic                                 edge_valid;
  logic                                 edge_http;
  logic [23:0]                          edge_carry;
  logic [1:0]                           edge_carry_count;
  logic [23:0]                          edge_head;
  logic [5:0]                           edge_head_count;
  logic                                 edge_count;
  logic [2:0]                           edge_method;
  logic [2:0]                           edge_host;
  logic [2:0]                           edge_status;
  logic                                 count_hit;
  logic                                 segment_event;
  logic                                 count_event;
  logic                                 restart_event;
  logic                                 store_select;
  logic                                 store_write;
  logic [7:0]                           store_address;
  logic [CONTEXT_BITS-1:0]              context_write;
  logic [CONTEXT_BITS-1:0]              context_read;
  logic [UNITS-1:0][SEGMENT_BITS-1:0]   view_segment;
  unit_view_t [UNITS-1:0]               view;
  logic [UNITS-1:0]                     state_valid;
  logic [UNITS-1:0][SEGMENT_BITS-1:0]   state_segment;
  logic [UNITS-1:0][STATE_BITS-1:0]     state_value;
  logic                                 empty_valid;
  logic                                 empty_tail;
  logic [SEGMENT_BITS-1:0]              empty_segment;
  logic [SEGMENT_BITS-1:0]              build_segment;
  logic [SEGMENT_BITS-1:0]              port_segment;
  logic [SEGMENT_BITS-1:0]              target_segment;
  build_view_t                          build_view;
  build_view_t                          build_view_here;
  build_view_t                          build_view_after;
  logic [UNITS-1:0]                     build_unit_here;
  logic [UNITS-1:0]                     build_unit_after;
  logic [UNITS-1:0]                     build_next_select;
  logic                                 build_next_valid;
  logic                                 build_next_udp;
  logic [7:0]                           build_next_flow;
  logic                                 build_skip;
  logic                                 build_piece_here;
  logic                                 build_piece_skip;
  logic [7:0]                           build_piece_flow;
  logic [4:0]                           build_piece_length;
  logic                                 build_take;
  logic                                 retire_valid;
  logic                                 capture_select;
  logic                                 capture_write;
  logic [7:0]                           capture_address;
  logic [CAPTURE_BITS-1:0]              capture_data;
  logic [CAPTURE_BITS-1:0]              capture_read;

  ame_ingress u_ingress (
    .clk                  (core_clk),
    .rst                  (reset_copy[RESET_INGRESS]),
    .scan_en              (scan_en),
    .in_tdata             (in_tdata),
    .in_tkeep             (in_tkeep),
    .in_tlast             (in_tlast),
    .in_flow              (in_flow),
    .in_dir               (in_dir),
    .in_seq               (in_seq),
    .in_hint              (in_hint),
    .in_tvalid            (in_tvalid),
    .in_tready            (in_tready),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_count           (beat_count),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_http            (beat_http),
    .beat_segment         (beat_segment),
    .beat_index           (beat_index),
    .beat_room            (beat_room),
    .hand_valid           (hand_valid),
    .hand_unit            (hand_unit),
    .hand_segment         (hand_segment),
    .first_limit          (first_limit),
    .first_limit_lane     (first_limit_lane),
    .edge_valid           (edge_valid),
    .edge_http            (edge_http),
    .edge_carry           (edge_carry),
    .edge_carry_count     (edge_carry_count),
    .edge_head            (edge_head),
    .edge_head_count      (edge_head_count),
    .edge_count_hit       (edge_count),
    .match_count_hit      (count_hit),
    .segment_event        (segment_event),
    .count_event          (count_event),
    .restart_event        (restart_event),
    .store_select         (store_select),
    .store_write          (store_write),
    .store_address        (store_address),
    .context_write        (context_write),
    .context_read         (context_read),
    .view_segment         (view_segment),
    .view                 (view),
    .state_valid          (state_valid),
    .state_segment        (state_segment),
    .state_value          (state_value),
    .empty_valid          (empty_valid),
    .empty_tail           (empty_tail),
    .empty_segment        (empty_segment),
    .build_segment        (build_segment),
    .build_target         (target_segment),
    .build_view           (build_view),
    .build_view_here      (build_view_here),
    .build_view_after     (build_view_after),
    .build_unit_here      (build_unit_here),
    .build_unit_after     (build_unit_after),
    .build_next_select    (build_next_select),
    .build_next_valid     (build_next_valid),
    .build_next_udp       (build_next_udp),
    .build_next_flow      (build_next_flow),
    .build_skip           (build_skip),
    .build_piece_here     (build_piece_here),
    .build_piece_skip     (build_piece_skip),
    .build_piece_flow     (build_piece_flow),
    .build_piece_length   (build_piece_length),
    .retire_valid         (retire_valid)
  );

  // ==========================================================================
  // Flow stores
  // ==========================================================================
  ame_context_store u_context_store (
    .clk          (core_clk),
    .select       (store_select),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (context_write),
    .read_data    (context_read)
  );

  ame_capture_store u_capture_store (
    .clk          (core_clk),
    .select       (capture_select),
    .write_enable (capture_write),
    .address      (capture_address),
    .write_data   (capture_data),
    .read_data    (capture_read)
  );

  // ==========================================================================
  // Matcher
  // ==========================================================================
  hits_t hits;
  logic  hits_valid;
  logic  hits_first;

  ame_matcher u_matcher (
    .clk              (core_clk),
    .rst              (reset_copy[RESET_MATCHER]),
    .scan_en          (scan_en),
    .must_one         (must_one),
    .must_zero        (must_zero),
    .class_select     (class_select),
    .delimiters       (delimiters),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_count       (beat_count),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .hits             (hits),
    .count_hit        (count_hit),
    .edge_select      (edge_select),
    .prior_entry      (prior_entry),
    .prior_must_one   (prior_must_one),
    .prior_must_zero  (prior_must_zero),
    .edge_carry       (edge_carry),
    .edge_carry_count (edge_carry_count),
    .edge_head        (edge_head),
    .edge_head_count  (edge_head_count),
    .edge_method      (edge_method),
    .edge_host        (edge_host),
    .edge_status      (edge_status),
    .edge_count       (edge_count)
  );

  always_ff @(posedge core_clk) begin
    if (reset_copy[RESET_EVENTS]) begin
      hits_valid <= 1'b0;
    end else begin
      hits_valid <= beat_valid && beat_http;
    end
    hits_first <= beat_first;
  end

  // ==========================================================================
  // Beat buffer
  // ==========================================================================
  logic [READERS-1:0]                   read_request;
  logic [READERS-1:0][SEGMENT_BITS-1:0] read_segment;
  logic [READERS-1:0][5:0]              read_index;
  logic [READERS-1:0][6:0]              read_needed;
  logic [READERS-1:0][6:0]              read_gap;
  logic [READERS-1:0]                   read_between;
  logic [READERS-1:0]                   finish_quiet;
  logic [READERS-1:0]                   read_valid;
  beat_t [READERS-1:0]                  read_beat;
  logic [READERS-1:0][SEGMENT_BITS-1:0] end_segment;
  logic [READERS-1:0]                   end_valid;
  logic [READERS-1:0][5:0]              end_index;
  logic [READERS-1:0][5:0]              end_count;
  logic [READERS-1:0]                   finish_valid;
  logic [READERS-1:0][SEGMENT_BITS-1:0] finish_segment;
  logic [5:0]                           build_index;
  logic                                 build_present;
  beat_t                                build_beat;
  logic [BEAT_SLOTS-1:0]                build_held;
  logic [BEAT_SLOTS-1:0][5:0]           build_slot_index;
  logic [BEAT_SLOTS-1:0]                build_free;

  ame_beat_buffer u_beat_buffer (
    .clk              (core_clk),
    .rst              (reset_copy[RESET_BUFFER]),
    .scan_en          (scan_en),
    .write_valid      (beat_valid),
    .write_first      (beat_first),
    .write_handed     (hand_valid),
    .write_http       (beat_http),
    .write_data       (beat_data),
    .write_count      (beat_count),
    .write_last       (beat_last),
    .write_segment    (beat_segment),
    .write_index      (beat_index),
    .room             (beat_room),
    .read_request     (read_request),
    .read_segment     (read_segment),
    .read_index       (read_index),
    .read_needed      (read_needed),
    .read_gap         (read_gap),
    .read_between     (read_between),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .end_segment      (end_segment),
    .end_valid        (end_valid),
    .end_index        (end_index),
    .end_count        (end_count),
    .finish_valid     (finish_valid),
    .finish_quiet     (finish_quiet),
    .finish_segment   (finish_segment),
    .build_segment    (port_segment),
    .build_index      (build_index),
    .build_present    (build_present),
    .build_beat       (build_beat),
    .build_held       (build_held),
    .build_slot_index (build_slot_index),
    .build_free       (build_free),
    .build_take       (build_take),
    .empty_valid      (empty_valid),
    .empty_tail       (empty_tail),
    .empty_segment    (empty_segment)
  );

  // ==========================================================================
  // Parse units
  // ==========================================================================
  localparam int TLS_READER = 3;

  logic [UNITS-1:0]                   event_valid;
  field_event_t [UNITS-1:0]           event_head;
  logic [UNITS-1:0]                   event_next_valid;
  logic [UNITS-1:0][6:0]              event_next_beat;
  logic [UNITS-1:0]                   event_pop;
  logic [UNITS-1:0]                   progress_valid;
  logic [UNITS-1:0][SEGMENT_BITS-1:0] progress_segment;
  logic [UNITS-1:0][6:0]              progress_passed;

  for (genvar w = 0; w < 3; w++) begin : g_dns
    ame_dns_walker #(
      .UNIT (3'(w))
    ) u_dns_walker (
      .clk              (core_clk),
      .rst              (reset_copy[RESET_DNS + w]),
      .scan_en          (scan_en),
      .hand_valid       (hand_valid),
      .hand_unit        (hand_unit),
      .hand_segment     (hand_segment),
      .view_segment     (view_segment[w]),
      .view             (view[w]),
      .read_request     (read_request[w]),
      .read_segment     (read_segment[w]),
      .read_index       (read_index[w]),
      .read_valid       (read_valid[w]),
      .read_beat        (read_beat[w]),
      .end_segment      (end_segment[w]),
      .end_valid        (end_valid[w]),
      .end_index        (end_index[w]),
      .end_count        (end_count[w]),
      .read_needed      (read_needed[w]),
      .read_gap         (read_gap[w]),
      .read_between     (read_between[w]),
      .finish_valid     (finish_valid[w]),
      .finish_quiet     (finish_quiet[w]),
      .finish_segment   (finish_segment[w]),
      .state_valid      (state_valid[w]),
      .state_segment    (state_segment[w]),
      .state_value      (state_value[w]),
      .event_pop        (event_pop[w]),
      .event_valid      (event_valid[w]),
      .event_head       (event_head[w]),
      .event_next_valid (event_next_valid[w]),
      .event_next_beat  (event_next_beat[w]),
      .progress_valid   (progress_valid[w]),
      .progress_segment (progress_segment[w]),
      .progress_passed  (progress_passed[w])
    );
  end

  ame_tls_walker u_tls_walker (
    .clk              (core_clk),
    .rst              (reset_copy[RESET_TLS]),
    .scan_en          (scan_en),
    .hand_valid       (hand_valid),
    .hand_unit        (hand_unit),
    .hand_segment     (hand_segment),
    .view_segment     (view_segment[UNIT_TLS]),
    .view             (view[UNIT_TLS]),
    .read_request     (read_request[TLS_READER]),
    .read_segment     (read_segment[TLS_READER]),
    .read_index       (read_index[TLS_READER]),
    .read_valid       (read_valid[TLS_READER]),
    .read_beat        (read_beat[TLS_READER]),
    .end_segment      (end_segment[TLS_READER]),
    .end_valid        (end_valid[TLS_READER]),
    .end_index        (end_index[TLS_READER]),
    .end_count        (end_count[TLS_READER]),
    .read_needed      (read_needed[TLS_READER]),
    .read_gap         (read_gap[TLS_READER]),
    .read_between     (read_between[TLS_READER]),
    .finish_valid     (finish_valid[TLS_READER]),
    .finish_quiet     (finish_quiet[TLS_READER]),
    .finish_segment   (finish_segment[TLS_READER]),
    .state_valid      (state_valid[UNIT_TLS]),
    .state_segment    (state_segment[UNIT_TLS]),
    .state_value      (state_value[UNIT_TLS]),
    .event_pop        (event_pop[UNIT_TLS]),
    .event_valid      (event_valid[UNIT_TLS]),
    .event_head       (event_head[UNIT_TLS]),
    .event_next_valid (event_next_valid[UNIT_TLS]),
    .event_next_beat  (event_next_beat[UNIT_TLS]),
    .progress_valid   (progress_valid[UNIT_TLS]),
    .progress_segment (progress_segment[UNIT_TLS]),
    .progress_passed  (progress_passed[UNIT_TLS])
  );

  ame_http_scanner u_http_scanner (
    .clk              (core_clk),
    .rst              (reset_copy[RESET_HTTP]),
    .scan_en          (scan_en),
    .hand_valid       (beat_valid && beat_first && beat_http),
    .hand_segment     (beat_segment),
    .view_segment     (view_segment[UNIT_HTTP]),
    .view             (view[UNIT_HTTP]),
    .first_limit      (first_limit),
    .first_limit_lane (first_limit_lane),
    .hits_valid       (hits_valid),
    .hits_first       (hits_first),
    .hits             (hits),
    .edge_valid       (edge_valid),
    .edge_http        (edge_http),
    .edge_method      (edge_method),
    .edge_host        (edge_host),
    .edge_status      (edge_status),
    .state_valid      (state_valid[UNIT_HTTP]),
    .state_segment    (state_segment[UNIT_HTTP]),
    .state_value      (state_value[UNIT_HTTP]),
    .event_pop        (event_pop[UNIT_HTTP]),
    .event_valid      (event_valid[UNIT_HTTP]),
    .event_head       (event_head[UNIT_HTTP]),
    .event_next_valid (event_next_valid[UNIT_HTTP]),
    .event_next_beat  (event_next_beat[UNIT_HTTP]),
    .empty_valid      (empty_valid),
    .empty_tail       (empty_tail),
    .empty_segment    (empty_segment),
    .progress_valid   (progress_valid[UNIT_HTTP]),
    .progress_segment (progress_segment[UNIT_HTTP]),
    .progress_passed  (progress_passed[UNIT_HTTP])
  );

  // ==========================================================================
  // Record builder
  // ==========================================================================
  logic record_event;
  logic dns_event;
  logic tls_event;
  logic http_event;
  logic bad_event;

  ame_record_builder u_record_builder (
    .clk                  (core_clk),
    .rst                  (reset_copy[RESET_BUILDER]),
    .scan_en              (scan_en),
    .build_segment        (build_segment),
    .port_segment         (port_segment),
    .target_segment       (target_segment),
    .view                 (build_view),
    .view_here            (build_view_here),
    .view_after           (build_view_after),
    .unit_here            (build_unit_here),
    .unit_after           (build_unit_after),
    .next_select          (build_next_select),
    .next_valid           (build_next_valid),
    .next_udp             (build_next_udp),
    .next_flow            (build_next_flow),
    .skip                 (build_skip),
    .retire_valid         (retire_valid),
    .piece_here           (build_piece_here),
    .piece_skip           (build_piece_skip),
    .piece_skip_flow      (build_piece_flow),
    .piece_skip_length    (build_piece_length),
    .capture_select       (capture_select),
    .capture_write        (capture_write),
    .capture_address      (capture_address),
    .capture_data         (capture_data),
    .capture_read         (capture_read),
    .event_valid          (event_valid),
    .event_head           (event_head),
    .event_next_valid     (event_next_valid),
    .event_next_beat      (event_next_beat),
    .event_pop            (event_pop),
    .progress_valid       (progress_valid),
    .progress_segment     (progress_segment),
    .progress_passed      (progress_passed),
    .read_index           (build_index),
    .read_present         (build_present),
    .read_beat            (build_beat),
    .slot_held            (build_held),
    .slot_index           (build_slot_index),
    .free_mask            (build_free),
    .read_take            (build_take),
    .rec_tdata            (rec_tdata),
    .rec_tlast            (rec_tlast),
    .rec_tvalid           (rec_tvalid),
    .rec_tready           (rec_tready),
    .record_event         (record_event),
    .dns_event            (dns_event),
    .tls_event            (tls_event),
    .http_event           (http_event),
    .bad_event            (bad_event)
  );

  // ==========================================================================
  // Event pulses
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (reset_copy[RESET_EVENTS]) begin
      evt_pulse <= '0;
    end else begin
      evt_pulse[3:0] <= {restart_event, count_event, record_event, segment_event};
      evt_pulse[4]   <= dns_event;
      evt_pulse[5]   <= tls_event;
      evt_pulse[6]   <= http_event;
      evt_pulse[7]   <= bad_event;
    end
  end

endmodule
