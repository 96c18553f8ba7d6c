# ============================================================================
# synth_timing.tcl : setup paths of a synthesized netlist, no wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

read_platform_lefs {fakeram7_256x32 fakeram_256x128}
read_platform_libs WC {fakeram7_256x32 fakeram_256x128}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Worst endpoints, then the worst path in full
# ----------------------------------------------------------------------------
set paths [expr { [info exists ::env(PATHS)] ? $::env(PATHS) : 30 }]

report_tns
report_wns
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout} -digits 1

# ----------------------------------------------------------------------------
# Worst slack and failing endpoints by unit, and by unit pair
# ----------------------------------------------------------------------------
# The pair table names the unit of the startpoint as well, so a path that
# crosses units is seen apart from the paths inside its endpoint's unit.
proc unit_of { pin } {
  set parts [split $pin /]
  if { [llength $parts] == 1 } {
    return port
  }
  return [lindex $parts 0]
}

set worst       [dict create]
set count       [dict create]
set pair_worst  [dict create]
set pair_count  [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set end   [unit_of [get_full_name [get_property $path endpoint]]]
  set start [unit_of [get_full_name [get_property $path startpoint]]]
  set pair  "$start -> $end"
  set slack [get_property $path slack]
  if { ![dict exists $worst $end] || $slack < [dict get $worst $end] } {
    dict set worst $end $slack
  }
  if { ![dict exists $pair_worst $pair] || $slack < [dict get $pair_worst $pair] } {
    dict set pair_worst $pair $slack
  }
  dict incr count $end
  dict incr pair_count $pair
}
puts [format "%-28s %10s %10s" unit worst_ps failing]
foreach unit [lsort [dict keys $worst]] {
  puts [format "%-28s %10.1f %10d" $unit [dict get $worst $unit] [dict get $count $unit]]
}
puts ""
puts [format "%-56s %10s %10s" "start unit -> end unit" worst_ps failing]
foreach pair [lsort [dict keys $pair_worst]] {
  puts [format "%-56s %10.1f %10d" $pair [dict get $pair_worst $pair] [dict get $pair_count $pair]]
}
