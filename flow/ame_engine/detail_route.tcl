# ============================================================================
# detail_route.tcl : detailed route, antennas
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl

load_stage 5_grt.odb $design_macros

set report_dir $::env(DESIGN_DIR)/reports

# ============================================================================
# Detailed route
# ============================================================================
# The free sites stay empty for the router, because the decaps' M1 shapes
# beside the pins left 170,290 violations after the first iteration in
# run 39. The final stage fills them with cells that have no metal.
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE_ITERATIONS cuts a trial run short, leaving its violations in the report
if { [info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne "" } {
  set route_end_iteration $::env(ROUTE_ITERATIONS)
}

set route_args [list \
  -droute_end_iter      $route_end_iteration \
  -output_drc           $report_dir/5_route_drc.rpt \
  -output_maze          $report_dir/5_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose              1]
detailed_route {*}$route_args

# ============================================================================
# Antennas
# ============================================================================
# ROUTE_SKIP_ANTENNAS=1 keeps a trial's route as the router left it, since
# each round of antenna repair routes the whole engine again.
if { [info exists ::env(ROUTE_SKIP_ANTENNAS)] && $::env(ROUTE_SKIP_ANTENNAS) eq "1" } {
  set antenna_iterations 0
}
for { set round 0 } { $round < $antenna_iterations } { incr round } {
  if { ![check_antennas] || ![repair_antennas] } {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/5_route_antennas.rpt

if { ![design_is_routed -verbose] } {
  utl::error FLW 91 "detailed route left nets unrouted"
}

report_design_area
save_stage 5_route
