// ============================================================================
// ame_engine.sv : one engine partition, lane in, records out
// ============================================================================
module ame_engine
  import ame_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ingress lane
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [7:0]   in_flow,
  input  logic         in_dir,
  input  logic [31:0]  in_seq,
  input  logic [2:0]   in_hint,
  input  logic         in_tvalid,
  output logic         in_tready,

  // record stream
  output logic [191:0] rec_tdata,
  output logic         rec_tlast,
  output logic         rec_tvalid,
  input  logic         rec_tready,

  // keyword table broadcast
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  // counter events
  output logic [7:0]   evt_pulse,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
