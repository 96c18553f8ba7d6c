# ============================================================================
# global_place.tcl : timing-driven placement, scan stitching, CI checks
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 2_scan.odb $design_macros

set block [ord::get_db_block]

# ============================================================================
# Global placement
# ============================================================================
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer 0.25

# Synthesis buffers removed
remove_buffers

# Repair inside timing-driven placement stays virtual and runs once,
# because each pass rebuffers every driver (about an hour at 180,000 cells)
# and repair_design follows before legalization. CI skips the timing-driven
# and routability passes, which take over an hour at this size, since its
# checks below do not depend on them.
if { [info exists ::env(PLACE_QUICK)] && $::env(PLACE_QUICK) } {
  global_placement -density $placement_density
} else {
  global_placement -timing_driven -routability_driven -density $placement_density \
    -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow {64}
}

# ============================================================================
# Scan stitching by location
# ============================================================================
# The flops are cut into vertical strips of equal count, one a chain.
# Each chain starts and ends near the test pins on the north edge.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops      [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

proc output_net { inst } {
  global block
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $block [$inst getName]__qn]
  }
  return [$iterm getNet]
}

# Sum of the Manhattan lengths of a chain's links, in um
proc chain_length { entries } {
  global dbu
  set length 0
  set previous {}
  foreach entry $entries {
    if { $previous ne {} } {
      set length [expr { $length + abs([lindex $entry 0] - [lindex $previous 0]) \
                                 + abs([lindex $entry 1] - [lindex $previous 1]) }]
    }
    set previous $entry
  }
  return [expr { double($length) / $dbu }]
}

# Groups by clock net in the order of each group's first flop along the
# strip's snake, the stitch of runs 35 to 39, kept for the comparison below
proc order_by_first_flop { entries } {
  set group_rank [dict create]
  foreach entry $entries {
    set clock_net [lindex $entry 3]
    if { ![dict exists $group_rank $clock_net] } {
      dict set group_rank $clock_net [dict size $group_rank]
    }
  }
  set ranked {}
  foreach entry $entries {
    lappend ranked [list [dict get $group_rank [lindex $entry 3]] $entry]
  }
  set result {}
  foreach item [lsort -integer -index 0 $ranked] {
    lappend result [lindex $item 1]
  }
  return $result
}

# Groups by clock net, west-half groups north to south and then east-half
# groups south to north, each walked by nearest neighbour
proc order_by_group { entries } {
  set groups [dict create]
  set x_min  [lindex [lindex $entries 0] 0]
  set x_max  $x_min
  set y_max  [lindex [lindex $entries 0] 1]
  foreach entry $entries {
    dict lappend groups [lindex $entry 3] $entry
    set x_min [expr { min($x_min, [lindex $entry 0]) }]
    set x_max [expr { max($x_max, [lindex $entry 0]) }]
    set y_max [expr { max($y_max, [lindex $entry 1]) }]
  }
  set x_mid [expr { ($x_min + $x_max) / 2 }]
  set west {}
  set east {}
  dict for {clock_net members} $groups {
    set sx 0
    set sy 0
    foreach entry $members {
      incr sx [lindex $entry 0]
      incr sy [lindex $entry 1]
    }
    set n [llength $members]
    set item [list [expr { $sx / $n }] [expr { $sy / $n }] $clock_net]
    if { [lindex $item 0] < $x_mid } {
      lappend west $item
    } else {
      lappend east $item
    }
  }
  set sequence [concat [lsort -integer -decreasing -index 1 $west] \
                       [lsort -integer -increasing -index 1 $east]]
  # The walk starts at the strip's north end, where the test pins are
  set cx $x_min
  set cy $y_max
  set result {}
  foreach item $sequence {
    set left [dict get $groups [lindex $item 2]]
    while { [llength $left] > 0 } {
      set best      0
      set best_dist -1
      set i 0
      foreach entry $left {
        set d [expr { abs([lindex $entry 0] - $cx) + abs([lindex $entry 1] - $cy) }]
        if { $best_dist < 0 || $d < $best_dist } {
          set best_dist $d
          set best $i
        }
        incr i
      }
      set entry [lindex $left $best]
      lappend result $entry
      set cx [lindex $entry 0]
      set cy [lindex $entry 1]
      set left [lreplace $left $best $best]
    }
  }
  return $result
}

set dbu [$block getDbUnitsPerMicron]

for { set chain 0 } { $chain < $scan_chain_count } { incr chain } {
  set first [expr { $chain * $flop_count / $scan_chain_count }]
  set last  [expr { ($chain + 1) * $flop_count / $scan_chain_count - 1 }]
  set strip [lrange $flops $first $last]
  set half  [expr { [llength $strip] / 2 }]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -increasing -index 1 [lrange $strip $half end]]]
  set snake $order

  # Flops behind one clock gate follow each other, because a shift from a
  # flop of another gate meets the skew between the gated subtrees (scan
  # inputs up to 86 ps short of hold after the clock tree when chains ran
  # by location alone, run 35).
  set order [order_by_group $snake]
  puts [format "  chain %d: links %.0f um by location alone, %.0f um by first flop, %.0f um by group walk" \
    $chain [chain_length $snake] [chain_length [order_by_first_flop $snake]] [chain_length $order]]

  # A chain must not end on a synchronizer's first stage
  set members {}
  foreach entry $order {
    lappend members [lindex $entry 2]
  }
  set tail [llength $members]
  while { $tail > 0 && [string match *sync* [[lindex $members [expr { $tail - 1 }]] getName]] } {
    incr tail -1
  }
  if { $tail > 0 && $tail < [llength $members] } {
    set moved   [lindex $members [expr { $tail - 1 }]]
    set members [concat [lreplace $members [expr { $tail - 1 }] [expr { $tail - 1 }]] [list $moved]]
  }

  # scan_in, then each QN into the next SI, then scan_out
  set scan_in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set previous    $scan_in_net
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set scan_out     [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net      [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Drop the tie cell that held scan_out low in the RTL
  if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "  chain %d: %4d flops, %s to %s" $chain [llength $members] \
    "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"]
}

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -placement
report_stage_timing 3_gpl

# ============================================================================
# Checks
# ============================================================================
set failures 0
incr failures [check_constraints]
incr failures [check_macros 0]
incr failures [check_supplies {VDD VSS} 0]
incr failures [check_tap_reach $tap_reach_limit]
if { $failures > 0 } {
  utl::error FLW 50 "global placement checks found $failures failures"
}

save_stage 3_gpl
