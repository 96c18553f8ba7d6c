// ============================================================================
// ame_tb_export.sv : export sink, record checker and expected counters
// ============================================================================
`timescale 1ns/1ps

module ame_tb_export (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [63:0]      cycle,

  input  logic [511:0]     exp_tdata,
  input  logic             exp_tvalid,
  output logic             exp_tready,

  input  logic [3:0]       token_valid,
  input  logic [3:0][15:0] token_segment,
  input  logic [3:0][63:0] token_cycle,
  output logic             record_held
);

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int SEGMENT_WORDS = 8;
  localparam int SEGMENT_LIMIT = 32768;
  localparam int RECORD_LIMIT  = 32768;

  logic [31:0]  segment_memory [0:SEGMENT_WORDS*SEGMENT_LIMIT-1];
  logic [351:0] record_memory  [0:RECORD_LIMIT-1];

  initial begin
    for (int i = 0; i < SEGMENT_WORDS * SEGMENT_LIMIT; i++) segment_memory[i] = '0;
    for (int i = 0; i < RECORD_LIMIT; i++) record_memory[i] = '0;
    $readmemh("tb/vectors/segments.hex", segment_memory);
    $readmemh("tb/vectors/records.hex", record_memory);
  end

  function automatic logic [31:0] field(int segment, int word);
    return segment_memory[SEGMENT_WORDS*segment + word];
  endfunction

  function automatic int record_start(int segment, int choice);
    return int'(field(segment, 4 + choice)[15:0]);
  endfunction

  function automatic int record_count(int segment, int choice);
    return int'(field(segment, 4 + choice)[31:16]);
  endfunction

  // Event 0 counts the segment and event 1 its records, so only the others are stored.
  function automatic int event_count(int segment, int choice, int number);
    logic [31:0] word;
    word = field(segment, 6 + choice);
    case (number)
      0:       return 1;
      1:       return record_count(segment, choice);
      2:       return int'(word[7:0]);
      3:       return int'(word[11:8]);
      4:       return int'(word[19:12]);
      5:       return int'(word[23:20]);
      6:       return int'(word[27:24]);
      default: return int'(word[31:28]);
    endcase
  endfunction

  // ==========================================================================
  // Expected records, one token per accepted segment
  // ==========================================================================

  localparam int CHOICE_OLD    = 1;
  localparam int CHOICE_NEW    = 2;
  localparam int CHOICE_EITHER = 3;

  typedef struct {
    int          segment;
    int          choices;
    int          matched;
    logic [63:0] accepted;
  } token_t;

  token_t tokens [4][$];

  int expected_count [4][8];
  int exported;
  int errors;
  int records_checked;
  logic [63:0] last_record_cycle;

  // Table write window of section 6.3, in core cycles. The pair of tables is
  // swapped when the second of a segment's pair is in force at its phase.
  bit          swapped;
  bit          window_started;
  bit          window_closed;
  logic [63:0] window_start;
  logic [63:0] window_end;

  function automatic void window_open(logic [63:0] start);
    window_started = 1'b1;
    window_closed  = 1'b0;
    window_start   = start;
  endfunction

  function automatic void window_finish(logic [63:0] finish);
    window_closed = 1'b1;
    window_end    = finish + 16;
  endfunction

  function automatic int choices_of(int segment, logic [63:0] accepted);
    int old_choice;
    int new_choice;
    if (!field(segment, 0)[28]) return CHOICE_OLD;
    old_choice = swapped ? CHOICE_NEW : CHOICE_OLD;
    new_choice = swapped ? CHOICE_OLD : CHOICE_NEW;
    if (!window_started || accepted < window_start) return old_choice;
    if (!window_closed || accepted <= window_end) return CHOICE_EITHER;
    return new_choice;
  endfunction

  function automatic void set_swapped(bit value);
    swapped        = value;
    window_started = 1'b0;
    window_closed  = 1'b0;
  endfunction

  function automatic void resolve(int lane, token_t token, int choice);
    for (int v = 0; v < 8; v++)
      expected_count[lane][v] += event_count(token.segment, choice, v);
  endfunction

  function automatic int complete_choice(token_t token);
    for (int choice = 0; choice < 2; choice++)
      if (token.choices[choice] && record_count(token.segment, choice) == token.matched)
        return choice;
    return -1;
  endfunction

  function automatic string describe(logic [351:0] record);
    return $sformatf("lane %0d flow %0d dir %0d seq %08h type %0d chain %0d bytes %0d last %0d trunc %0d data %h",
                     record[1:0], record[9:2], record[10], record[42:11], record[46:43], record[52:47],
                     record[58:53], record[59], record[60], record[351:96]);
  endfunction

  // Time stamps count core cycles from the release of the core reset inside
  // the block, which may lag the port by a few cycles.
  localparam int STAMP_LAG = 16;

  bit          stamp_seen;
  logic [31:0] last_stamp;
  logic [63:0] release_cycle;

  function automatic void check_stamp(logic [511:0] data, logic [63:0] accepted);
    logic [31:0] stamp;
    logic [31:0] step;
    logic [63:0] since;
    stamp = data[415:384];
    step  = stamp - last_stamp;
    since = cycle - release_cycle;
    if (stamp_seen && (step < 2 || step[31])) begin
      $display("ERROR export: time stamp %0d follows %0d in %s", stamp, last_stamp, describe(data[351:0]));
      errors++;
    end
    if (64'(stamp) >= since) begin
      $display("ERROR export: time stamp %0d not before the export, %0d cycles after reset, in %s",
               stamp, since, describe(data[351:0]));
      errors++;
    end
    if (64'(stamp) + 64'(STAMP_LAG) < accepted - release_cycle) begin
      $display("ERROR export: time stamp %0d before its segment was accepted, %0d cycles after reset, in %s",
               stamp, accepted - release_cycle, describe(data[351:0]));
      errors++;
    end
    stamp_seen = 1'b1;
    last_stamp = stamp;
  endfunction

  // After a mismatch the record is tried once against the next segment, so
  // that one fault does not fail every later record of the lane.
  function automatic void check_record(logic [511:0] data);
    int lane;
    bit done;
    bit retried;
    lane = int'(data[1:0]);
    retried = 1'b0;
    records_checked++;
    if (data[511:416] != '0 || data[383:352] != '0) begin
      $display("ERROR export: bits 511:416 or 383:352 not zero in %s", describe(data[351:0]));
      errors++;
    end
    done = 1'b0;
    while (!done) begin
      token_t token;
      int alive;
      int choice;
      if (tokens[lane].size() == 0) begin
        $display("ERROR export: unexpected record %s", describe(data[351:0]));
        errors++;
        return;
      end
      token = tokens[lane][0];
      alive = 0;
      for (int c = 0; c < 2; c++)
        if (token.choices[c] && token.matched < record_count(token.segment, c)
            && record_memory[record_start(token.segment, c) + token.matched] == data[351:0])
          alive |= 1 << c;
      if (alive != 0) begin
        check_stamp(data, token.accepted);
        token.choices = alive;
        token.matched++;
        tokens[lane][0] = token;
        choice = complete_choice(token);
        if (choice >= 0 && (alive & ~(1 << choice)) == 0) begin
          resolve(lane, token, choice);
          void'(tokens[lane].pop_front());
        end
        done = 1'b1;
      end else begin
        choice = complete_choice(token);
        if (choice >= 0) begin
          resolve(lane, token, choice);
          void'(tokens[lane].pop_front());
        end else begin
          for (int c = 0; c < 2; c++)
            if (token.choices[c] && token.matched < record_count(token.segment, c))
              $display("ERROR export: segment %0d record %0d expected %s",
                       token.segment, token.matched,
                       describe(record_memory[record_start(token.segment, c) + token.matched]));
          $display("ERROR export:                      received %s", describe(data[351:0]));
          if (field(token.segment, 0)[28])
            $display("ERROR export: segment %0d accepted in cycle %0d, choices %0d, table write window %0d to %0d",
                     token.segment, token.accepted, token.choices, window_start,
                     window_closed ? window_end : 64'hFFFF_FFFF);
          errors++;
          resolve(lane, token, token.choices[0] ? 0 : 1);
          void'(tokens[lane].pop_front());
          if (retried) begin
            done = 1'b1;
          end
          retried = 1'b1;
        end
      end
    end
  endfunction

  // missing records, once traffic has drained
  function automatic int settle();
    int missing;
    missing = 0;
    for (int lane = 0; lane < 4; lane++) begin
      while (tokens[lane].size() != 0) begin
        token_t token;
        int choice;
        token = tokens[lane][0];
        choice = complete_choice(token);
        if (choice >= 0) begin
          resolve(lane, token, choice);
        end else begin
          for (int c = 0; c < 2; c++)
            if (token.choices[c])
              $display("ERROR export: lane %0d segment %0d missing record %0d of %0d, next %s",
                       lane, token.segment, token.matched, record_count(token.segment, c),
                       describe(record_memory[record_start(token.segment, c) + token.matched]));
          resolve(lane, token, token.choices[0] ? 0 : 1);
          errors++;
          missing++;
        end
        void'(tokens[lane].pop_front());
      end
    end
    return missing;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      foreach (tokens[lane][i])
        if (complete_choice(tokens[lane][i]) < 0) count++;
    return count;
  endfunction

  function automatic void clear_counts();
    for (int lane = 0; lane < 4; lane++)
      for (int v = 0; v < 8; v++)
        expected_count[lane][v] = 0;
    exported = 0;
  endfunction

  // ==========================================================================
  // Export handshake
  // ==========================================================================

  localparam int MODE_READY  = 0;
  localparam int MODE_HOLD   = 1;
  localparam int MODE_RANDOM = 2;

  int mode;
  int ready_percent;

  // rate measurement after a release
  bit          rate_active;
  int          rate_records;
  logic [63:0] rate_first;
  logic [63:0] rate_last;

  function automatic void set_mode(int new_mode, int percent);
    mode          = new_mode;
    ready_percent = percent;
  endfunction

  function automatic void rate_start();
    rate_active  = 1'b1;
    rate_records = 0;
  endfunction

  bit           in_reset;
  bit           reset_valid_reported;
  bit           waiting;
  logic [511:0] waiting_data;
  bit           quiet;

  function automatic void set_quiet(bit value);
    quiet = value;
  endfunction

  // Record path held: a record waits at a held export, from then until the
  // FIFO has run empty, or the export gave a record in each of the last
  // four two-cycle slots, so records queue behind its rate.
  bit         export_held;
  logic [7:0] transfers;

  // Lanes driven alike: records are kept by lane and compared with each
  // other instead of the model's.
  bit           alike;
  logic [351:0] alike_records [4][$];

  function automatic void alike_start();
    alike = 1'b1;
    for (int lane = 0; lane < 4; lane++) alike_records[lane].delete();
  endfunction

  function automatic int alike_stop();
    int differences;
    differences = 0;
    alike = 1'b0;
    $display("NOTE alike records by lane %0d %0d %0d %0d", alike_records[0].size(), alike_records[1].size(),
             alike_records[2].size(), alike_records[3].size());
    for (int lane = 1; lane < 4; lane++) begin
      if (alike_records[lane].size() != alike_records[0].size()) begin
        $display("ERROR export: lane %0d gave %0d records, lane 0 %0d, with the lanes driven alike",
                 lane, alike_records[lane].size(), alike_records[0].size());
        differences++;
      end
      foreach (alike_records[lane][i])
        if (i < alike_records[0].size() && alike_records[lane][i] !== alike_records[0][i]) begin
          $display("ERROR export: lane %0d record %0d %s", lane, i, describe(alike_records[lane][i]));
          $display("ERROR export:        lane 0 record %0d %s", i, describe(alike_records[0][i]));
          differences++;
          break;
        end
    end
    return differences;
  endfunction

  initial begin
    exp_tready = 1'b0;
    mode = MODE_READY;
    ready_percent = 100;
    exported = 0;
    errors = 0;
    records_checked = 0;
    last_record_cycle = '0;
    swapped        = 1'b0;
    window_started = 1'b0;
    window_closed  = 1'b0;
    window_start   = '0;
    window_end     = '0;
    rate_active  = 1'b0;
    rate_records = 0;
    rate_first   = '0;
    rate_last    = '0;
    in_reset = 1'b1;
    reset_valid_reported = 1'b0;
    stamp_seen    = 1'b0;
    last_stamp    = '0;
    release_cycle = '0;
    waiting = 1'b0;
    waiting_data = '0;
    quiet = 1'b0;
    alike = 1'b0;
    export_held = 1'b0;
    transfers = '0;
    record_held = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      for (int v = 0; v < 8; v++)
        expected_count[lane][v] = 0;
  end

  bit clock_seen;

  always @(posedge core_clk) clock_seen <= 1'b1;

  always @(posedge core_clk) begin
    // judged from the second edge of the run, as in the lane checker
    if (!core_rst_n) begin
      if (clock_seen && exp_tvalid && !reset_valid_reported) begin
        $display("ERROR export: exp_tvalid high during core reset at %0t", $realtime);
        errors++;
        reset_valid_reported = 1'b1;
      end
      if (!in_reset) begin
        in_reset = 1'b1;
        for (int lane = 0; lane < 4; lane++) tokens[lane].delete();
        clear_counts();
      end
      waiting = 1'b0;
      export_held = 1'b0;
      transfers = '0;
    end else begin
      if (in_reset) begin
        release_cycle = cycle;
        stamp_seen    = 1'b0;
      end
      in_reset = 1'b0;
      reset_valid_reported = 1'b0;

      // record path
      if (exp_tvalid && !exp_tready) export_held = 1'b1;
      else if (!exp_tvalid)          export_held = 1'b0;
      transfers = {transfers[6:0], exp_tvalid && exp_tready};

      // AXI4-Stream stability while stalled
      if (quiet) begin
        // ports undefined while scan_en is high
      end else if (waiting && (!exp_tvalid || exp_tdata != waiting_data)) begin
        $display("ERROR export: record changed or withdrawn while exp_tready low at %0t", $realtime);
        errors++;
      end

      // tokens of segments accepted in the previous cycle
      for (int lane = 0; lane < 4; lane++) begin
        if (token_valid[lane] && !alike) begin
          token_t token;
          token.segment  = int'(token_segment[lane]);
          token.accepted = token_cycle[lane];
          token.choices  = choices_of(token.segment, token.accepted);
          token.matched  = 0;
          tokens[lane].push_back(token);
        end
      end

      // transfer
      if (exp_tvalid && exp_tready && alike) begin
        alike_records[exp_tdata[1:0]].push_back({exp_tdata[351:2], 2'b00});
        stamp_seen = 1'b0;
      end else if (exp_tvalid && exp_tready && quiet) begin
        stamp_seen = 1'b0;
      end else if (exp_tvalid && exp_tready) begin
        check_record(exp_tdata);
        exported++;
        last_record_cycle = cycle;
        if (rate_active) begin
          if (rate_records == 0) rate_first = cycle;
          rate_last = cycle;
          rate_records++;
        end
      end
      waiting      = exp_tvalid && !exp_tready;
      waiting_data = exp_tdata;
    end

    record_held <= export_held || $countones(transfers) >= 4;

    case (mode)
      MODE_READY: exp_tready <= 1'b1;
      MODE_HOLD:  exp_tready <= 1'b0;
      default:    exp_tready <= ($urandom_range(99) < ready_percent);
    endcase
  end

endmodule
