// ============================================================================
// ame_export_slice.sv : register slice on the record export
// ============================================================================
module ame_export_slice #(
  parameter int WIDTH = 352
) (
  input  logic             clk,
  input  logic             rst_n,

  // records from the FIFO
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // export port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  // one pulse a record exported
  output logic             exported
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             accept;
  logic             advance;

  assign accept  = in_valid & in_ready;
  assign advance = out_ready | ~out_valid;

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      exported   <= 1'b0;
    end else begin
      out_valid  <= ~advance | skid_valid | accept;
      skid_valid <= ~advance & (skid_valid | accept);
      exported   <= out_valid & out_ready;
    end
  end

  assign in_ready = ~skid_valid;

  // record registers
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
