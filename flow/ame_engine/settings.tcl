# ============================================================================
# settings.tcl : ame_engine physical settings by flow stage
# ============================================================================

set design_name   ame_engine
set design_macros {fakeram7_256x32}

# ============================================================================
# Floorplan
# ============================================================================
set core_utilization      0.53
set core_margin           1.08
set site_name             asap7sc7p5t
set width_grid            0.432
set height_grid           0.540

# Each SRAM input gets about five hold buffers after the clock tree
set hold_buffers_per_pin  5
set hold_buffer_master    BUFx2_ASAP7_75t_L

# Four engines stand in one row of the top's 2:1 outline. Three 10 um
# channels, a 60 um merger column and 18 um edges add 126 um to the row,
# and the south and north strips add 50 um to the height. The top of run
# 49 adds 141.7 um and 61.0 um, which moves the engine's width by under 1 um.
set top_row_extra         126.0
set top_height_extra      50.0

# ============================================================================
# Macros
# ============================================================================
set sram_master           fakeram7_256x32
set context_pattern       *context_store*
set capture_pattern       *capture_store*
set pin_channel_width     6.48
set macro_halo            1.08
set logic_column_min      20.0
set pair_gap_min          10.0
set channel_max_density   20
set tap_distance          25.0
set tap_reach_limit       30.0
set tap_master            TAPCELL_ASAP7_75t_R

# ============================================================================
# Pins
# ============================================================================
set pin_layer             M5
set pin_width             0.024
set pin_depth             0.240
set pin_corner_keepout    2.0

# Port order, west to east, each bus from bit 0 up
set south_ports {
  in_tdata in_tkeep in_tlast in_flow in_dir in_seq in_hint in_tvalid in_tready
}
set north_ports {
  rec_tdata rec_tlast rec_tvalid rec_tready
  cfg_valid cfg_addr cfg_data
  evt_pulse
  core_clk core_rst_n
  scan_en test_mode scan_in scan_out
}

# ============================================================================
# Power grid
# ============================================================================
set rail_width            0.018
set rail_pitch            0.540
set strap_m5_width        0.120
set strap_m5_spacing      0.072
set strap_m5_pitch        5.400
set strap_m5_offset       0.300
set strap_m6_width        0.288
set strap_m6_spacing      0.096
set strap_m6_pitch        5.400
set strap_m6_offset       0.513
set macro_strap_pitch     2.160

# ============================================================================
# Scan
# ============================================================================
set scan_chain_count      8
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out

# ============================================================================
# Placement
# ============================================================================
set routing_top_layer     M6
set placement_density     0.62

# ============================================================================
# Design repair
# ============================================================================
# Extracted slew at SS ran up to a third over the global-route estimate, so
# repair aims 25% under the Liberty limit at every stage.
set slew_margin           25
set cap_margin            10
set buffer_gain           4.0
set gain_fanout_min       64
