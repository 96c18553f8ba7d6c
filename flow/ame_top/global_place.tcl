# ============================================================================
# global_place.tcl : timing-driven placement around the fixed macros
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_pdn.odb $design_macros

# ============================================================================
# Global placement
# ============================================================================
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer $layer_adjustment

global_placement -timing_driven -routability_driven -density $placement_density

# Timing-driven placement adds buffers, whose supply pins are still open.
global_connect

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement
report_stage_timing 3_gpl

# ============================================================================
# Checks
# ============================================================================
set failures 0
incr failures [check_constraints]
incr failures [check_macros 0]
incr failures [check_supplies {VDD VSS} 0]
incr failures [check_tap_reach $tap_reach_limit]
if { $failures > 0 } {
  utl::error FLW 80 "global placement checks found $failures failures"
}

save_stage 3_gpl
