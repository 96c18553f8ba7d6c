// ============================================================================
// scan_flop_without_enable.v : chain 5 holds a flop whose SE is tied low
// ============================================================================
module ame_engine (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire [255:0] in_tdata,
  input  wire [31:0]  in_tkeep,
  input  wire         in_tlast,
  input  wire [7:0]   in_flow,
  input  wire         in_dir,
  input  wire [31:0]  in_seq,
  input  wire [2:0]   in_hint,
  input  wire         in_tvalid,
  output wire         in_tready,
  output wire [191:0] rec_tdata,
  output wire         rec_tlast,
  output wire         rec_tvalid,
  input  wire         rec_tready,
  input  wire         cfg_valid,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_data,
  output wire [7:0]   evt_pulse,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

 wire chain0_first;
 wire chain0_second;
 wire chain0_third;
 wire chain1_first;
 wire chain1_second;
 wire chain1_third;
 wire chain2_first;
 wire chain2_second;
 wire chain2_third;
 wire chain3_first;
 wire chain3_second;
 wire chain3_third;
 wire chain4_first;
 wire chain4_second;
 wire chain4_third;
 wire chain5_first;
 wire chain5_second;
 wire chain5_third;
 wire chain6_first;
 wire chain6_second;
 wire chain6_third;
 wire chain7_first;
 wire chain7_second;
 wire chain7_third;

 SDFHx1_ASAP7_75t_L chain0_first_reg (.CLK(core_clk),
    .QN(chain0_first),
    .D(cfg_data[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_second_reg (.CLK(core_clk),
    .QN(chain0_second),
    .D(cfg_data[0]),
    .SE(scan_en),
    .SI(chain0_first));
 SDFHx1_ASAP7_75t_L chain0_third_reg (.CLK(core_clk),
    .QN(chain0_third),
    .D(cfg_data[0]),
    .SE(scan_en),
    .SI(chain0_second));
 SDFHx1_ASAP7_75t_L chain1_first_reg (.CLK(core_clk),
    .QN(chain1_first),
    .D(cfg_data[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_second_reg (.CLK(core_clk),
    .QN(chain1_second),
    .D(cfg_data[1]),
    .SE(scan_en),
    .SI(chain1_first));
 SDFHx1_ASAP7_75t_L chain1_third_reg (.CLK(core_clk),
    .QN(chain1_third),
    .D(cfg_data[1]),
    .SE(scan_en),
    .SI(chain1_second));
 SDFHx1_ASAP7_75t_L chain2_first_reg (.CLK(core_clk),
    .QN(chain2_first),
    .D(cfg_data[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_second_reg (.CLK(core_clk),
    .QN(chain2_second),
    .D(cfg_data[2]),
    .SE(scan_en),
    .SI(chain2_first));
 SDFHx1_ASAP7_75t_L chain2_third_reg (.CLK(core_clk),
    .QN(chain2_third),
    .D(cfg_data[2]),
    .SE(scan_en),
    .SI(chain2_second));
 SDFHx1_ASAP7_75t_L chain3_first_reg (.CLK(core_clk),
    .QN(chain3_first),
    .D(cfg_data[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain3_second_reg (.CLK(core_clk),
    .QN(chain3_second),
    .D(cfg_data[3]),
    .SE(scan_en),
    .SI(chain3_first));
 SDFHx1_ASAP7_75t_L chain3_third_reg (.CLK(core_clk),
    .QN(chain3_third),
    .D(cfg_data[3]),
    .SE(scan_en),
    .SI(chain3_second));
 SDFHx1_ASAP7_75t_L chain4_first_reg (.CLK(core_clk),
    .QN(chain4_first),
    .D(cfg_data[4]),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain4_second_reg (.CLK(core_clk),
    .QN(chain4_second),
    .D(cfg_data[4]),
    .SE(scan_en),
    .SI(chain4_first));
 SDFHx1_ASAP7_75t_L chain4_third_reg (.CLK(core_clk),
    .QN(chain4_third),
    .D(cfg_data[4]),
    .SE(scan_en),
    .SI(chain4_second));
 SDFHx1_ASAP7_75t_L chain5_first_reg (.CLK(core_clk),
    .QN(chain5_first),
    .D(cfg_data[5]),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L chain5_second_reg (.CLK(core_clk),
    .QN(chain5_second),
    .D(cfg_data[5]),
    .SE(1'b0),
    .SI(chain5_first));
 SDFHx1_ASAP7_75t_L chain5_third_reg (.CLK(core_clk),
    .QN(chain5_third),
    .D(cfg_data[5]),
    .SE(scan_en),
    .SI(chain5_second));
 SDFHx1_ASAP7_75t_L chain6_first_reg (.CLK(core_clk),
    .QN(chain6_first),
    .D(cfg_data[6]),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain6_second_reg (.CLK(core_clk),
    .QN(chain6_second),
    .D(cfg_data[6]),
    .SE(scan_en),
    .SI(chain6_first));
 SDFHx1_ASAP7_75t_L chain6_third_reg (.CLK(core_clk),
    .QN(chain6_third),
    .D(cfg_data[6]),
    .SE(scan_en),
    .SI(chain6_second));
 SDFHx1_ASAP7_75t_L chain7_first_reg (.CLK(core_clk),
    .QN(chain7_first),
    .D(cfg_data[7]),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L chain7_second_reg (.CLK(core_clk),
    .QN(chain7_second),
    .D(cfg_data[7]),
    .SE(scan_en),
    .SI(chain7_first));
 SDFHx1_ASAP7_75t_L chain7_third_reg (.CLK(core_clk),
    .QN(chain7_third),
    .D(cfg_data[7]),
    .SE(scan_en),
    .SI(chain7_second));

 assign scan_out[0] = chain0_third;
 assign scan_out[1] = chain1_third;
 assign scan_out[2] = chain2_third;
 assign scan_out[3] = chain3_third;
 assign scan_out[4] = chain4_third;
 assign scan_out[5] = chain5_third;
 assign scan_out[6] = chain6_third;
 assign scan_out[7] = chain7_third;
 assign in_tready = 1'b0;
 assign rec_tdata = 192'h0;
 assign rec_tlast = 1'b0;
 assign rec_tvalid = 1'b0;
 assign evt_pulse = 8'h0;
endmodule
