// ============================================================================
// ame_keyword_table.sv : engine copy of the keyword table
// ============================================================================
module ame_keyword_table
  import ame_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     cfg_valid,
  input  logic [5:0]               cfg_addr,
  input  logic [31:0]              cfg_data,
  output logic [KW_COUNT*32-1:0]   must_one,
  output logic [KW_COUNT*32-1:0]   must_zero,
  output logic [4*KW_COUNT-1:0]    class_select,
  output logic [31:0]              delimiters
);

  localparam int WORDS = 2 * KW_COUNT + 2;

  logic [WORDS-1:0] load;
  logic [31:0]      word [WORDS];
  logic [31:0]      class_word [2];

  // ==========================================================================
  // Word decode
  // ==========================================================================
  always_comb begin
    load = '0;
    if (cfg_valid) begin
      for (int k = 0; k < KW_COUNT; k++) begin
        if (cfg_addr == 6'(k)) begin
          load[k] = 1'b1;
        end
        if (cfg_addr == 6'(24 + k)) begin
          load[KW_COUNT + k] = 1'b1;
        end
      end
      if (cfg_addr == 6'd48) begin
        load[2 * KW_COUNT] = 1'b1;
      end
      if (cfg_addr == 6'd50) begin
        load[2 * KW_COUNT + 1] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Table words, one clock gate each
  // ==========================================================================
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[w] | rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= cfg_data;
      end
    end

    assign word[w] = stored;
  end

  // ==========================================================================
  // Classes of entries 16 and up
  // ==========================================================================
  if (KW_COUNT > 16) begin : g_upper
    logic [2*(KW_COUNT-16)-1:0] upper;

    always_ff @(posedge clk) begin
      if (rst) begin
        upper <= '0;
      end else if (cfg_valid && cfg_addr == 6'd49) begin
        upper <= cfg_data[2*(KW_COUNT-16)-1:0];
      end
    end

    assign class_word[1] = 32'(upper);
  end else begin : g_no_upper
    assign class_word[1] = '0;
  end

  assign class_word[0] = word[2 * KW_COUNT];

  // ==========================================================================
  // Compare terms and class selects
  // ==========================================================================
  // A pattern bit under a zero mask bit gives neither term, so the matcher
  // needs no mask of its own.
  always_comb begin
    for (int k = 0; k < KW_COUNT; k++) begin
      logic [31:0] pattern;
      logic [31:0] mask;
      logic [1:0]  kind;

      pattern = word[k];
      mask    = word[KW_COUNT + k];
      if (k < 16) begin
        kind = class_word[0][2*k +: 2];
      end else begin
        kind = class_word[1][2*(k-16) +: 2];
      end

      must_one[32*k +: 32]  = pattern & mask;
      must_zero[32*k +: 32] = ~pattern & mask;

      for (int c = 0; c < 4; c++) begin
        class_select[c*KW_COUNT + k] = (|mask) && kind == 2'(c);
      end
    end
    delimiters = word[2 * KW_COUNT + 1];
  end

endmodule
