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
  input  logic [KW_COUNT*32-1:0] pattern,
  input  logic [KW_COUNT*32-1:0] mask,
  input  logic [KW_COUNT*2-1:0]  kind,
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
  input  logic [23:0]            edge_carry,
  input  logic [1:0]             edge_carry_count,
  input  logic [23:0]            edge_head,
  input  logic [5:0]             edge_head_count,
  output logic [2:0]             edge_method,
  output logic [2:0]             edge_host,
  output logic [2:0]             edge_status,
  output logic                   edge_count
);

  logic [7:0]             lane_byte [32];
  logic [KW_COUNT-1:0]    enabled;
  logic [31:0]            equal [KW_COUNT][4];
  logic [31:0]            match [KW_COUNT];
  logic [2:0]             partial_next [KW_COUNT];
  logic [2:0]             partial [KW_COUNT];
  logic                   partial_valid;
  logic [31:0]            lane_valid;
  logic [31:0]            class_hit [4];
  logic [31:0]            role_hit [4];
  hits_t                  hits_next;
  logic                   hits_clk;

  // ==========================================================================
  // Byte compares
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lane_byte[i]  = beat_data[8*i +: 8];
      lane_valid[i] = 6'(i) < beat_count;
    end

    for (int k = 0; k < KW_COUNT; k++) begin
      enabled[k] = |mask[32*k +: 32];
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 32; i++) begin
          equal[k][j][i] = ((lane_byte[i] ^ pattern[32*k+8*j +: 8]) & mask[32*k+8*j +: 8]) == 8'h00;
        end
      end
    end
  end

  // ==========================================================================
  // Four-byte matches, by the lane of the last byte
  // ==========================================================================
  always_comb begin
    for (int k = 0; k < KW_COUNT; k++) begin
      for (int e = 0; e < 32; e++) begin
        match[k][e] = lane_valid[e];
        for (int j = 0; j < 4; j++) begin
          if (e - 3 + j >= 0) begin
            match[k][e] = match[k][e] & equal[k][j][e-3+j];
          end
        end
        if (e < 3) begin
          match[k][e] = match[k][e] & partial[k][e] & partial_valid & !beat_first;
        end
      end

      for (int e = 0; e < 3; e++) begin
        partial_next[k][e] = 1'b1;
        for (int j = 0; j < 3; j++) begin
          if (j + e < 3) begin
            partial_next[k][e] = partial_next[k][e] & equal[k][j][29+e+j];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Hits by class and delimiter role
  // ==========================================================================
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_hit[c] = '0;
      for (int k = 0; k < KW_COUNT; k++) begin
        if (enabled[k] && kind[2*k +: 2] == 2'(c)) begin
          class_hit[c] = class_hit[c] | match[k];
        end
      end
    end

    hits_next.last       = beat_last;
    hits_next.count      = beat_count;
    hits_next.status_low = class_hit[3][3:0];
    hits_next.method_low = class_hit[1][3:0];
    hits_next.host       = class_hit[2];
    hits_next.sp         = role_hit[0];
    hits_next.cr         = role_hit[1];
    hits_next.lf         = role_hit[2];
    hits_next.colon      = role_hit[3];
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 32; i++) begin
        role_hit[r][i] = lane_valid[i] && lane_byte[i] == delimiters[8*r +: 8];
      end
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  ame_clock_gate u_hits_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (hits_clk)
  );

  always_ff @(posedge hits_clk) begin
    hits <= hits_next;
    for (int k = 0; k < KW_COUNT; k++) begin
      partial[k] <= partial_next[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_hit     <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      count_hit <= beat_valid && (|class_hit[0]);
      if (beat_valid) begin
        partial_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Matches across a segment boundary
  // ==========================================================================
  logic [7:0]          window [6];
  logic [5:0]          window_valid;
  logic [2:0]          edge_match [KW_COUNT];
  logic [2:0]          edge_class [4];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      window[i]         = edge_carry[8*i +: 8];
      window[i+3]       = edge_head[8*i +: 8];
      window_valid[i]   = 2'(i) >= 2'd3 - edge_carry_count;
      window_valid[i+3] = 6'(i) < edge_head_count;
    end

    for (int k = 0; k < KW_COUNT; k++) begin
      for (int e = 0; e < 3; e++) begin
        edge_match[k][e] = enabled[k];
        for (int j = 0; j < 4; j++) begin
          edge_match[k][e] = edge_match[k][e] & window_valid[e+j]
                           & (((window[e+j] ^ pattern[32*k+8*j +: 8]) & mask[32*k+8*j +: 8]) == 8'h00);
        end
      end
    end

    for (int c = 0; c < 4; c++) begin
      edge_class[c] = '0;
      for (int k = 0; k < KW_COUNT; k++) begin
        if (kind[2*k +: 2] == 2'(c)) begin
          edge_class[c] = edge_class[c] | edge_match[k];
        end
      end
    end

    edge_count  = |edge_class[0];
    edge_method = edge_class[1];
    edge_host   = edge_class[2];
    edge_status = edge_class[3];
  end

endmodule
