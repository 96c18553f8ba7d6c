# ============================================================================
# global_route.tcl : global route, overflow by layer, routed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
set dirty_pass [expr { [info exists ::env(TOP_DIRTY_PASS)] && $::env(TOP_DIRTY_PASS) eq "1" }]
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

set ::clock_tree_built 1
load_stage_corners 4_repair.odb $design_macros

# ============================================================================
# Global route
# ============================================================================
# Over the engines only M7 is free, since their abstracts block M1 to M6.
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer $layer_adjustment

# The route finishes despite overflow, so that the report shows where it lies.
set report_dir $::env(DESIGN_DIR)/reports
utl::redirectStringBegin
global_route \
  -congestion_iterations    50 \
  -congestion_report_file   $report_dir/5_grt_congestion.rpt \
  -allow_congestion \
  -verbose
set output [utl::redirectStringEnd]
puts -nonewline $output

# ============================================================================
# Overflow by layer
# ============================================================================
set table [open $report_dir/5_grt_overflow.rpt w]
set keep  0
foreach line [split $output "\n"] {
  if { [string match "*Final congestion report*" $line] } {
    set keep 1
  }
  if { $keep } {
    puts $table $line
  }
  if { $keep && [regexp {^Total\s} [string trim $line]] } {
    set keep 0
  }
}
close $table

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# M7, the only layer over the engines, runs north-south, so a net from the
# engine row to the merger column crosses over the strips and can run a
# millimetre on M2 to M4. Placement estimates do not see those routes.
# Hold is left to the repair on extracted wires, since hold repair on
# global-route parasitics made no step in 30 minutes here.
# TOP_DIRTY_PASS=1 skips this repair, because with overflow left every
# repeater reroutes its net incrementally over the whole overflow map, which
# took more than an hour without finishing (run 39).
if { $dirty_pass } {
  puts "global route: dirty pass, no repair on global-route parasitics"
} else {
  estimate_parasitics -global_routing
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin

  global_route -start_incremental
  detailed_placement -max_displacement $legal_displacement
  global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair.rpt
  check_placement -verbose
  global_connect
}

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -global_routing
report_corner_timing 5_grt

save_stage 5_grt
