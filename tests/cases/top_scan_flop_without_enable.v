// ============================================================================
// top_scan_flop_without_enable.v : chain 36 holds a flop whose SE is tied low
// ============================================================================
module ame_top (
  input  wire           core_clk,
  input  wire           core_rst_n,
  input  wire           fabric_clk,
  input  wire           fabric_rst_n,
  input  wire [255:0]   lane0_tdata,
  input  wire [31:0]    lane0_tkeep,
  input  wire           lane0_tlast,
  input  wire [7:0]     lane0_flow,
  input  wire           lane0_dir,
  input  wire [31:0]    lane0_seq,
  input  wire [2:0]     lane0_hint,
  input  wire           lane0_tvalid,
  output wire           lane0_tready,
  input  wire [255:0]   lane1_tdata,
  input  wire [31:0]    lane1_tkeep,
  input  wire           lane1_tlast,
  input  wire [7:0]     lane1_flow,
  input  wire           lane1_dir,
  input  wire [31:0]    lane1_seq,
  input  wire [2:0]     lane1_hint,
  input  wire           lane1_tvalid,
  output wire           lane1_tready,
  input  wire [255:0]   lane2_tdata,
  input  wire [31:0]    lane2_tkeep,
  input  wire           lane2_tlast,
  input  wire [7:0]     lane2_flow,
  input  wire           lane2_dir,
  input  wire [31:0]    lane2_seq,
  input  wire [2:0]     lane2_hint,
  input  wire           lane2_tvalid,
  output wire           lane2_tready,
  input  wire [255:0]   lane3_tdata,
  input  wire [31:0]    lane3_tkeep,
  input  wire           lane3_tlast,
  input  wire [7:0]     lane3_flow,
  input  wire           lane3_dir,
  input  wire [31:0]    lane3_seq,
  input  wire [2:0]     lane3_hint,
  input  wire           lane3_tvalid,
  output wire           lane3_tready,
  output wire [511:0]   exp_tdata,
  output wire           exp_tvalid,
  input  wire           exp_tready,
  input  wire           ahb_hsel,
  input  wire [11:0]    ahb_haddr,
  input  wire [1:0]     ahb_htrans,
  input  wire           ahb_hwrite,
  input  wire [2:0]     ahb_hsize,
  input  wire [31:0]    ahb_hwdata,
  input  wire           ahb_hready,
  output wire           ahb_hreadyout,
  output wire           ahb_hresp,
  output wire [31:0]    ahb_hrdata,
  input  wire           scan_en,
  input  wire           test_mode,
  input  wire [39:0]    scan_in,
  output wire [39:0]    scan_out
);

 wire chain32_first;
 wire chain32_second;
 wire chain32_third;
 wire chain33_first;
 wire chain33_second;
 wire chain33_third;
 wire chain34_first;
 wire chain34_second;
 wire chain34_third;
 wire chain35_first;
 wire chain35_second;
 wire chain35_third;
 wire chain36_first;
 wire chain36_second;
 wire chain36_third;
 wire chain37_first;
 wire chain37_second;
 wire chain37_third;
 wire chain38_first;
 wire chain38_second;
 wire chain38_third;
 wire chain39_first;
 wire chain39_second;
 wire chain39_third;

 SDFHx1_ASAP7_75t_L chain32_first_reg (.CLK(core_clk),
    .QN(chain32_first),
    .D(ahb_hwdata[0]),
    .SE(scan_en),
    .SI(scan_in[32]));
 SDFHx1_ASAP7_75t_L chain32_second_reg (.CLK(core_clk),
    .QN(chain32_second),
    .D(ahb_hwdata[0]),
    .SE(scan_en),
    .SI(chain32_first));
 SDFHx1_ASAP7_75t_L chain32_third_reg (.CLK(core_clk),
    .QN(chain32_third),
    .D(ahb_hwdata[0]),
    .SE(scan_en),
    .SI(chain32_second));
 assign scan_out[32] = chain32_third;
 SDFHx1_ASAP7_75t_L chain33_first_reg (.CLK(core_clk),
    .QN(chain33_first),
    .D(ahb_hwdata[1]),
    .SE(scan_en),
    .SI(scan_in[33]));
 SDFHx1_ASAP7_75t_L chain33_second_reg (.CLK(core_clk),
    .QN(chain33_second),
    .D(ahb_hwdata[1]),
    .SE(scan_en),
    .SI(chain33_first));
 SDFHx1_ASAP7_75t_L chain33_third_reg (.CLK(core_clk),
    .QN(chain33_third),
    .D(ahb_hwdata[1]),
    .SE(scan_en),
    .SI(chain33_second));
 assign scan_out[33] = chain33_third;
 SDFHx1_ASAP7_75t_L chain34_first_reg (.CLK(core_clk),
    .QN(chain34_first),
    .D(ahb_hwdata[2]),
    .SE(scan_en),
    .SI(scan_in[34]));
 SDFHx1_ASAP7_75t_L chain34_second_reg (.CLK(core_clk),
    .QN(chain34_second),
    .D(ahb_hwdata[2]),
    .SE(scan_en),
    .SI(chain34_first));
 SDFHx1_ASAP7_75t_L chain34_third_reg (.CLK(core_clk),
    .QN(chain34_third),
    .D(ahb_hwdata[2]),
    .SE(scan_en),
    .SI(chain34_second));
 assign scan_out[34] = chain34_third;
 SDFHx1_ASAP7_75t_L chain35_first_reg (.CLK(core_clk),
    .QN(chain35_first),
    .D(ahb_hwdata[3]),
    .SE(scan_en),
    .SI(scan_in[35]));
 SDFHx1_ASAP7_75t_L chain35_second_reg (.CLK(core_clk),
    .QN(chain35_second),
    .D(ahb_hwdata[3]),
    .SE(scan_en),
    .SI(chain35_first));
 SDFHx1_ASAP7_75t_L chain35_third_reg (.CLK(core_clk),
    .QN(chain35_third),
    .D(ahb_hwdata[3]),
    .SE(scan_en),
    .SI(chain35_second));
 assign scan_out[35] = chain35_third;
 SDFHx1_ASAP7_75t_L chain36_first_reg (.CLK(core_clk),
    .QN(chain36_first),
    .D(ahb_hwdata[4]),
    .SE(scan_en),
    .SI(scan_in[36]));
 SDFHx1_ASAP7_75t_L chain36_second_reg (.CLK(core_clk),
    .QN(chain36_second),
    .D(ahb_hwdata[4]),
    .SE(1'b0),
    .SI(chain36_first));
 SDFHx1_ASAP7_75t_L chain36_third_reg (.CLK(core_clk),
    .QN(chain36_third),
    .D(ahb_hwdata[4]),
    .SE(scan_en),
    .SI(chain36_second));
 assign scan_out[36] = chain36_third;
 SDFHx1_ASAP7_75t_L chain37_first_reg (.CLK(core_clk),
    .QN(chain37_first),
    .D(ahb_hwdata[5]),
    .SE(scan_en),
    .SI(scan_in[37]));
 SDFHx1_ASAP7_75t_L chain37_second_reg (.CLK(core_clk),
    .QN(chain37_second),
    .D(ahb_hwdata[5]),
    .SE(scan_en),
    .SI(chain37_first));
 SDFHx1_ASAP7_75t_L chain37_third_reg (.CLK(core_clk),
    .QN(chain37_third),
    .D(ahb_hwdata[5]),
    .SE(scan_en),
    .SI(chain37_second));
 assign scan_out[37] = chain37_third;
 SDFHx1_ASAP7_75t_L chain38_first_reg (.CLK(core_clk),
    .QN(chain38_first),
    .D(ahb_hwdata[6]),
    .SE(scan_en),
    .SI(scan_in[38]));
 SDFHx1_ASAP7_75t_L chain38_second_reg (.CLK(core_clk),
    .QN(chain38_second),
    .D(ahb_hwdata[6]),
    .SE(scan_en),
    .SI(chain38_first));
 SDFHx1_ASAP7_75t_L chain38_third_reg (.CLK(core_clk),
    .QN(chain38_third),
    .D(ahb_hwdata[6]),
    .SE(scan_en),
    .SI(chain38_second));
 assign scan_out[38] = chain38_third;
 SDFHx1_ASAP7_75t_L chain39_first_reg (.CLK(fabric_clk),
    .QN(chain39_first),
    .D(ahb_hwdata[7]),
    .SE(scan_en),
    .SI(scan_in[39]));
 SDFHx1_ASAP7_75t_L chain39_second_reg (.CLK(fabric_clk),
    .QN(chain39_second),
    .D(ahb_hwdata[7]),
    .SE(scan_en),
    .SI(chain39_first));
 SDFHx1_ASAP7_75t_L chain39_third_reg (.CLK(fabric_clk),
    .QN(chain39_third),
    .D(ahb_hwdata[7]),
    .SE(scan_en),
    .SI(chain39_second));
 assign scan_out[39] = chain39_third;

endmodule
