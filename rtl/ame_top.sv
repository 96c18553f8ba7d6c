// ============================================================================
// ame_top.sv : application metadata extractor, four engines and shared top
// ============================================================================
module ame_top
  import ame_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // ingress lane 0
  input  logic [255:0] lane0_tdata,
  input  logic [31:0]  lane0_tkeep,
  input  logic         lane0_tlast,
  input  logic [7:0]   lane0_flow,
  input  logic         lane0_dir,
  input  logic [31:0]  lane0_seq,
  input  logic [2:0]   lane0_hint,
  input  logic         lane0_tvalid,
  output logic         lane0_tready,

  // ingress lane 1
  input  logic [255:0] lane1_tdata,
  input  logic [31:0]  lane1_tkeep,
  input  logic         lane1_tlast,
  input  logic [7:0]   lane1_flow,
  input  logic         lane1_dir,
  input  logic [31:0]  lane1_seq,
  input  logic [2:0]   lane1_hint,
  input  logic         lane1_tvalid,
  output logic         lane1_tready,

  // ingress lane 2
  input  logic [255:0] lane2_tdata,
  input  logic [31:0]  lane2_tkeep,
  input  logic         lane2_tlast,
  input  logic [7:0]   lane2_flow,
  input  logic         lane2_dir,
  input  logic [31:0]  lane2_seq,
  input  logic [2:0]   lane2_hint,
  input  logic         lane2_tvalid,
  output logic         lane2_tready,

  // ingress lane 3
  input  logic [255:0] lane3_tdata,
  input  logic [31:0]  lane3_tkeep,
  input  logic         lane3_tlast,
  input  logic [7:0]   lane3_flow,
  input  logic         lane3_dir,
  input  logic [31:0]  lane3_seq,
  input  logic [2:0]   lane3_hint,
  input  logic         lane3_tvalid,
  output logic         lane3_tready,

  // record export
  output logic [511:0] exp_tdata,
  output logic         exp_tvalid,
  input  logic         exp_tready,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

endmodule
