# ============================================================================
# global_route.tcl : global route, repair on routed wires, antennas
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl

load_stage_corners 4_cts.odb $design_macros
read_built_tree_sdc

set report_dir $::env(DESIGN_DIR)/reports

# ============================================================================
# Global route
# ============================================================================
# Nothing is routed above M6, the engine's top layer under the top's grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

# M2 keeps the full derating for pin access. With 0.25 on every layer the
# rip-up did not converge (run 39: 78,630 overflow before it, mostly M3 and
# M5 over the beat buffer and matcher), and the upper layers' own blockages
# already take 16 to 32% of their tracks.
foreach {layer adjustment} [list M2 $layer_adjustment M3 0.15 M4 0.15 M5 0.10 M6 0.10] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GRT_ALLOW_CONGESTION=1 lets a trial run go on with overflow left after the
# rip-up iterations, so that its later stages show what else fails. The
# overflow stays in the report.
set congestion_args {}
if { [info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) eq "1" } {
  set congestion_args {-allow_congestion}
  puts "global route: trial run, overflow allowed after the rip-up iterations"
}

set congestion_iterations 50
if { [info exists ::env(GRT_ITERATIONS)] && $::env(GRT_ITERATIONS) ne "" } {
  set congestion_iterations $::env(GRT_ITERATIONS)
}

# The router's lines go to the log as they come and are kept for the
# overflow table.
proc route_globally { iterations report extra } {
  global_route \
    -congestion_iterations  $iterations \
    -congestion_report_file $report \
    -verbose {*}$extra
}
set failed [catch {
  tee -variable output \
    [list route_globally $congestion_iterations $report_dir/5_grt_congestion.rpt $congestion_args]
} message]

# Overflow by layer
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
if { $failed } {
  utl::error FLW 90 "global route failed: $message"
}

# ============================================================================
# Repair on global-route parasitics
# ============================================================================
# GRT_SKIP_REPAIR=1 leaves repair to later stages in a trial run, since on
# the congested engine each incremental route after a repair takes long.
set skip_repair [expr { [info exists ::env(GRT_SKIP_REPAIR)] && $::env(GRT_SKIP_REPAIR) eq "1" }]
if { $skip_repair } {
  puts "global route: trial run, no repair on global-route parasitics"
} else {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair_design.rpt

  estimate_parasitics -global_routing
  repair_setup_hold $setup_margin $hold_margin $hold_buffer_percent

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair_timing.rpt

  # Timing repair resizes and buffers without the slew margin, so design
  # repair runs once more on the rerouted nets.
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_grt_congestion_repair_slew.rpt
  check_placement -verbose
}

# ============================================================================
# Antennas
# ============================================================================
# In this OpenROAD, repair_antennas right after the first route leaves no
# routes for the parasitics (EST-0005, run 39), so a trial without repair
# leaves antennas to the detailed route stage, which repairs them too.
if { !$skip_repair } {
  repair_antennas -iterations $antenna_iterations
  check_placement -verbose
  check_antennas -report_file $report_dir/5_grt_antennas.rpt
}

# ============================================================================
# Timing and save
# ============================================================================
estimate_parasitics -global_routing
report_stage_timing 5_grt
report_hold_and_limits 5_grt

save_stage 5_grt
