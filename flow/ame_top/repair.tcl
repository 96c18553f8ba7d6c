# ============================================================================
# repair.tcl : setup and hold repair after the clock tree
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

set ::clock_tree_built 1
load_stage_corners 4_cts.odb $design_macros

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The port budgets follow the built tree's mean arrival, found once the
# parasitics are estimated.
read_flow_sdc

# ============================================================================
# Setup and hold repair
# ============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin

# A trial run may set another cap on make's command line
# (HOLD_BUFFER_PERCENT). Hold repair that stops at its cap leaves the rest
# of the misses to sign-off, which reports them, so the flow goes on.
if { [info exists ::env(HOLD_BUFFER_PERCENT)] && $::env(HOLD_BUFFER_PERCENT) ne "" } {
  set hold_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
unset_dont_use $hold_cells
if { [catch {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
} hold_message] } {
  utl::warn FLW 92 "hold repair stopped at its cap of $hold_buffer_percent% buffers: $hold_message"
}
set_dont_use $hold_cells
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Timing and checks
# ============================================================================
estimate_parasitics -placement
report_corner_timing 4_repair
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency

set failures 0
incr failures [check_macros 1]
incr failures [check_supplies {VDD VSS} 1]
incr failures [check_tap_reach $tap_reach_limit]
if { $failures > 0 } {
  utl::error FLW 95 "repair checks found $failures failures"
}

save_stage 4_repair
