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
# Worst slack and failing endpoints by unit
# ----------------------------------------------------------------------------
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin   [get_full_name [get_property $path endpoint]]
  set unit  [lindex [split $pin /] 0]
  set slack [get_property $path slack]
  if { ![dict exists $worst $unit] || $slack < [dict get $worst $unit] } {
    dict set worst $unit $slack
  }
  dict incr count $unit
}
puts [format "%-28s %10s %10s" unit worst_ps failing]
foreach unit [lsort [dict keys $worst]] {
  puts [format "%-28s %10.1f %10d" $unit [dict get $worst $unit] [dict get $count $unit]]
}
