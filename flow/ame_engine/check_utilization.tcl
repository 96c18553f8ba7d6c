# ============================================================================
# check_utilization.tcl : engine utilization against its target
# ============================================================================

source $::env(FLOW_ROOT)/flow/ame_engine/check_limits.tcl

if { [info exists ::env(UTILIZATION_MARGIN)] && $::env(UTILIZATION_MARGIN) ne "" } {
  set utilization_margin $::env(UTILIZATION_MARGIN)
}

read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Cells, taps and macros over the core
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area   [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]

puts [format "  cells and taps %10.1f um2" $cell_area]
puts [format "  macros         %10.1f um2" $macro_area]
puts [format "  core           %10.1f um2" $core_area]

set state [expr { abs($utilization - $utilization_target) <= $utilization_margin ? "PASS" : "FAIL" }]
puts [format "%s utilization %.1f%% of %s, target %.0f%% within %.1f points" $state \
  [expr { 100 * $utilization }] [file tail $::env(ODB)] \
  [expr { 100 * $utilization_target }] [expr { 100 * $utilization_margin }]]
if { $state eq "FAIL" } {
  utl::error FLW 82 "utilization outside its target"
}
