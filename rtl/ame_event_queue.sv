// ============================================================================
// ame_event_queue.sv : field events from a parse unit to the builder
// ============================================================================
module ame_event_queue
  import ame_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  field_event_t push_event,
  output logic         room,
  input  logic         pop,
  output logic         head_valid,
  output field_event_t head_event,
  output logic         next_valid,
  output logic [6:0]   next_beat
);

  field_event_t entry [EVENT_SLOTS];
  field_event_t head;
  field_event_t behind;
  logic [1:0]   read_pointer;
  logic [1:0]   read_after;
  logic [1:0]   write_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;

  // The behind pointer is a copy of the read pointer for the builder's next
  // index alone, and carries keep because Yosys merges identical flops.
  (* keep *) logic [1:0] behind_pointer;

  assign room       = count < 3'(EVENT_SLOTS);
  assign count_next = count + 3'(push) - 3'(pop);
  assign head_event = head;

  // first beat of the event behind the head
  assign behind     = entry[behind_pointer];
  assign next_beat  = behind.cont ? 7'd0 : {1'b0, behind.start[10:5]};

  // The free entry at the write pointer takes the event in every cycle, so
  // a late push only moves the pointer. The entries are registers of their
  // own rather than an array, because Yosys would turn the head register
  // behind an array read into a registered address.
  for (genvar e = 0; e < EVENT_SLOTS; e++) begin : g_entry
    field_event_t stored;

    always_ff @(posedge clk) begin
      if (!rst && room && write_pointer == 2'(e)) begin
        stored <= push_event;
      end
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      behind_pointer <= 2'd1;
    end else if (pop) begin
      behind_pointer <= behind_pointer + 2'd1;
    end
  end

  // The count enables every entry write, so the builder takes the queue's
  // fill from flags of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= count_next != 3'd0;
      next_valid <= count_next > 3'd1;
    end
  end

  // The head is a register of its own that follows the entry under the read
  // pointer, including the write into it, so the builder's event starts at
  // a flop rather than behind the pointer's fan-out.
  assign read_after = pop ? read_pointer + 2'd1 : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst && room && write_pointer == read_after) begin
      head <= push_event;
    end else begin
      head <= entry[read_after];
    end
  end

  queue_overflow : assert property (@(posedge clk) disable iff (rst) !(push && !room));

endmodule
