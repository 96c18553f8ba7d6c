# ============================================================================
# settings.tcl : ame_top physical settings by flow stage
# ============================================================================

set design_name   ame_top
set design_macros {fakeram_256x128}
set engine_master ame_engine

# ============================================================================
# Floorplan
# ============================================================================
set core_margin           1.08
set site_name             asap7sc7p5t
set row_pair              0.54

# Engines sit on a grid shared by the sites (0.054) and the M5 tracks
# (0.048), so the engines' M5 pins land on the top's tracks. Their y grid
# of 2.16 also holds the M4 tracks.
set engine_x_grid         0.432
set engine_y_grid         2.16

set south_strip           14.0

# The north strip's height follows from its wires on these layers. M2 is
# left to the strip's own cells.
set north_strip_layers    {M4 M6}
set engine_channel        10.0
set engine_channel_max    12.0
set west_edge             4.0
set merger_channel        10.0
set east_edge             4.0
set merger_column_min     50.0
set merger_column_max     100.0

# ============================================================================
# Macros
# ============================================================================
set sram_master           fakeram_256x128
set sram_write_pins       wd_in*
set macro_halo            1.08
set engine_halo           1.08
set tap_distance          25.0
set tap_master            TAPCELL_ASAP7_75t_R
set tap_reach_limit       30.0

# ============================================================================
# Pins
# ============================================================================
set lane_pin_layer        M5
set export_pin_layers     {M3 M5}
set north_pin_layer       M5
set pin_width             0.024
set pin_depth             0.240
set pin_edge_keepout      1.0

# South edge west to east, each lane under its own engine, then the export
set lane_fields           {tdata tkeep tlast flow dir seq hint tvalid tready}
set export_ports          {exp_tdata exp_tvalid exp_tready}

# North edge with the AHB-Lite block at the west end, each engine's chains
# above it, and clocks, resets and the shared test pins at the middle
set ahb_ports             {fabric_clk fabric_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite
                           ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
set middle_ports          {core_clk core_rst_n scan_en test_mode}
set chains_per_engine     8
set top_chains            {32 33 34 35 36 37 38 39}

# ============================================================================
# Power grid
# ============================================================================
set rail_width            0.018
set rail_pitch            0.540
# The strips' dense logic at the north edge of engine 0 set the drop of
# run 44, so M5 stands at twice the engine's density and M6 at its widest.
set strap_m5_width        0.120
set strap_m5_spacing      0.072
set strap_m5_pitch        2.700
set strap_m5_offset       0.300
set strap_m6_width        0.544
set strap_m6_spacing      0.096
set strap_m6_pitch        5.400
set macro_strap_pitch     2.160

# Above and below the engines and FIFO macros the grid keeps out only a
# row pair, since a rail on the keep-out's edge gets no via stack and the
# row beside each engine would then reach M5 on that rail only in the
# channels. The sides keep the full halo, because the engine abstract's
# obstructions stop 1.08 um inside its east and west edges.
set grid_halo_y           0.54

# M7 is also the only signal layer over the engines, so its straps take
# 13% of its tracks. M8 stands at its maximum width, and M8 and M9 at the
# wide-metal spacing. Both are sized for the static drop from the bumps.
set strap_m7_width        0.544
set strap_m7_spacing      0.256
set strap_m7_pitch        10.8
set strap_m7_offset       2.0
set strap_m8_width        2.000
set strap_m8_spacing      1.000
set strap_m8_pitch        6.0
set strap_m8_offset       4.0
set strap_m9_width        4.400
set strap_m9_spacing      1.000
set strap_m9_pitch        10.8
set strap_m9_offset       6.0

# The deck's V6 and V8 spacing needs wider via pitches than pdngen's default.
set cut_pitch_m6_m7       {0.34 0.08}
set cut_pitch_m8_m9       {0.114 0.114}

# The platform gives M8 and M9 no resistance, so the extraction rules'
# values are set.
set m8_resistance         8.4e-3
set m9_resistance         8.9e-3

# ============================================================================
# Scan
# ============================================================================
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out

# The top's chains by clock, in the order of top_chains. The SDC times
# chains 32 to 38 on core_clk and 39 on fabric_clk, and stitching fails
# when the flop counts call for another split.
set scan_chain_clocks     {core_clk core_clk core_clk core_clk core_clk core_clk core_clk fabric_clk}

# Reset synchronizer flops and the core reset's regional copies keep their
# asynchronous reset, which no ASAP7 scan flop has, so they stay off the
# chains.
set unscanned_flops       {u_core_reset_sync.stage* u_fabric_reset_sync.stage* u_*_reset.copy*}

# First stages of the two-flop synchronizers, which must not end a chain
set sync_first_stage      *sync.meta*

# ============================================================================
# Placement
# ============================================================================
set routing_top_layer     M7
set placement_density     0.60
set layer_adjustment      0.25

# Registers kept in the merger column during global placement, with the
# gates of their input cones
set merger_cells          {u_merger.* u_record_fifo.* u_export_slice.*}

# Registers kept at the west end of the north strip during global
# placement, with the gates of their input cones: from the core's west
# edge to this share of engine 0's width, over the AHB-Lite pins
set register_cells        {u_core_regs.*}
set register_fence_share  0.6

# Core reset synchronizer held at its pin during global placement, with
# the gates on the pin's net
set reset_sync_port       core_rst_n
set reset_sync_flops      {u_core_reset_sync.stage*}
set reset_sync_box_width  16.0
set reset_sync_box_height 5.4

# Registers set beside an engine's pins after global placement, found as
# the drivers of these pins through at most two inverters or buffers, on
# this many staggered rows
set engine_pin_registers  {
  u_engine0 {cfg_* rec_tready core_rst_n}
  u_engine1 {cfg_* rec_tready core_rst_n}
  u_engine2 {cfg_* core_rst_n}
  u_engine3 {cfg_* core_rst_n}
}
set pin_register_rows     4

# The engines fill the row's height and no cell stands in the channels, so
# a repeater that repair sets over an engine can lie half an engine's
# height, 158 um, from a legal site. The limits are in um, x then y.
set legal_displacement    {500 600}

# Layers whose route usage is summed by region
set congestion_layers     {M2 M3 M4 M5 M6 M7}

# ============================================================================
# Clock tree and repair
# ============================================================================
# The platform's clock wire estimate (51 ohm/um) is far above M5's 19.
set sram_clock_pin        clk
set engine_clock_pin      core_clk
set clock_wire_layer      M5
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer     BUFx24_ASAP7_75t_L
set clock_cluster_size    20
set clock_cluster_diameter 50

# Hold is kept 10 ps clear, because the engines' views read hold up to
# 25 ps better than flat timing.
set setup_margin          0
set hold_margin           10
set hold_buffer_percent   10

# Every lane input needs 60 to 75 ps of hold delay, since 5% derates on
# 500 to 800 ps of clock insertion part the port reference from the slice
# registers. The kit's hold buffers give that in one cell, where BUFx2
# takes three or four, but the synthesis list bars them with every xp cell.
set hold_cells            {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ============================================================================
# Detailed route, fill and views
# ============================================================================
set route_end_iteration   64

# The repair on extracted wires keeps a tenth of the slew and load limits
# clear, since its own new nets are only estimated until they are routed.
set eco_slew_margin       10
set eco_cap_margin        10
set eco_hold_buffer_percent 2
