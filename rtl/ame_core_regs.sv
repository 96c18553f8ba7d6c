// ============================================================================
// ame_core_regs.sv : keyword table, event counters, core side of the crossing
// ============================================================================
module ame_core_regs
  import ame_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // crossing from the fabric domain
  input  logic            fabric_rst_n,
  input  logic            request,
  input  logic [9:0]      held_address,
  input  logic            held_write,
  input  logic [31:0]     held_write_data,
  output logic            acknowledge,
  output logic [31:0]     read_data,

  // counted events
  input  logic [3:0][7:0] engine_events,
  input  logic            exported,

  // keyword table broadcast
  output logic            cfg_valid,
  output logic [5:0]      cfg_addr,
  output logic [31:0]     cfg_data,

  // beats that the lanes held at the start of an access
  output logic            table_mark,
  input  logic            lanes_clear
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    EXECUTE,
    DONE
  } state_t;

  state_t       state;
  logic         fabric_active;
  logic         request_sync;
  logic         start;
  logic [9:0]   command_address;
  logic [3:0]   command_page;
  logic [5:0]   command_word;
  logic         command_write;
  logic [31:0]  command_data;
  logic         clear_counters;
  logic [63:0]  word_present;
  logic [31:0]  table_read   [0:63];
  logic [31:0]  counter_read [0:63];
  logic [31:0]  read_value;
  logic [32:0]  event_q;
  logic         table_write;
  logic         table_taken;
  logic         lanes_seen_clear;
  logic [2:0]   settle;
  logic         settled;

  // ==========================================================================
  // Synchronizers from the fabric domain
  // ==========================================================================
  ame_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_active)
  );

  ame_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  assign start       = (state == IDLE) & request_sync & fabric_active;
  assign table_write = command_write & (command_page == 4'h0) & word_present[command_word];
  assign settled     = settle == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      acknowledge    <= 1'b0;
      cfg_valid      <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      cfg_valid      <= 1'b0;
      clear_counters <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD;
          end
        end

        // A request that falls before its acknowledge was cut by a fabric
        // reset. The access still runs to its end, and acknowledge rises
        // at once and stays high until then, so the fabric side launches
        // no new request into it.
        LOAD: begin
          if (!table_write || settled) begin
            state          <= EXECUTE;
            cfg_valid      <= table_write;
            clear_counters <= command_write & (command_address == 10'h0C0);
          end
          if (!request_sync) begin
            acknowledge <= 1'b1;
          end
        end

        // A table write passes a register stage beside each engine, so the
        // access waits a cycle more and ends as the engines take the word.
        EXECUTE: begin
          if (!cfg_valid) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end

        DONE: begin
          if (!request_sync) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // A table write waits until the beats that the lanes held at its start
  // have entered their engines and passed the walker input stage, where the
  // carried bytes of a first beat are matched. Those beats may have been
  // accepted before the write's transfer, so they must meet the old table.
  // The lanes' counts lie up to 800 um away, with a run across the engine
  // row where no repeater stands, so the mark is registered here and again
  // in each lane, and the lanes' state is registered on its way back. The
  // counts take the mark two cycles after the start and show it two cycles
  // later, so the first three cycles in LOAD are counted whatever the lanes
  // show, and the last two need them clear.
  //
  // The mark has no reset, whose wire from the registers' reset copy had no
  // room in the cycle once placement drew the mark towards the lanes. Its
  // value is still defined. In reset the state is IDLE, so start, and with
  // it the mark, follows a waiting request, and no access starts. Such a
  // mark only sets the lanes' counts, which nothing reads outside LOAD, and
  // the access that the request starts at the release sends its own mark,
  // which takes them again before LOAD reads them.
  always_ff @(posedge clk) begin
    table_mark <= start;
  end

  always_ff @(posedge clk) begin
    lanes_seen_clear <= lanes_clear;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      settle <= 3'd0;
    end else if (state == LOAD && (lanes_seen_clear || settle < 3'd3) && !settled) begin
      settle <= settle + 3'd1;
    end
  end

  // The held address and data are stable while the request is up, so they
  // are taken straight into core registers when it is seen.
  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= held_address;
      command_write   <= held_write;
      command_data    <= held_write_data;
    end
  end

  assign cfg_addr = command_word;
  assign cfg_data = command_data;

  // The master copy takes the word on the same edge as the engines' copies,
  // one cycle after cfg_valid. The command holds until the next start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_taken <= 1'b0;
    end else begin
      table_taken <= cfg_valid;
    end
  end

  // Read data has no reset and changes only between acknowledges, because
  // the fabric side may still be sampling it when a core reset asserts.
  always_ff @(posedge clk) begin
    if (state == LOAD && request_sync) begin
      read_data <= read_value;
    end
  end

  assign command_page = command_address[9:6];
  assign command_word = command_address[5:0];

  always_comb begin
    case (command_page)
      4'h0:    read_value = table_read[command_word];
      4'h2:    read_value = counter_read[command_word];
      default: read_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Keyword table master copy
  // ==========================================================================
  function automatic logic [31:0] word_bits(int word);
    if (word < KW_COUNT) begin
      return '1;
    end
    if (word >= 24 && word < 24 + KW_COUNT) begin
      return '1;
    end
    if (word == 48) begin
      return (KW_COUNT >= 16) ? '1 : 32'((64'd1 << (2 * KW_COUNT)) - 64'd1);
    end
    if (word == 49) begin
      return (KW_COUNT > 16) ? 32'((64'd1 << (2 * (KW_COUNT - 16))) - 64'd1) : '0;
    end
    if (word == 50) begin
      return '1;
    end
    return '0;
  endfunction

  for (genvar w = 0; w < 64; w++) begin : g_word
    localparam logic [31:0] BITS = word_bits(w);

    if (BITS != 32'd0) begin : g_stored
      logic [31:0] value;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (table_taken && command_word == 6'(w)) begin
          value <= command_data & BITS;
        end
      end

      assign table_read[w]   = value;
      assign word_present[w] = 1'b1;
    end else begin : g_reserved
      assign table_read[w]   = 32'd0;
      assign word_present[w] = 1'b0;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================
  // counter 8e+v counts event v of engine e, counter 32 counts exports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 33'd0;
    end else begin
      event_q <= {exported, engine_events};
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_counter
    if (i < 33) begin : g_stored
      logic [31:0] value;

      always_ff @(posedge clk) begin
        if (!rst_n || clear_counters) begin
          value <= 32'd0;
        end else if (event_q[i]) begin
          value <= value + 32'd1;
        end
      end

      assign counter_read[i] = value;
    end else begin : g_reserved
      assign counter_read[i] = 32'd0;
    end
  end

endmodule
