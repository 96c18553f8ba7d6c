# ============================================================================
# detail_place.tcl : design repair, legal placement, placed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 3_gpl.odb $design_macros

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================
# The strips carry nets of up to 400 um, which get their repeaters here.
estimate_parasitics -placement
repair_design
global_connect

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Timing and checks
# ============================================================================
estimate_parasitics -placement
report_stage_timing 3_place

set failures 0
incr failures [check_macros 1]
incr failures [check_supplies {VDD VSS} 1]
incr failures [check_tap_reach $tap_reach_limit]
if { $failures > 0 } {
  utl::error FLW 81 "detailed placement checks found $failures failures"
}

save_stage 3_place
