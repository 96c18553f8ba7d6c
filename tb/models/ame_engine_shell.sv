// ============================================================================
// ame_engine_shell.sv : engine black box for top-level scan shift
// ============================================================================
module ame_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_flow,
  input  logic         in_dir,
  input  logic [31:0]  in_seq,
  input  logic [2:0]   in_hint,
  input  logic         in_tvalid,
  output logic         in_tready,
  output logic [191:0] rec_tdata,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [7:0]   evt_pulse,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Outputs are left unknown, since no top chain may depend on them
  assign in_tready  = 1'bx;
  assign rec_tdata  = 'x;
  assign rec_tlast  = 1'bx;
  assign rec_tvalid = 1'bx;
  assign evt_pulse  = 'x;
  assign scan_out   = 'x;

endmodule
