# ============================================================================
# pins.tcl : lanes and export south, AHB-Lite, clocks and test north
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_macros.odb $design_macros

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set south [expr { double([$die yMin]) / $dbu }]
set north [expr { double([$die yMax]) / $dbu }]

proc figure { name } {
  global block
  return [[odb::dbDoubleProperty_find $block $name] getValue]
}

# ============================================================================
# Port order expanded into bits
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
      utl::error FLW 70 "port $port is not in the design"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# ============================================================================
# Tracks
# ============================================================================
# Each edge keeps the tracks it has used, so later groups take free ones.
proc layer_tracks { layer_name } {
  global block tech
  return [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
}

array set taken {}

proc free_tracks { edge layer_name x0 x1 } {
  global dbu taken
  set first [expr { round($x0 * $dbu) }]
  set last  [expr { round($x1 * $dbu) }]
  set free  {}
  foreach x [layer_tracks $layer_name] {
    if { $x >= $first && $x <= $last && ![info exists taken($edge,$layer_name,$x)] } {
      lappend free $x
    }
  }
  return $free
}

proc put_pin { edge bit layer_name x } {
  global pin_width pin_depth south north dbu taken
  set y [expr { $edge eq "south" ? $south : $north }]
  place_pin -pin_name $bit -layer $layer_name -location [list [expr { double($x) / $dbu }] $y] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  set taken($edge,$layer_name,$x) 1
}

# Spread bits evenly over the free tracks of one or more layers in a span,
# the layers taken in turn from one bit to the next.
proc spread { edge bits layers x0 x1 } {
  set count  [llength $bits]
  set spans  {}
  foreach layer_name $layers {
    lappend spans [free_tracks $edge $layer_name $x0 $x1]
  }
  set share [expr { int(ceil(double($count) / [llength $layers])) }]
  foreach tracks $spans layer_name $layers {
    if { [llength $tracks] < 2 * $share } {
      utl::error FLW 71 "$share pins on $layer_name need more than [llength $tracks] tracks from $x0 to $x1"
    }
  }
  set index 0
  foreach bit $bits {
    set turn    [expr { $index % [llength $layers] }]
    set slot    [expr { $index / [llength $layers] }]
    set tracks  [lindex $spans $turn]
    set step    [expr { double([llength $tracks]) / $share }]
    set x       [lindex $tracks [expr { int(($slot + 0.5) * $step) }]]
    put_pin $edge $bit [lindex $layers $turn] $x
    incr index
  }
  puts [format "  %s edge: %4d pins from %8.3f to %8.3f on %s" $edge $count $x0 $x1 [join $layers { and }]]
}

set engine_x     [figure engine_x_um]
set engine_pitch [figure engine_pitch_um]
set engine_width [expr { double([[$db findMaster $engine_master] getWidth]) / $dbu }]

# ============================================================================
# South edge
# ============================================================================
# Each lane lies under its own engine, its bytes ascending and the
# descriptor and handshake at the lane's east end.
set placed 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set ports {}
  foreach field $lane_fields {
    lappend ports lane${lane}_$field
  }
  set x0 [expr { $engine_x + $lane * $engine_pitch + $pin_edge_keepout }]
  set x1 [expr { $engine_x + $lane * $engine_pitch + $engine_width - $pin_edge_keepout }]
  set bits [port_bits $ports]
  spread south $bits $lane_pin_layer $x0 $x1
  incr placed [llength $bits]
}

# The export lies under the merger column, data ascending, then the handshake.
set bits [port_bits $export_ports]
spread south $bits $export_pin_layers [expr { [figure merger_x0_um] + $pin_edge_keepout }] \
  [expr { [figure merger_x1_um] - $pin_edge_keepout }]
incr placed [llength $bits]

# ============================================================================
# North edge
# ============================================================================
# Each engine's chains leave straight up from its own scan pins.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $engine_master } {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> lane
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { ![regexp {^scan_(in|out)\[(\d+)\]$} [$mterm getName] -> direction chain] } {
      continue
    }
    set bit  "scan_$direction\[[expr { $lane * $chains_per_engine + $chain }]\]"
    set box  [[lindex [$mterm getMPins] 0] getBBox]
    set x    [expr { $origin_x + ([$box xMin] + [$box xMax]) / 2 }]
    set layer_name [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    put_pin north $bit $layer_name $x
    incr placed
  }
}
puts "  north edge: engine chains above their engines"

# AHB-Lite at the west end, over the register block
set bits [port_bits $ahb_ports]
spread north $bits $north_pin_layer [expr { [figure engine_x_um] + $pin_edge_keepout }] \
  [expr { [figure engine_x_um] + 0.6 * $engine_width }]
incr placed [llength $bits]

# Clocks, core reset, test controls and the top's own chains at the middle
set ports $middle_ports
foreach chain $top_chains {
  lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set bits   [port_bits $ports]
set middle [expr { double([$die xMax]) / $dbu / 2.0 }]
spread north $bits $north_pin_layer [expr { $middle - 10.0 }] [expr { $middle + 10.0 }]
incr placed [llength $bits]

# ============================================================================
# Every port placed
# ============================================================================
set ports [llength [$block getBTerms]]
if { $placed != $ports } {
  utl::error FLW 72 "pin plan covers $placed of $ports ports"
}
puts "  $placed of $ports ports placed"

save_stage 2_pins
