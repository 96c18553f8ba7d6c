# ============================================================================
# pdn.tcl : rails, M5 and M6 straps, SRAM grids
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 2_pins.odb $design_macros

# ============================================================================
# Supply connections
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grids
# ============================================================================
# The fakeram supply pins are M4 bars across the macro, so denser M5
# straps over each macro pick them up and land on the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $macro_strap_pitch -offset $strap_m5_offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 2_pdn
