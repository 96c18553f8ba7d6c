# ============================================================================
# congestion.tcl : global route usage by region of the top
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Regions
# ============================================================================
# Each region is a list of boxes.
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $engine_master } {
    set box [$inst getBBox]
    lappend engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set engines [lsort -integer -index 0 $engines]
lassign [lindex $engines 0] row_x0 row_y0 - row_y1
set row_x1 [lindex [lindex $engines end] 2]

set regions [list \
  "north strip"   [list [list $row_x0 $row_y1 $row_x1 [$core yMax]]] \
  "south strip"   [list [list $row_x0 [$core yMin] $row_x1 $row_y0]] \
  "merger column" [list [list $row_x1 [$core yMin] [$core xMax] [$core yMax]]]]
set channel_number 0
foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
  incr channel_number
  lappend regions "channel $channel_number" [list [list [lindex $left 2] $row_y0 [lindex $right 0] $row_y1]]
}
lappend regions "over engines" $engines

# ============================================================================
# Demand from the route guides
# ============================================================================
# A guide is one wire along its layer's direction, so its length within a
# region, weighted by the share of its width there, is the demand.
array set demand {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if { $layer ni $congestion_layers } {
      continue
    }
    set box [$guide getBox]
    set gx0 [$box xMin]
    set gy0 [$box yMin]
    set gx1 [$box xMax]
    set gy1 [$box yMax]
    set horizontal [expr { [[$guide getLayer] getDirection] eq "HORIZONTAL" }]
    foreach { name boxes } $regions {
      foreach region $boxes {
        lassign $region x0 y0 x1 y1
        set dx [expr { min($gx1, $x1) - max($gx0, $x0) }]
        set dy [expr { min($gy1, $y1) - max($gy0, $y0) }]
        if { $dx <= 0 || $dy <= 0 } {
          continue
        }
        if { $horizontal } {
          set length [expr { double($dx) * $dy / ($gy1 - $gy0) }]
        } else {
          set length [expr { double($dy) * $dx / ($gx1 - $gx0) }]
        }
        set key "$name,$layer"
        set demand($key) [expr { ([info exists demand($key)] ? $demand($key) : 0.0) + $length }]
      }
    }
  }
}

# ============================================================================
# Capacity from the tracks
# ============================================================================
# Every track counts, so supply straps and the router's own 25% adjustment
# are left in the capacity.
proc track_length { layer_name boxes } {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr { [$layer getDirection] eq "HORIZONTAL" }]
  set tracks [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]
  set total 0.0
  foreach region $boxes {
    lassign $region x0 y0 x1 y1
    set count 0
    foreach track $tracks {
      if { $horizontal ? ($track >= $y0 && $track < $y1) : ($track >= $x0 && $track < $x1) } {
        incr count
      }
    }
    set total [expr { $total + $count * double($horizontal ? $x1 - $x0 : $y1 - $y0) }]
  }
  return $total
}

# ============================================================================
# Table
# ============================================================================
# Over the engines only M7 is free, so only M7 is counted there.
set report [open $::env(REPORT) w]
set header [format "%-14s %-6s %12s %12s %8s" region layer demand_um tracks_um usage]
puts $header
puts $report $header
foreach { name boxes } $regions {
  foreach layer $congestion_layers {
    if { $name eq "over engines" && $layer ne $routing_top_layer } {
      continue
    }
    set capacity [track_length $layer $boxes]
    set used [expr { [info exists demand($name,$layer)] ? $demand($name,$layer) : 0.0 }]
    set line [format "%-14s %-6s %12.0f %12.0f %7.1f%%" $name $layer \
      [expr { $used / $dbu }] [expr { $capacity / $dbu }] [expr { 100.0 * $used / $capacity }]]
    puts $line
    puts $report $line
  }
}
close $report
