# ============================================================================
# check_clock.tcl : clock insertion delay and skew against limits
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/check_limits.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/clock_figures.tcl

foreach { name variable } {CLOCK_SKEW_LIMIT clock_skew_limit SRAM_OFFSET_LIMIT sram_offset_limit
                           INSERTION_LIMIT insertion_limit} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set $variable $::env($name)
  }
}

load_stage_corners [file tail $::env(ODB)] $design_macros
read_built_tree_sdc

# Extracted parasitics where the database is routed, global-route
# estimates where it is routed globally, else placement estimates
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(SPEF)
  }
} elseif { [file tail $::env(ODB)] eq "5_grt.odb" } {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

lassign [write_clock_figures $::env(REPORT)] skew offset insertion

set failures 0
foreach { value limit label } [list \
    $skew      $clock_skew_limit  "flop skew" \
    $offset    $sram_offset_limit "SRAM offset from the flops' mean" \
    $insertion $insertion_limit   "insertion delay"] {
  set state [expr { $value <= $limit ? "PASS" : "FAIL" }]
  puts [format "%s %s %.1f ps, limit %.1f ps" $state $label $value $limit]
  if { $state eq "FAIL" } {
    incr failures
  }
}
if { $failures > 0 } {
  utl::error FLW 80 "clock check found $failures failures"
}
