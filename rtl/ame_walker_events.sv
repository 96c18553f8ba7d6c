// ============================================================================
// ame_walker_events.sv : field event queue of a walker
// ============================================================================
module ame_walker_events
  import ame_pkg::*;
#(
  parameter logic [2:0] KIND = 3'(FIELD_DNS_QNAME)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         push,
  input  field_event_t push_event,
  output logic         room,
  input  logic         pop,
  output logic         head_valid,
  output field_event_t head_event,
  output logic         next_valid,
  output logic [6:0]   next_beat
);

  // event bits that a walker sets
  typedef struct packed {
    logic        open;
    logic        close;
    logic        drop;
    logic        finish;
    logic        bad;
    logic        cont;
    logic [16:0] prior;
    logic [10:0] start;
    logic [11:0] last;
    logic        trunc;
    logic [6:0]  passed;
  } stored_t;

  localparam int POINTER_BITS = $clog2(WALKER_EVENTS);
  localparam int COUNT_BITS   = $clog2(WALKER_EVENTS + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0]   count_t;

  stored_t  entry [WALKER_EVENTS];
  stored_t  incoming;
  stored_t  head;
  stored_t  behind;
  pointer_t read_pointer;
  pointer_t read_after;
  pointer_t write_pointer;
  count_t   count;
  count_t   count_up;
  count_t   count_down;

  assign room       = count < count_t'(WALKER_EVENTS);
  assign count_up   = count + count_t'(1);
  assign count_down = count - count_t'(1);

  assign incoming = {push_event.open, push_event.close, push_event.drop, push_event.finish,
                     push_event.bad, push_event.cont, push_event.prior, push_event.start,
                     push_event.last, push_event.trunc, push_event.passed};

  // ==========================================================================
  // Entries, one clock gate each
  // ==========================================================================
  // The free entry at the write pointer takes the event in every cycle, so
  // the late push decision only moves the pointer.
  for (genvar e = 0; e < WALKER_EVENTS; e++) begin : g_entry
    logic gated_clk;

    ame_clock_gate u_gate (
      .clk       (clk),
      .enable    (room && write_pointer == pointer_t'(e)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    stored_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign entry[e] = stored;
  end

  // The write pointer, count and head flag are formed for both values of
  // the push and picked by it in a select module of its own, so the push
  // stays at the last gate. The head flag is kept beside the count for the
  // builder.
  typedef struct packed {
    pointer_t write_pointer;
    count_t   count;
    logic     head_valid;
  } fill_t;

  fill_t [1:0] fill_next;
  fill_t       fill_taken;

  always_comb begin
    fill_next[0].write_pointer = write_pointer;
    fill_next[0].count         = pop ? count_down : count;
    fill_next[0].head_valid    = pop ? count != count_t'(1) : head_valid;
    fill_next[1].write_pointer = write_pointer + pointer_t'(1);
    fill_next[1].count         = pop ? count : count_up;
    fill_next[1].head_valid    = pop ? head_valid : 1'b1;
    if (rst) begin
      fill_next = '0;
    end
  end

  ame_late_pick #(
    .WIDTH ($bits(fill_t))
  ) u_fill_pick (
    .choice (fill_next),
    .select (push),
    .chosen (fill_taken)
  );

  // The reset is applied to the choices, so no gate follows the pick.
  always_ff @(posedge clk) begin
    write_pointer <= fill_taken.write_pointer;
    count         <= fill_taken.count;
    head_valid    <= fill_taken.head_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + pointer_t'(1);
    end
  end

  // ==========================================================================
  // Head, with the walker's constant fields
  // ==========================================================================
  // The head is a register of its own that follows the entry under the read
  // pointer, including the write into it, so the builder's event starts at
  // a flop rather than behind the pointer's fan-out.
  assign read_after = pop ? read_pointer + pointer_t'(1) : read_pointer;
  assign behind     = entry[read_pointer + pointer_t'(1)];

  always_ff @(posedge clk) begin
    if (room && write_pointer == read_after) begin
      head <= incoming;
    end else begin
      head <= entry[read_after];
    end
  end

  always_comb begin
    head_event        = '0;
    head_event.open   = head.open;
    head_event.close  = head.close;
    head_event.drop   = head.drop;
    head_event.finish = head.finish;
    head_event.bad    = head.bad;
    head_event.kind   = KIND;
    head_event.cont   = head.cont;
    head_event.prior  = head.prior;
    head_event.start  = head.start;
    head_event.last   = head.last;
    head_event.trunc  = head.trunc;
    head_event.passed = head.passed;
  end

  // first beat of the event behind the head
  assign next_valid = count >= count_t'(2);
  assign next_beat  = behind.cont ? 7'd0 : {1'b0, behind.start[10:5]};

  // a walker leaves the HTTP fields at zero
  logic unused_event;

  assign unused_event = ^{push_event.kind, push_event.prev_length, push_event.prev_dir};

  queue_overflow : assert property (@(posedge clk) disable iff (rst) !(push && !room));

endmodule
