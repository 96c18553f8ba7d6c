// ============================================================================
// ame_merger.sv : four record streams into the record FIFO
// ============================================================================
module ame_merger (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  checks_on,

  // engine record streams, two beats a record
  input  logic [3:0][191:0]     rec_tdata,
  input  logic [3:0]            rec_tlast,
  input  logic [3:0]            rec_tvalid,
  output logic [3:0]            rec_tready,

  // record FIFO write
  output logic                  write_valid,
  output logic [351:0]          write_data,
  output logic [31:0]           write_stamp,
  input  logic                  write_ready
);

  // ==========================================================================
  // Input registers and staging, one per engine
  // ==========================================================================
  logic [3:0]                   request;
  logic [3:0]                   grant;
  logic [3:0][351:0]            candidate;

  for (genvar e = 0; e < 4; e++) begin : g_input

    logic [192:0] in_beat;
    logic [192:0] main_beat;
    logic [192:0] skid_beat;
    logic         main_valid;
    logic         skid_valid;
    logic         accept;
    logic         advance;
    logic         take_first;
    logic         take_second;
    logic         first_held;
    logic         record_full;
    logic [189:0] stage_first;
    logic [159:0] stage_second;

    // register slice at the merger input
    assign in_beat = {rec_tlast[e], rec_tdata[e]};
    assign accept  = rec_tvalid[e] & rec_tready[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid    <= 1'b0;
        skid_valid    <= 1'b0;
        rec_tready[e] <= 1'b0;
      end else begin
        main_valid    <= ~advance | skid_valid | accept;
        skid_valid    <= ~advance & (skid_valid | accept);
        rec_tready[e] <= advance | ~(skid_valid | accept);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        main_beat <= skid_valid ? skid_beat : in_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid) begin
        skid_beat <= in_beat;
      end
    end

    // staging of one record
    // A first beat may enter in the cycle its record leaves, which keeps one
    // engine at one record every two cycles.
    assign take_first  = main_valid & ~main_beat[192] & (~first_held & ~record_full | grant[e]);
    assign take_second = main_valid & main_beat[192] & first_held;
    assign advance     = take_first | take_second | ~main_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_held  <= 1'b0;
        record_full <= 1'b0;
      end else begin
        first_held  <= take_first | (first_held & ~take_second);
        record_full <= take_second | (record_full & ~grant[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (take_first) begin
        stage_first <= main_beat[191:2];
      end
    end

    always_ff @(posedge clk) begin
      if (take_second) begin
        stage_second <= main_beat[159:0];
      end
    end

    // lane number into header bits 1:0
    assign request[e]   = record_full;
    assign candidate[e] = {352{grant[e]}} & {stage_second, stage_first, 2'(e)};

    // beats of a record alternate first and second
    assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      ~main_valid | (main_beat[192] == first_held));

  end

  // ==========================================================================
  // Round-robin arbiter and FIFO write register
  // ==========================================================================
  logic [3:0]   priority_mask;
  logic [31:0]  cycle_count;
  logic [3:0]   masked_request;
  logic [3:0]   winner;
  logic         write_free;

  assign write_free     = ~write_valid | write_ready;
  assign masked_request = request & priority_mask;
  assign winner         = (|masked_request) ? (masked_request & (~masked_request + 4'd1))
                                            : (request & (~request + 4'd1));
  assign grant          = write_free ? winner : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 4'b1111;
      cycle_count   <= 32'd0;
      write_valid   <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (|grant) begin
        priority_mask <= ~(grant | (grant - 4'd1));
      end
      write_valid <= (|grant) | (write_valid & ~write_ready);
    end
  end

  // The stamp is the cycle count of the FIFO write itself, not of the grant.
  assign write_stamp = cycle_count;

  always_ff @(posedge clk) begin
    if (|grant) begin
      write_data <= candidate[0] | candidate[1] | candidate[2] | candidate[3];
    end
  end

endmodule
