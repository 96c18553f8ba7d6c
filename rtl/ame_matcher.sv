// ============================================================================
// ame_matcher.sv : keyword and delimiter hits at all 32 byte lanes
// ============================================================================
module ame_matcher
  import ame_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // keyword table
  input  logic [KW_COUNT*32-1:0] must_one,
  input  logic [KW_COUNT*32-1:0] must_zero,
  input  logic [4*KW_COUNT-1:0]  class_select,
  input  logic [31:0]            delimiters,

  // beat at the lookup stage
  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic [5:0]             beat_count,
  input  logic                   beat_first,
  input  logic                   beat_last,

  // hits at the read stage
  output hits_t                  hits,
  output logic                   count_hit,

  // matches that start in the carried bytes, at the walker input stage
  input  logic [4*KW_COUNT-1:0]  edge_select,
  input  logic [KW_COUNT-1:0]    prior_entry,
  input  logic [31:0]            prior_must_one,
  input  logic [31:0]            prior_must_zero,
  input  logic [23:0]            edge_carry,
  input  logic [1:0]             edge_carry_count,
  input  logic [23:0]            edge_head,
  input  logic [5:0]             edge_head_count,
  output logic [2:0]             edge_method,
  output logic [2:0]             edge_host,
  output logic [2:0]             edge_status,
  output logic                   edge_count
);

  logic [31:0]         lane_valid;
  logic [KW_COUNT-1:0] select [4];
  logic [31:0]         equal [KW_COUNT][4];
  logic [31:0]         match [KW_COUNT];
  logic [23:0]         tail;
  logic                tail_valid;
  logic [2:0]          tail_equal [KW_COUNT][3];
  logic [31:0]         class_hit [4];
  logic [31:0]         role_hit [4];
  logic [31:0]         delimiters_n;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      select[c] = class_select[c*KW_COUNT +: KW_COUNT];
    end
  end

  assign delimiters_n = ~delimiters;

  function automatic logic byte_fits(logic [7:0] value, logic [7:0] one, logic [7:0] zero);
    return ~|((~value & one) | (value & zero));
  endfunction

  // ==========================================================================
  // Byte compares, one unit a lane
  // ==========================================================================
  for (genvar i = 0; i < 32; i++) begin : g_lane
    logic [KW_COUNT*4-1:0] lane_equal;
    logic [3:0]            lane_role;

    ame_lane_match #(
      .BYTES (4),
      .ROLES (1'b1)
    ) u_lane (
      .value        (beat_data[8*i +: 8]),
      .value_n      (~beat_data[8*i +: 8]),
      .must_one     (must_one),
      .must_zero    (must_zero),
      .delimiters   (delimiters),
      .delimiters_n (delimiters_n),
      .equal        (lane_equal),
      .role         (lane_role)
    );

    always_comb begin
      for (int k = 0; k < KW_COUNT; k++) begin
        for (int j = 0; j < 4; j++) begin
          equal[k][j][i] = lane_equal[4*k+j];
        end
      end
      for (int r = 0; r < 4; r++) begin
        role_hit[r][i] = lane_role[r];
      end
    end
  end

  // The previous beat's last three bytes are held and compared with this
  // cycle's table, so that a match across two beats meets one table even
  // when a write lands between them. Byte i can only be pattern bytes 0 to i.
  for (genvar i = 0; i < 3; i++) begin : g_tail
    logic [KW_COUNT*4-1:0] tail_lane;
    logic [3:0]            unused_role;

    ame_lane_match #(
      .BYTES (i + 1),
      .ROLES (1'b0)
    ) u_lane (
      .value        (tail[8*i +: 8]),
      .value_n      (~tail[8*i +: 8]),
      .must_one     (must_one),
      .must_zero    (must_zero),
      .delimiters   (delimiters),
      .delimiters_n (delimiters_n),
      .equal        (tail_lane),
      .role         (unused_role)
    );

    always_comb begin
      for (int k = 0; k < KW_COUNT; k++) begin
        tail_equal[k][i] = tail_lane[4*k +: 3];
      end
    end
  end

  // ==========================================================================
  // Four-byte matches, by the lane of the last byte
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < KW_COUNT; k++) begin
      for (int e = 0; e < 32; e++) begin
        match[k][e] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (e - 3 + j >= 0) begin
            match[k][e] = match[k][e] & equal[k][j][e-3+j];
          end else begin
            match[k][e] = match[k][e] & tail_equal[k][e+j][j];
          end
        end
        if (e < 3) begin
          match[k][e] = match[k][e] & tail_valid & !beat_first;
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      class_hit[c] = '0;
      for (int k = 0; k < KW_COUNT; k++) begin
        class_hit[c] = class_hit[c] | (match[k] & {32{select[c][k]}});
      end
    end
  end

  // ==========================================================================
  // Host header and header end candidates
  // ==========================================================================
  // Lanes that look back into the previous beat use its flags when the beat
  // continues a segment. A first beat leaves them to the scanner, which holds
  // the stream's history.
  logic [31:0] lf_stage;
  logic [31:0] host_stage;
  logic [36:0] lf_wide;
  logic [32:0] host_wide;
  logic [31:0] host_colon_next;
  logic [31:0] header_end_next;
  logic [31:0] count_lanes_next;

  always_comb begin
    lf_wide   = {role_hit[2], beat_first ? 5'h1f : lf_stage[31:27]};
    host_wide = {class_hit[2], beat_first || host_stage[31]};

    for (int c = 0; c < 32; c++) begin
      host_colon_next[c] = role_hit[3][c] && host_wide[c] && lf_wide[c];
      header_end_next[c] = role_hit[1][c] && lf_wide[c+4];
    end

    count_lanes_next = class_hit[0];
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  // Flags are registered for all 32 lanes and cut to the beat's byte count
  // behind the registers, because the count comes late from the port's keep.
  logic        hits_clk;
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic [5:0]  stage_count;
  logic [4:0]  stage_before_lf;
  logic [31:0] sp_stage;
  logic [31:0] cr_stage;
  logic [31:0] colon_stage;
  logic [31:0] host_colon_stage;
  logic [31:0] header_end_stage;
  logic [31:0] count_lanes_stage;
  logic [3:0]  method_stage;
  logic [3:0]  status_stage;

  ame_clock_gate u_hits_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    stage_first       <= beat_first;
    stage_last        <= beat_last;
    stage_count       <= beat_count;
    stage_before_lf   <= lf_stage[31:27];
    sp_stage          <= role_hit[0];
    cr_stage          <= role_hit[1];
    lf_stage          <= role_hit[2];
    colon_stage       <= role_hit[3];
    host_stage        <= class_hit[2];
    host_colon_stage  <= host_colon_next;
    header_end_stage  <= header_end_next;
    count_lanes_stage <= count_lanes_next;
    method_stage      <= class_hit[1][3:0];
    status_stage      <= class_hit[3][3:0];
    tail              <= beat_data[255:232];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      tail_valid  <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
      if (beat_valid) begin
        tail_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Hits at the read stage
  // ==========================================================================
  always_comb begin
    logic [36:0] lf_stream;

    for (int i = 0; i < 32; i++) begin
      lane_valid[i] = 6'(i) < stage_count;
    end

    lf_stream = {lf_stage, stage_first ? 5'h00 : stage_before_lf};

    hits.last       = stage_last;
    hits.count      = stage_count;
    hits.status_low = status_stage;
    hits.method_low = method_stage;
    hits.colon_low  = colon_stage[3:1] & lane_valid[3:1];
    hits.host_last  = 1'b0;
    hits.lf_tail    = '0;
    for (int c = 1; c <= 32; c++) begin
      if (stage_count == 6'(c)) begin
        hits.host_last = hits.host_last | host_stage[c-1];
        hits.lf_tail   = hits.lf_tail | lf_stream[c +: 5];
      end
    end
    hits.header_end = header_end_stage & lane_valid;
    hits.host_colon = host_colon_stage & lane_valid;
    hits.cr         = cr_stage & lane_valid;
    hits.sp         = sp_stage & lane_valid;

    count_hit = stage_valid && (|(count_lanes_stage & lane_valid));
  end

  // ==========================================================================
  // Matches across a segment boundary
  // ==========================================================================
  // The head bytes of a segment's first beat are compared here with the
  // carried bytes, against the table of the beat's lookup cycle, so that
  // every lane of the beat meets one table. An entry written since then is
  // compared with its earlier terms in a unit of its own.
  logic [2:0] carry_valid;
  logic [2:0] carry_equal [KW_COUNT][3];
  logic [3:0] head_equal [KW_COUNT][3];
  logic [2:0] edge_match [KW_COUNT];
  logic [2:0] prior_match;
  logic [2:0] edge_class [4];

  // carried byte i can only be pattern bytes 0 to i of a match
  for (genvar i = 0; i < 3; i++) begin : g_carry
    logic [KW_COUNT*4-1:0] carry_lane;
    logic [3:0]            unused_role;

    ame_lane_match #(
      .BYTES (i + 1),
      .ROLES (1'b0)
    ) u_lane (
      .value        (edge_carry[8*i +: 8]),
      .value_n      (~edge_carry[8*i +: 8]),
      .must_one     (must_one),
      .must_zero    (must_zero),
      .delimiters   (delimiters),
      .delimiters_n (delimiters_n),
      .equal        (carry_lane),
      .role         (unused_role)
    );

    always_comb begin
      for (int k = 0; k < KW_COUNT; k++) begin
        carry_equal[k][i] = carry_lane[4*k +: 3];
      end
    end
  end

  // head byte h can only be pattern bytes h+1 to 3 of a match
  for (genvar h = 0; h < 3; h++) begin : g_head
    logic [KW_COUNT*4-1:0] head_lane;
    logic [3:0]            unused_role;

    ame_lane_match #(
      .FIRST (h + 1),
      .BYTES (3 - h),
      .ROLES (1'b0)
    ) u_lane (
      .value        (edge_head[8*h +: 8]),
      .value_n      (~edge_head[8*h +: 8]),
      .must_one     (must_one),
      .must_zero    (must_zero),
      .delimiters   (delimiters),
      .delimiters_n (delimiters_n),
      .equal        (head_lane),
      .role         (unused_role)
    );

    always_comb begin
      for (int k = 0; k < KW_COUNT; k++) begin
        head_equal[k][h] = head_lane[4*k +: 4];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      carry_valid[i] = 2'(i) >= 2'd3 - edge_carry_count;
    end

    for (int k = 0; k < KW_COUNT; k++) begin
      for (int e = 0; e < 3; e++) begin
        edge_match[k][e] = 6'(e) < edge_head_count;
        for (int h = 0; h <= e; h++) begin
          edge_match[k][e] = edge_match[k][e] && head_equal[k][h][3-e+h];
        end
        for (int j = 0; j < 3 - e; j++) begin
          edge_match[k][e] = edge_match[k][e] && carry_valid[e+j] && carry_equal[k][e+j][j];
        end
      end
    end

    // written entry, terms from before the write
    for (int e = 0; e < 3; e++) begin
      prior_match[e] = 6'(e) < edge_head_count;
      for (int h = 0; h <= e; h++) begin
        prior_match[e] = prior_match[e] && byte_fits(edge_head[8*h +: 8], prior_must_one[8*(3-e+h) +: 8],
                                                     prior_must_zero[8*(3-e+h) +: 8]);
      end
      for (int j = 0; j < 3 - e; j++) begin
        prior_match[e] = prior_match[e] && carry_valid[e+j]
                      && byte_fits(edge_carry[8*(e+j) +: 8], prior_must_one[8*j +: 8], prior_must_zero[8*j +: 8]);
      end
    end

    for (int c = 0; c < 4; c++) begin
      edge_class[c] = prior_match & {3{|(prior_entry & edge_select[c*KW_COUNT +: KW_COUNT])}};
      for (int k = 0; k < KW_COUNT; k++) begin
        edge_class[c] = edge_class[c] | (edge_match[k] & {3{edge_select[c*KW_COUNT+k] && !prior_entry[k]}});
      end
    end

    edge_count  = |edge_class[0];
    edge_method = edge_class[1];
    edge_host   = edge_class[2];
    edge_status = edge_class[3];
  end

endmodule
