# ============================================================================
# count_cells.tcl : cells and area per module instance of a netlist
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

read_platform_lefs {fakeram7_256x32 fakeram_256x128}
read_platform_libs WC {fakeram7_256x32 fakeram_256x128}
read_verilog $::env(NETLIST)
link_design -hier $::env(TOP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Inclusive totals of one module instance
# ----------------------------------------------------------------------------
proc module_totals { module } {
  global dbu
  set cells  0
  set flops  0
  set macros 0
  set area   0.0
  foreach inst [$module getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
      continue
    }
    incr cells
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    if { [$master isSequential] } {
      incr flops
    }
  }
  foreach child [$module getChildren] {
    lassign [module_totals [$child getMaster]] child_cells child_flops child_macros child_area
    incr cells  $child_cells
    incr flops  $child_flops
    incr macros $child_macros
    set area [expr { $area + $child_area }]
  }
  return [list $cells $flops $macros $area]
}

proc report_tree { module depth } {
  set children {}
  foreach child [$module getChildren] {
    lappend children [list [$child getName] $child]
  }
  foreach entry [lsort -dictionary -index 0 $children] {
    set child  [lindex $entry 1]
    set master [$child getMaster]
    lassign [module_totals $master] cells flops macros area
    set name [string repeat "  " $depth][$child getName]
    puts [format $::row_format $name [module_name $master] $cells $flops $macros [format %.2f $area]]
    report_tree $master [expr { $depth + 1 }]
  }
}

# Uniquified names carry the instance path after a dollar sign
proc module_name { module } {
  return [lindex [split [$module getName] "\$"] 0]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set row_format  "%-40s %-20s %8s %7s %6s %10s"
set rule        [string repeat - 96]
set top         [$block getTopModule]

puts [format $row_format instance module cells seq macros area_um2]
puts $rule
report_tree $top 0
lassign [module_totals $top] cells flops macros area
puts $rule
puts [format $row_format total [$top getName] $cells $flops $macros [format %.2f $area]]

# Threshold voltage mix
set slvt 0
foreach inst [$block getInsts] {
  if { [string match *_SL [[$inst getMaster] getName]] } {
    incr slvt
  }
}
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr { 100.0 * $slvt / max($cells, 1) }]]
