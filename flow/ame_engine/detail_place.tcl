# ============================================================================
# detail_place.tcl : design repair, legal placement, placed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 3_gpl.odb $design_macros

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer

# ============================================================================
# Port buffers, slew, capacitance and fanout
# ============================================================================
estimate_parasitics -placement
buffer_ports

# Slew repair alone strings high-fanout selects (700 loads over 200 um) into
# chains of 40 buffers, so those nets get gain-based trees first. Gain trees
# on every net added 34% of wire and overflowed global route after the clock
# tree, so smaller nets are held out of that pass.
set small_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [llength [$net getITerms]] <= $gain_fanout_min && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend small_nets $net
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -buffer_gain $buffer_gain
foreach net $small_nets {
  $net setDoNotTouch 0
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_connect

# ============================================================================
# Legal placement
# ============================================================================
# The detailed placer treats the channels' partial blockages as hard, and
# the hold buffers must reach the channels later, so they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}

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
  utl::error FLW 60 "detailed placement checks found $failures failures"
}

save_stage 3_place
