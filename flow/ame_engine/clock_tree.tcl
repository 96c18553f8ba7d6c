# ============================================================================
# clock_tree.tcl : register tree, SRAM clocks, repair after the tree
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/clock_balance.tcl

load_stage_corners 3_place.odb $design_macros

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The tree builder puts macros on a tree of their own, clocked well before
# the flops. The pins are taken off here and hung on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ============================================================================
# Tree
# ============================================================================
repair_clock_inverters
clock_tree_synthesis \
  -root_buf             $clock_root_buffer \
  -buf_list             $clock_buffers \
  -apply_ndr            $clock_trunk_rule \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================
# Each facing pair gets a clock buffer of its own in its pin channel, fed
# from the net above the nearest leaf that clocks flops under the same
# clock. The buffer stands in for a leaf buffer, so the pair is clocked with
# the flops around it. Hung straight on a leaf net tens of microns away, the
# SRAMs were clocked up to 60 ps after the flops.
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] && ![string match *INV* [$master getName]] } {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return $net
    }
    set net [$input getNet]
  }
}

proc clocks_flops { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [[$iterm getMTerm] getName] eq "CLK" &&
         [string match SDFH* [$master getName]] } {
      return 1
    }
  }
  return 0
}

proc pin_distance { a b } {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Leaf buffers and the clock net each descends from
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
       ![clocks_flops $net] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list [$driver getInst] [clock_root $net] $x $y]
}

# Pairs by their clock pins, which face each other across the channel
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr { round($sram_pair_distance * $dbu) }]
set groups {}
set free   $sram_pins
while { [llength $free] > 0 } {
  set first   [lindex $free 0]
  set free    [lrange $free 1 end]
  set partner -1
  set nearest -1
  for { set i 0 } { $i < [llength $free] } { incr i } {
    set distance [pin_distance [lindex $first 0] [lindex [lindex $free $i] 0]]
    if { $nearest < 0 || $distance < $nearest } {
      set partner $i
      set nearest $distance
    }
  }
  if { $partner >= 0 && $nearest <= $reach } {
    lappend groups [list $first [lindex $free $partner]]
    set free [lreplace $free $partner $partner]
  } else {
    lappend groups [list $first]
  }
}

set index 0
foreach group $groups {
  set old_net [lindex [lindex $group 0] 1]
  set x 0
  set y 0
  foreach entry $group {
    lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr { $x / [llength $group] }]
  set y [expr { $y / [llength $group] }]

  set best    ""
  set nearest -1
  foreach leaf $leaves {
    lassign $leaf leaf_buffer root leaf_x leaf_y
    if { $root ne $old_net } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set best    $leaf_buffer
      set nearest $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 70 "no register leaf under [$old_net getName] for [[[lindex [lindex $group 0] 0] getInst] getName]"
  }
  set feed [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] connect $net
    puts [format "  %s on sram_clk_%d, fed from %s beside %s %.1f um away" \
      [[[lindex $entry 0] getInst] getName] $index [$feed getName] [$best getName] \
      [expr { double($nearest) / $dbu }]]
  }
  incr index
}
global_connect

# ============================================================================
# Legal placement
# ============================================================================
estimate_parasitics -placement
detailed_placement

# ============================================================================
# Clock balance
# ============================================================================
# The tree builder puts the clock gates on a tree of their own and pads
# whole branches of it, and the register tree's root, with delay buffers
# to match the gated subtrees. That match is rough, with gated subtrees up
# to 100 ps apart, so early subtrees get delay cells up to the latest.
read_built_tree_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set delay_cells [balance_clock_tree [[$block findBTerm core_clk] getNet] \
  $clock_delay_cell $clock_delay_step $clock_balance_rounds]
puts "  $delay_cells delay cells in the clock tree"
global_connect
detailed_placement

# ============================================================================
# Setup and hold repair
# ============================================================================
# Port budgets now count from the balanced tree's mean arrival.
read_built_tree_sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_setup_hold $setup_margin $hold_margin $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Timing, clock figures and save
# ============================================================================
estimate_parasitics -placement
report_stage_timing 4_cts
report_hold_and_limits 4_cts
report_clock_skew -digits 1
source $::env(FLOW_ROOT)/flow/ame_engine/clock_figures.tcl
write_clock_figures $::env(DESIGN_DIR)/reports/4_cts_clock.rpt

save_stage 4_cts
