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
  output logic [31:0]              delimiters,

  // table of three cycles back, for the walker input stage
  output logic [4*KW_COUNT-1:0]    edge_select,
  output logic [KW_COUNT-1:0]      prior_entry,
  output logic [31:0]              prior_must_one,
  output logic [31:0]              prior_must_zero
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

  // ==========================================================================
  // Table of three cycles back
  // ==========================================================================
  // A first beat's carried matches are compared at the walker input stage,
  // three cycles after its other lanes, so that stage gets the table of the
  // beat's lookup cycle. For three cycles after a write the class selects
  // are held, and the written entry is given with its terms from before the
  // write. Table writes lie far more than three cycles apart.
  //
  // The core registers hold the broadcast address from the start of an
  // access, several cycles ahead of cfg_valid, so the written entry is
  // decoded from the address of the cycle before, off the cfg_ input paths.
  logic [KW_COUNT-1:0] address_next;
  logic [KW_COUNT-1:0] address_entry;
  logic [1:0]          write_age;
  logic                held_clk;
  logic [31:0]         prior_one_next;
  logic [31:0]         prior_zero_next;

  always_comb begin
    for (int k = 0; k < KW_COUNT; k++) begin
      address_next[k] = cfg_addr == 6'(k) || cfg_addr == 6'(24 + k);
    end
  end

  always_comb begin
    prior_one_next  = '0;
    prior_zero_next = '0;
    for (int k = 0; k < KW_COUNT; k++) begin
      prior_one_next  = prior_one_next | (address_entry[k] ? must_one[32*k +: 32] : 32'd0);
      prior_zero_next = prior_zero_next | (address_entry[k] ? must_zero[32*k +: 32] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_age   <= '0;
      prior_entry <= '0;
    end else begin
      write_age   <= {write_age[0], cfg_valid};
      prior_entry <= (cfg_valid || write_age != 2'b00) ? address_entry : '0;
    end
  end

  ame_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (write_age == 2'b00),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    address_entry   <= address_next;
    edge_select     <= class_select;
    prior_must_one  <= prior_one_next;
    prior_must_zero <= prior_zero_next;
  end

endmodule
