// ============================================================================
// ame_beat_window.sv : segment queue and two-beat window of a walker
// ============================================================================
module ame_beat_window
  import ame_pkg::*;
#(
  parameter logic [2:0] UNIT = UNIT_DNS0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // segments handed to this unit
  input  logic                    hand_valid,
  input  logic [2:0]              hand_unit,
  input  logic [SEGMENT_BITS-1:0] hand_segment,

  // beat buffer port
  output logic [SEGMENT_BITS-1:0] slot_segment,
  input  logic [BEAT_BITS-1:0]    slot_first,
  output logic                    read_request,
  output logic [BEAT_BITS-1:0]    read_slot,
  output logic [SEGMENT_BITS-1:0] read_segment,
  output logic [5:0]              read_index,
  input  logic                    read_grant,
  input  beat_t                   read_beat,

  // segment at the head of the queue
  output logic                    head_valid,
  output logic [SEGMENT_BITS-1:0] head_segment,
  output logic                    next_valid,
  output logic [SEGMENT_BITS-1:0] next_segment,

  // window on the head segment
  output logic                    low_valid,
  output beat_t                   low_beat,
  output logic                    high_valid,
  output beat_t                   high_beat,
  output logic [6:0]              passed,

  // walker controls
  input  logic                    pop,
  input  logic                    retire
);

  logic [SEGMENT_BITS-1:0] queue [QUEUE_SLOTS];
  logic [3:0]              queue_head;
  logic [3:0]              queue_tail;
  logic [3:0]              fetch_position;
  logic [5:0]              fetch_index;
  logic                    fetch_valid;

  logic [1:0]              held;
  beat_t [1:0]             entry;
  logic                    entry_clk [2];
  logic [1:0]              load;
  beat_t                   load_beat [2];

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  assign head_valid   = queue_head != queue_tail;
  assign head_segment = queue[queue_head];
  assign next_valid   = head_valid && (queue_head + 4'd1) != queue_tail;
  assign next_segment = queue[queue_head + 4'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (hand_valid && hand_unit == UNIT) begin
        queue[queue_tail] <= hand_segment;
        queue_tail        <= queue_tail + 4'd1;
      end
      if (retire) begin
        queue_head <= queue_head + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Fetch in segment order, while the window has room
  // ==========================================================================
  assign fetch_valid  = fetch_position != queue_tail;
  assign slot_segment = queue[fetch_position];
  assign read_segment = queue[fetch_position];
  assign read_index   = fetch_index;
  assign read_slot    = slot_first + BEAT_BITS'(fetch_index);
  assign read_request = fetch_valid && !(held[0] && held[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_position <= '0;
      fetch_index    <= '0;
    end else if (retire && fetch_position == queue_head) begin
      fetch_position <= queue_head + 4'd1;
      fetch_index    <= '0;
    end else if (read_grant) begin
      if (read_beat.last) begin
        fetch_position <= fetch_position + 4'd1;
        fetch_index    <= '0;
      end else begin
        fetch_index <= fetch_index + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Window: drop, pop, then append the fetched beat
  // ==========================================================================
  logic stay_low;
  logic stay_high;
  logic incoming;

  assign stay_low  = held[0] && !pop && !(retire && entry[0].segment == head_segment);
  assign stay_high = held[1] && !(retire && entry[1].segment == head_segment);
  assign incoming  = read_grant && !(retire && read_beat.segment == head_segment);

  always_comb begin
    load         = 2'b00;
    load_beat[0] = read_beat;
    load_beat[1] = read_beat;
    case ({stay_high, stay_low})
      2'b01: begin
        load[1] = incoming;
      end
      2'b10: begin
        load[0]      = 1'b1;
        load_beat[0] = entry[1];
        load[1]      = incoming;
      end
      2'b00: begin
        load[0] = incoming;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held   <= '0;
      passed <= '0;
    end else begin
      held[0] <= stay_low || stay_high || incoming;
      held[1] <= (stay_low && stay_high) || ((stay_low || stay_high) && incoming);
      if (retire) begin
        passed <= '0;
      end else if (pop) begin
        passed <= passed + 7'd1;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_entry
    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[w]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[w])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[w]) begin
      stored <= load_beat[w];
    end

    assign entry[w] = stored;
  end

  assign low_valid  = held[0] && entry[0].segment == head_segment && head_valid;
  assign low_beat   = entry[0];
  assign high_valid = held[1] && entry[1].segment == head_segment && head_valid;
  assign high_beat  = entry[1];

endmodule
