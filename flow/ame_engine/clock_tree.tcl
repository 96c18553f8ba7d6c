# ============================================================================
# clock_tree.tcl : register tree, SRAM clocks, repair after the tree
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl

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
# Each pin joins the nearest leaf net that clocks flops and descends from
# the pin's own clock net.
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

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" && ![clocks_flops $net] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![clocks_flops $net] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [clock_root $net] $x $y]
}

foreach entry $sram_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set best    ""
  set nearest -1
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if { $root ne $old_net } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set best    $net
      set nearest $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 70 "no register leaf under [$old_net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "  %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [expr { double($nearest) / [$block getDbUnitsPerMicron] }]]
}

# ============================================================================
# Legal placement
# ============================================================================
estimate_parasitics -placement
detailed_placement

# ============================================================================
# Setup and hold repair
# ============================================================================
# Port budgets now count from the tree's mean arrival.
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
report_clock_skew -digits 1
source $::env(FLOW_ROOT)/flow/ame_engine/clock_figures.tcl
write_clock_figures $::env(DESIGN_DIR)/reports/4_cts_clock.rpt

save_stage 4_cts
