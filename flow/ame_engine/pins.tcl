# ============================================================================
# pins.tcl : lane pins south, records, control and test north
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 2_macros.odb $design_macros

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Expand the port order into bits
# ============================================================================
proc port_bits { ports } {
  global block
  set bits {}
  foreach port $ports {
    if { [$block findBTerm $port] ne "NULL" } {
      lappend bits $port
      continue
    }
    set indexed {}
    foreach bterm [$block getBTerms] {
      if { [regexp "^[string map {[ \\[ ] \\]} $port]\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
        lappend indexed [list $index [$bterm getName]]
      }
    }
    if { [llength $indexed] == 0 } {
      utl::error FLW 30 "port $port is not in the design"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

set south_bits [port_bits $south_ports]
set north_bits [port_bits $north_ports]

set placed [llength [concat $south_bits $north_bits]]
set ports  [llength [$block getBTerms]]
if { $placed != $ports } {
  utl::error FLW 31 "pin order covers $placed of $ports ports"
}

# ============================================================================
# Spread each edge over the pin layer's tracks
# ============================================================================
set layer   [$tech findLayer $pin_layer]
set tracks  [[$block findTrackGrid $layer] getGridX]
set x_first [expr { [$die xMin] + round($pin_corner_keepout * $dbu) }]
set x_last  [expr { [$die xMax] - round($pin_corner_keepout * $dbu) }]

set usable {}
foreach x $tracks {
  if { $x >= $x_first && $x <= $x_last } {
    lappend usable $x
  }
}

proc place_edge { bits y } {
  global usable pin_layer pin_width pin_depth dbu
  set step [expr { [llength $usable] / [llength $bits] }]
  if { $step < 2 } {
    utl::error FLW 32 "[llength $bits] pins need more than [llength $usable] tracks"
  }
  set first [expr { ([llength $usable] - $step * ([llength $bits] - 1)) / 2 }]
  foreach bit $bits {
    set x [expr { double([lindex $usable $first]) / $dbu }]
    place_pin -pin_name $bit -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    incr first $step
  }
  puts [format "  %d pins every %d tracks" [llength $bits] $step]
}

# Locations are pin centres, half a pin inside the die
place_edge $south_bits [expr { double([$die yMin]) / $dbu + $pin_depth / 2 }]
place_edge $north_bits [expr { double([$die yMax]) / $dbu - $pin_depth / 2 }]

save_stage 2_pins
