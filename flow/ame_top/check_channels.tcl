# ============================================================================
# check_channels.tcl : engine row channels and edge distance
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

if { [info exists ::env(DEF)] } {
  read_platform_lefs {}
  read_lef $::env(LEF)
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

set failures 0
proc fail { message } {
  global failures
  puts "  FAIL $message"
  incr failures
}

# ============================================================================
# Engines west to east
# ============================================================================
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $engine_master } {
    set box [$inst getBBox]
    lappend engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set engines [lsort -integer -index 0 $engines]
if { [llength $engines] != 4 } {
  fail "expected 4 engines, found [llength $engines]"
}

puts "Engine row against the plan, at most $engine_channel_max um"
puts [format "  %-12s %10s %10s %10s %10s" engine x0 y0 x1 y1]
foreach engine $engines {
  lassign $engine x0 y0 x1 y1 name
  puts [format "  %-12s %10.3f %10.3f %10.3f %10.3f" $name [um $x0] [um $y0] [um $x1] [um $y1]]
}

# ============================================================================
# Lane order and one row
# ============================================================================
set lane 0
foreach engine $engines {
  set name [lindex $engine 4]
  if { ![regexp {(\d+)$} $name -> number] || $number != $lane } {
    fail "engine $name stands in place $lane of the row"
  }
  if { [lindex $engine 1] != [lindex [lindex $engines 0] 1] } {
    fail "engine $name is out of the row"
  }
  incr lane
}

# ============================================================================
# Distances
# ============================================================================
# The west end faces the core edge directly. The south and north strips
# are sized by the floorplan and are reported, not judged.
set first [lindex $engines 0]
set last  [lindex $engines end]
set west  [um [expr { [lindex $first 0] - [$core xMin] }]]
puts [format "  %-32s %8.3f um" "west edge to engine 0" $west]
if { $west < 0 || $west > $engine_channel_max } {
  fail [format "engine 0 stands %.3f um from the core's west edge" $west]
}

foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
  set channel [um [expr { [lindex $right 0] - [lindex $left 2] }]]
  puts [format "  %-32s %8.3f um" "channel [lindex $left 4] to [lindex $right 4]" $channel]
  if { $channel < 0 || $channel > $engine_channel_max } {
    fail [format "channel between %s and %s is %.3f um" [lindex $left 4] [lindex $right 4] $channel]
  }
}

puts [format "  %-32s %8.3f um" "south strip" [um [expr { [lindex $first 1] - [$core yMin] }]]]
puts [format "  %-32s %8.3f um" "north strip" [um [expr { [$core yMax] - [lindex $first 3] }]]]
puts [format "  %-32s %8.3f um" "engine 3 to the core's east edge" [um [expr { [$core xMax] - [lindex $last 2] }]]]

if { $failures > 0 } {
  utl::error FLW 130 "engine row check found $failures failures"
}
puts "  engine row: 4 engines in lane order, every channel and the west edge within $engine_channel_max um"
