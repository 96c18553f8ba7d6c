// ============================================================================
// ame_tb_lane.sv : ingress lane driver and handshake checks
// ============================================================================
`timescale 1ns/1ps

module ame_tb_lane #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [63:0]  cycle,

  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast,
  output logic [7:0]   flow,
  output logic         dir,
  output logic [31:0]  seq,
  output logic [2:0]   hint,
  output logic         tvalid,
  input  logic         tready,
  input  logic         record_held,

  output logic         token_valid,
  output logic [15:0]  token_segment,
  output logic [63:0]  token_cycle
);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int SEGMENT_WORDS = 8;
  localparam int SEGMENT_LIMIT = 32768;
  localparam int PAYLOAD_LIMIT = 16384;
  localparam int FLUSH         = -1;

  logic [31:0]  segment_memory [0:SEGMENT_WORDS*SEGMENT_LIMIT-1];
  logic [255:0] payload_memory [0:PAYLOAD_LIMIT-1];
  int           segment_count;

  initial begin
    for (int i = 0; i < SEGMENT_WORDS * SEGMENT_LIMIT; i++) segment_memory[i] = '0;
    for (int i = 0; i < PAYLOAD_LIMIT; i++) payload_memory[i] = '0;
    $readmemh("tb/vectors/segments.hex", segment_memory);
    $readmemh("tb/vectors/payload.hex", payload_memory);
    segment_count = 0;
    while (segment_count < SEGMENT_LIMIT && segment_memory[SEGMENT_WORDS*segment_count] != 0)
      segment_count++;
  end

  function automatic logic [31:0] field(int segment, int word);
    return segment_memory[SEGMENT_WORDS*segment + word];
  endfunction

  // ==========================================================================
  // Control from the sequencer
  // ==========================================================================

  int queue[$];
  bit hold_release;
  int bubble_percent;
  bit scramble_all;
  bit measuring;
  bit quiet;
  int stall_cycles;
  int held_cycles;
  int beats_accepted;
  int segments_accepted;
  int window_segments;
  logic [63:0] window_first;
  logic [63:0] window_last;
  int errors;

  function automatic void play(int phase, int repeats);
    for (int r = 0; r < repeats; r++)
      for (int s = 0; s < segment_count; s++)
        if (field(s, 0)[1:0] == 2'(LANE) && field(s, 0)[15:8] == 8'(phase))
          queue.push_back(s);
  endfunction

  function automatic void set_bubbles(int percent, bit scramble);
    bubble_percent = percent;
    scramble_all   = scramble;
  endfunction

  function automatic void stall_start();
    measuring       = 1'b1;
    stall_cycles    = 0;
    held_cycles     = 0;
    window_segments = 0;
  endfunction

  // E of table 1 in half records, from the beats as they are taken, for a
  // stream that decides promise_step half records a beat. The lane rate is
  // owed from the start, and again after PROMISE_RUN cycles in a row that
  // end with E at zero, until E passes its bound.
  localparam int PROMISE_BOUND = 8;
  localparam int PROMISE_RUN   = 20;

  int promise_step;
  int promise_level;
  int promise_zero_run;
  bit promise_owed;
  int promise_stalls;

  function automatic void promise_start(int step);
    promise_step     = step;
    promise_level    = 0;
    promise_zero_run = 0;
    promise_owed     = 1'b1;
    promise_stalls   = 0;
  endfunction

  function automatic void set_quiet(bit value);
    quiet = value;
  endfunction

  function automatic void stall_stop();
    measuring = 1'b0;
  endfunction

  // ==========================================================================
  // Current item
  // ==========================================================================

  bit          active;
  int          item;
  int          beat;
  int          beats;
  int          length;
  int          gap;
  int          hold;
  bit          held;
  bit          filler;
  bit          scramble;
  bit          beyond;
  int          spacing;
  int          pause;
  logic [31:0] filler_state;
  logic [31:0] item_seq;
  logic [7:0]  item_flow;
  logic        item_dir;
  logic [2:0]  item_hint;
  int          payload_index;

  bit          discard;
  bit          in_reset;
  bit          after_tlast;
  int          release_edges;
  bit          reset_tready_reported;

  function automatic bit busy();
    return (active || queue.size() != 0) && !held;
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  function automatic void load_item(int index);
    active = 1'b1;
    item   = index;
    beat   = 0;
    held   = 1'b0;
    pause  = 0;
    hold_release = 1'b0;
    if (index == FLUSH) begin
      length    = 23;
      gap       = 0;
      hold      = 0;
      filler    = 1'b0;
      scramble  = 1'b0;
      beyond    = 1'b0;
      spacing   = 0;
      item_seq  = 32'hF1F1_0000;
      item_flow = 8'hFF;
      item_dir  = 1'b0;
      item_hint = 3'd3;
    end else begin
      length        = int'(field(index, 2)[11:0]);
      hold          = int'(field(index, 2)[19:12]);
      gap           = int'(field(index, 2)[31:20]);
      filler        = field(index, 0)[30];
      scramble      = scramble_all;
      beyond        = field(index, 0)[2];
      spacing       = int'(field(index, 0)[7:4]);
      filler_state  = field(index, 3);
      payload_index = int'(field(index, 3));
      item_seq      = field(index, 1);
      item_flow     = field(index, 0)[23:16];
      item_dir      = field(index, 0)[24];
      item_hint     = field(index, 0)[27:25];
    end
    beats = (length + 31) / 32;
  endfunction

  // one-beat DNS query for flow 255, sent after a core reset that found the lane idle
  function automatic logic [255:0] flush_beat();
    logic [255:0] data;
    data = '0;
    data[8*5 +: 8]  = 8'h01;
    data[8*12 +: 8] = 8'h05;
    data[8*13 +: 8] = "f";
    data[8*14 +: 8] = "l";
    data[8*15 +: 8] = "u";
    data[8*16 +: 8] = "s";
    data[8*17 +: 8] = "h";
    data[8*20 +: 8] = 8'h01;
    data[8*22 +: 8] = 8'h01;
    return data;
  endfunction

  function automatic logic [255:0] beat_data(int count);
    logic [255:0] data;
    if (item == FLUSH) return flush_beat();
    if (filler) begin
      for (int i = 0; i < 32; i++) begin
        filler_state ^= filler_state << 13;
        filler_state ^= filler_state >> 17;
        filler_state ^= filler_state << 5;
        data[8*i +: 8] = filler_state[7:0];
      end
    end else begin
      int offset;
      offset = payload_index + 32 * beat;
      data = 256'({payload_memory[offset / 32 + 1], payload_memory[offset / 32]} >> (8 * (offset % 32)));
    end
    // The vectors may give the bytes past tkeep of a last beat.
    if (!beyond)
      for (int i = count; i < 32; i++)
        data[8*i +: 8] = scramble ? 8'($urandom) : 8'h00;
    return data;
  endfunction

  task automatic present();
    int count;
    count = (beat == beats - 1) ? length - 32 * beat : 32;
    tdata  <= beat_data(count);
    tkeep  <= 32'((64'd1 << count) - 1);
    tlast  <= (beat == beats - 1);
    tvalid <= 1'b1;
    if (beat == 0 || !scramble) begin
      flow <= item_flow;
      dir  <= item_dir;
      seq  <= item_seq;
      hint <= item_hint;
    end else begin
      flow <= 8'($urandom);
      dir  <= 1'($urandom);
      seq  <= $urandom;
      hint <= 3'($urandom);
    end
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================

  initial begin
    tdata  = '0;
    tkeep  = '0;
    tlast  = 1'b0;
    flow   = '0;
    dir    = 1'b0;
    seq    = '0;
    hint   = '0;
    tvalid = 1'b0;
    token_valid   = 1'b0;
    token_segment = '0;
    token_cycle   = '0;
    active = 1'b0;
    item   = 0;
    beat   = 0;
    beats  = 0;
    length = 0;
    gap    = 0;
    hold   = 0;
    held   = 1'b0;
    filler = 1'b0;
    scramble = 1'b0;
    beyond   = 1'b0;
    spacing  = 0;
    pause    = 0;
    filler_state  = '0;
    payload_index = 0;
    discard       = 1'b0;
    in_reset      = 1'b0;
    after_tlast   = 1'b0;
    release_edges = 0;
    reset_tready_reported = 1'b0;
    hold_release   = 1'b0;
    bubble_percent = 0;
    scramble_all   = 1'b0;
    measuring      = 1'b0;
    quiet          = 1'b0;
    stall_cycles   = 0;
    held_cycles    = 0;
    beats_accepted = 0;
    segments_accepted = 0;
    window_segments = 0;
    promise_step     = 0;
    promise_level    = 0;
    promise_zero_run = 0;
    promise_owed     = 1'b0;
    promise_stalls   = 0;
    window_first = '0;
    window_last  = '0;
    errors = 0;
  end

  bit clock_seen;

  always @(posedge core_clk) clock_seen <= 1'b1;

  always @(posedge core_clk) begin
    bit accepted;
    bit was_after_tlast;

    accepted        = tvalid && tready;
    was_after_tlast = after_tlast;
    after_tlast     = 1'b0;
    token_valid    <= 1'b0;

    // core reset, judged from the second edge of the run: a reset held low
    // from time zero has had no edge yet at the first one
    if (!core_rst_n) begin
      if (clock_seen && tready && !reset_tready_reported) begin
        $display("ERROR lane %0d: tready high during core reset at %0t", LANE, $realtime);
        errors++;
        reset_tready_reported = 1'b1;
      end
      accepted = 1'b0;
      if (!in_reset) begin
        in_reset = 1'b1;
        queue.delete();
        if (!active || (beat == 0 && !tvalid)) begin
          load_item(FLUSH);
          tvalid <= 1'b0;
        end
        hold_release = 1'b1;
        discard = 1'b1;
      end
    end else begin
      if (in_reset) begin
        in_reset      = 1'b0;
        release_edges = 0;
        reset_tready_reported = 1'b0;
      end
      if (release_edges < 1000) release_edges++;

      // handshake rules
      if (quiet) begin
        // ports undefined while scan_en is high
      end else if (was_after_tlast && tready) begin
        $display("ERROR lane %0d: tready high in the cycle after tlast at %0t", LANE, $realtime);
        errors++;
      end
      if (release_edges == 9 && !tready && !was_after_tlast) begin
        $display("ERROR lane %0d: tready still low 9 cycles after core reset release", LANE);
        errors++;
      end
      if (measuring && tvalid && !tready && !was_after_tlast && release_edges > 8) begin
        stall_cycles++;
        if (record_held) held_cycles++;
      end
      if (promise_step > 0) begin
        if (promise_owed && tvalid && !tready && !was_after_tlast) promise_stalls++;
        promise_level = (promise_level > 0 ? promise_level - 1 : 0) + (accepted ? promise_step : 0);
        if (promise_level > PROMISE_BOUND) begin
          promise_owed     = 1'b0;
          promise_zero_run = 0;
        end else if (promise_level == 0) begin
          if (promise_zero_run < PROMISE_RUN) promise_zero_run++;
          if (promise_zero_run >= PROMISE_RUN) promise_owed = 1'b1;
        end else begin
          promise_zero_run = 0;
        end
      end
    end

    // accepted beat
    if (accepted) begin
      beats_accepted++;
      if (beat == 0 && !discard && item != FLUSH) begin
        token_valid   <= 1'b1;
        token_segment <= 16'(item);
        token_cycle   <= cycle;
        if (measuring) begin
          if (window_segments == 0) window_first = cycle;
          window_last = cycle;
          window_segments++;
        end
      end
      beat++;
      if (tlast) begin
        after_tlast = 1'b1;
        active      = 1'b0;
        if (discard) discard = 1'b0;
        else segments_accepted++;
      end else begin
        pause = spacing;
      end
    end

    // next beat
    if (!tvalid || accepted) begin
      tvalid <= 1'b0;
      if (!active && queue.size() != 0) begin
        load_item(queue.pop_front());
      end
      if (active) begin
        if (gap > 0) begin
          gap--;
        end else if (pause > 0) begin
          pause--;
        end else if (hold > 0 && beat == hold && !hold_release) begin
          held = 1'b1;
        end else if (bubble_percent > 0 && $urandom_range(99) < bubble_percent) begin
          held = 1'b0;
        end else begin
          held = 1'b0;
          present();
        end
      end
    end
  end

endmodule
