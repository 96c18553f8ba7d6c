# ============================================================================
# pdn.tcl : regional rails to M6, M7 to M9 over all
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_pins.odb $design_macros

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# ============================================================================
# Supply connections
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================
# The north strip's lowest M6 pair lies a row pair above the engines'
# keep-out, so that its first rows do not hang on M5 stubs.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_y0     [expr { double([[$block getCoreArea] yMin]) / $dbu }]
set engine_y    [[odb::dbDoubleProperty_find $block engine_y_um] getValue]
set engine_h    [expr { double([[[ord::get_db] findMaster $engine_master] getHeight]) / $dbu }]
set strip_floor [expr { $engine_y + $engine_h + $grid_halo_y + $row_pair }]
set strap_m6_offset [expr { fmod($strip_floor - $core_y0, $strap_m6_pitch) }]

# Rails and the M5 and M6 straps stop at the engines, whose M1 to M6 are
# their own. M7 to M9 run over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
  -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
  -pitch $strap_m9_pitch -offset $strap_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ============================================================================
# Engine grids
# ============================================================================
# Each engine's M6 supply pins meet the top's M7 straps that cross it.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells $engine_master \
  -halo [list $engine_halo $grid_halo_y $engine_halo $grid_halo_y]

add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ============================================================================
# FIFO macro grids
# ============================================================================
# The fakeram supply pins are M4 bars across the macro, so denser M5
# straps over each macro pick them up and land on the top's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $grid_halo_y $macro_halo $grid_halo_y]

add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $macro_strap_pitch -offset $strap_m5_offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_pdn
