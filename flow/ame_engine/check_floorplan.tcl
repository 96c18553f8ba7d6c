# ============================================================================
# check_floorplan.tcl : placed engine and settings against floorplan targets
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

read_db $::env(ODB)

set db       [ord::get_db]
set tech     [$db getTech]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set failures 0
set passed   0

proc verdict { ok message } {
  global failures passed
  if { $ok } {
    puts "PASS $message"
    incr passed
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# ============================================================================
# Targets
# ============================================================================
# The floorplan utilization may move by 0.5 points, since the outline is
# rounded up to a 0.432 x 0.540 um grid.
set target_utilization  0.53
set utilization_margin  0.005
set target_top_layer    M6
set target_chains       8
set target_hold_buffers 5
set target_srams        12

# ============================================================================
# Settings
# ============================================================================
verdict [expr { $core_utilization == $target_utilization }] \
  "setting core_utilization $core_utilization is [expr { 100 * $target_utilization }]%"
verdict [expr { $routing_top_layer eq $target_top_layer }] \
  "setting routing_top_layer $routing_top_layer is $target_top_layer"
verdict [expr { $scan_chain_count == $target_chains }] \
  "setting scan_chain_count $scan_chain_count is $target_chains"
verdict [expr { $hold_buffers_per_pin >= $target_hold_buffers }] \
  "setting hold_buffers_per_pin $hold_buffers_per_pin leaves room for $target_hold_buffers"

# ============================================================================
# Utilization
# ============================================================================
set cell_area  [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set hold_area  [odb::dbDoubleProperty_find $block hold_reserve_um2]
set macro_area [odb::dbDoubleProperty_find $block macro_area_um2]
set core_area  [expr { [um [$core dx]] * [um [$core dy]] }]

if { $cell_area eq "NULL" || $hold_area eq "NULL" || $macro_area eq "NULL" } {
  verdict 0 "floorplan figures are missing from the database"
} else {
  set planned [expr { ([$cell_area getValue] + [$hold_area getValue] + [$macro_area getValue]) / $core_area }]
  verdict [expr { abs($planned - $target_utilization) <= $utilization_margin }] \
    [format "floorplan utilization %.2f%% is %.0f%% within %.1f points" \
      [expr { 100 * $planned }] [expr { 100 * $target_utilization }] [expr { 100 * $utilization_margin }]]
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr { $placed_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
puts [format "INFO placed utilization %.2f%% (cells, taps, buffers and macros over %.1f um2 of core)" \
  [expr { 100 * $placed_area / $core_area }] $core_area]

# ============================================================================
# Macros, pairs and keep-outs
# ============================================================================
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
verdict [expr { [llength $srams] == $target_srams }] "[llength $srams] $sram_master macros"

# Rows of four, south to north, each two pairs of MY west and R0 east
set srams [lsort -integer -index 0 $srams]
set pairs_ok 1
for { set row 0 } { $row < [llength $srams] / 4 } { incr row } {
  set members [lsort -integer -index 1 [lrange $srams [expr { 4 * $row }] [expr { 4 * $row + 3 }]]]
  foreach { west east } $members {
    set west_inst [lindex $west 2]
    set east_inst [lindex $east 2]
    set channel   [um [expr { [[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax] }]]
    if { [$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0" ||
         [lindex $west 0] != [lindex $east 0] || $channel < $pin_channel_width - 0.06 } {
      puts "  pair [$west_inst getName] [$west_inst getOrient], [$east_inst getName] [$east_inst getOrient], channel $channel um"
      set pairs_ok 0
    }
    set store [expr { $row == 0 ? $context_pattern : $capture_pattern }]
    foreach inst [list $west_inst $east_inst] {
      if { ![string match $store [$inst getName]] } {
        puts "  [$inst getName] stands in pair row $row"
        set pairs_ok 0
      }
    }
  }
}
verdict $pairs_ok "pairs face each other (MY west, R0 east), context pairs south, capture pairs north"

set halos_ok 1
foreach entry $srams {
  set halo [[lindex $entry 2] getHalo]
  if { $halo eq "NULL" || [um [$halo xMin]] < $macro_halo || [um [$halo yMin]] < $macro_halo } {
    set halos_ok 0
  }
}
verdict $halos_ok "every SRAM keeps a $macro_halo um keep-out"

# Global placement leaves cells over the keep-outs until legalization, so
# cells are held to them only in a detailed-placed database.
set legalized [expr { ![string match *3_gpl.odb $::env(ODB)] }]
verdict [expr { [check_macros $legalized] == 0 }] "macros legal and keep-outs clear"
verdict [expr { [check_tap_reach $tap_reach_limit] == 0 }] "taps within $tap_reach_limit um"

# ============================================================================
# Pins
# ============================================================================
proc pins_in_order { ports edge_y } {
  global block
  set placed {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if { [$box yMin] == $edge_y || [$box yMax] == $edge_y } {
      lappend placed [list [$box xMin] [$bterm getName]]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $placed] {
    lappend names [lindex $entry 1]
  }
  set expected {}
  foreach port $ports {
    if { [$block findBTerm $port] ne "NULL" } {
      lappend expected $port
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if { [regexp "^$port\\\[(\\d+)\\\]$" [$bterm getName] -> index] } {
        lappend bits [list $index [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend expected [lindex $entry 1]
    }
  }
  return [expr { $names eq $expected }]
}

verdict [pins_in_order $south_ports [$die yMin]] "south edge holds the lane in port order, west to east"
verdict [pins_in_order $north_ports [$die yMax]] "north edge holds records, configuration, events, clock, reset and test"

# ============================================================================
# Layers
# ============================================================================
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high_pins {}
set supply_ok 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { [[$box getTechLayer] getName] ne $target_top_layer } {
          set supply_ok 0
        }
      } elseif { $level > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $high_pins] == 0 }] "no signal pin above $target_top_layer"
verdict $supply_ok "supply pins on $target_top_layer"

# ============================================================================
# Scan chains
# ============================================================================
# Repair may have buffered scan_en and the stitch nets, so both are
# traced through buffers.
proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc sinks_through_buffers { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend sinks {*}[sinks_through_buffers [$other getNet]]
          }
        }
      } else {
        lappend sinks [list pin [[$iterm getMTerm] getName] $inst]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName] $bterm]
  }
  return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set enabled 0
foreach sink [sinks_through_buffers [[$block findBTerm $scan_enable_port] getNet]] {
  lassign $sink kind name object
  if { $kind eq "pin" && $name eq "SE" && [string match SDFH* [[$object getMaster] getName]] } {
    incr enabled
  }
}
verdict [expr { $scan_flops > 0 && $enabled == $scan_flops }] "$enabled of $scan_flops scan flops enabled by $scan_enable_port"

set chained 0
set chains_ok 1
for { set chain 0 } { $chain < $target_chains } { incr chain } {
  set net    [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set ended  0
  while { $net ne "NULL" && $length <= $scan_flops } {
    set next ""
    foreach sink [sinks_through_buffers $net] {
      lassign $sink kind name object
      if { $kind eq "pin" && $name eq "SI" } {
        set next $object
      } elseif { $kind eq "port" && $name eq "$scan_out_port\[$chain\]" } {
        set ended 1
      }
    }
    if { $next eq "" } {
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "  chain $chain: $length flops, [expr { $ended ? {ends} : {does not end} }] at $scan_out_port\[$chain\]"
  if { !$ended || $length == 0 } {
    set chains_ok 0
  }
  incr chained $length
}
verdict [expr { $chains_ok && $chained == $scan_flops }] \
  "$target_chains chains from $scan_in_port to $scan_out_port hold $chained of $scan_flops scan flops"

# ============================================================================
# Verdict
# ============================================================================
puts "$passed passed, $failures failed"
if { $failures > 0 } {
  exit 1
}
