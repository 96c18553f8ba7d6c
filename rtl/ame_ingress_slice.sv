// ============================================================================
// ame_ingress_slice.sv : register slice on one ingress lane
// ============================================================================
module ame_ingress_slice (
  input  logic         clk,
  input  logic         rst_n,

  // lane from the port
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_flow,
  input  logic         in_dir,
  input  logic [31:0]  in_seq,
  input  logic [2:0]   in_hint,
  input  logic         in_tvalid,
  output logic         in_tready,

  // lane to the engine
  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic [7:0]   out_flow,
  output logic         out_dir,
  output logic [31:0]  out_seq,
  output logic [2:0]   out_hint,
  output logic         out_tvalid,
  input  logic         out_tready,

  // beats held at the start of a table write
  input  logic         table_mark,
  output logic         table_wait
);

  localparam int WIDTH = 333;

  logic [WIDTH-1:0] in_beat;
  logic [WIDTH-1:0] main_beat;
  logic [WIDTH-1:0] skid_beat;
  logic             main_valid;
  logic             skid_valid;
  logic             skid_next;
  logic             accept;
  logic             advance;
  logic [1:0]       before_count;
  logic             mark;

  assign in_beat = {in_tdata, in_tkeep, in_tlast, in_flow, in_dir, in_seq, in_hint};
  assign accept  = in_tvalid & in_tready;
  assign advance = out_tready | ~main_valid;

  // occupancy and tready
  assign skid_next = ~advance & (skid_valid | accept);

  // The slice drops tready for the cycle after it takes a tlast, so that the
  // lane's idle cycle lines up with the engine's and costs no second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_tready  <= 1'b0;
    end else begin
      main_valid <= ~advance | skid_valid | accept;
      skid_valid <= skid_next;
      in_tready  <= ~skid_next & ~(accept & in_tlast);
    end
  end

  // beat registers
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

  // A table write waits until the beats held here at its start have entered
  // the engine. They may have been accepted before its transfer, and the
  // engine can hold them for as long as its buffers are full. The mark comes
  // registered from the core registers across the die and is registered
  // here again, so the count takes the beats held two cycles after the
  // start. Those still include every beat held at the start that has not
  // left, since the slice passes beats on in order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark <= 1'b0;
    end else begin
      mark <= table_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_count <= 2'd0;
    end else if (mark) begin
      before_count <= 2'(skid_valid) + 2'(main_valid & ~out_tready);
    end else if (main_valid && out_tready && before_count != 2'd0) begin
      before_count <= before_count - 2'd1;
    end
  end

  assign table_wait = before_count != 2'd0;

  assign {out_tdata, out_tkeep, out_tlast, out_flow, out_dir, out_seq, out_hint} = main_beat;
  assign out_tvalid = main_valid;

endmodule
