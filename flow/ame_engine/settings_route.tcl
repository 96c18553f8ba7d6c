# ============================================================================
# settings_route.tcl : ame_engine settings from clock tree to views
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================
# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set clock_wire_layer      M5
set clock_root_buffer     BUFx24_ASAP7_75t_L
set clock_buffers         {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_trunk_rule      root_only
set sram_clock_pin        clk
set sram_clock_buffer     BUFx12f_ASAP7_75t_L
set sram_pair_distance    15.0

# BUFx2 delays about 31 ps at SS ahead of a tree buffer, and the step is
# measured again after each round.
set clock_delay_cell      BUFx2_ASAP7_75t_L
set clock_delay_step      31.0
set clock_balance_rounds  6

# ============================================================================
# Timing repair
# ============================================================================
set setup_margin          0
set hold_margin           5
set hold_buffer_percent   20

# ============================================================================
# Routing
# ============================================================================
set signal_layers         M2-M6
set clock_layers          M4-M6
set layer_adjustment      0.25
set antenna_iterations    5
set route_end_iteration   64

# ============================================================================
# Fill and extraction
# ============================================================================
# Each row needs fill of every Vt implant, so these come in all three. The
# fill goes in after routing, so it holds no decap (final.tcl).
set fill_cells {FILLER FILLERxp5}
set extraction_rules      rcx_patterns.rules

