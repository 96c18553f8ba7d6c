# ============================================================================
# cts.tcl : clock trees, FIFO macros on the register tree
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

load_stage_corners 3_place.odb $design_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# FIFO macros off the tree builder
# ============================================================================
# The tree builder would give the FIFO macros a macro tree of their own
# beside the engines. They are taken off their clock net here and hung on
# the register tree below, so that they are clocked with the merger's flops.
set held_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  lappend held_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "  [llength $held_clocks] FIFO macro clock pins held apart"

# ============================================================================
# Clock trees
# ============================================================================
# The engines' insertion delay comes from their views, whose clock pin
# carries min and max clock tree paths.
clock_tree_synthesis \
  -buf_list              $clock_buffers \
  -root_buf              $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size  $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# ============================================================================
# FIFO macros onto the register tree
# ============================================================================
# Each macro takes the leaf net that clocks most of the registers behind
# its write data pins, so that launch and capture share a leaf. Hung on
# the leaf whose driver stood nearest, bank 0 was clocked 1.1 ns after
# its write data registers (hold -1,125 ps, run 45). A macro without such
# registers takes the nearest leaf. Only tree buffers lie between the
# root and the clock pins, so every cell passed on the way is one.
proc tree_leaf_nets { root_name } {
  set block  [ord::get_db_block]
  set leaves {}
  set queue  [list [$block findNet $root_name]]
  while { [llength $queue] > 0 } {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        incr flops
      } elseif { ![$master isBlock] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if { $flops > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc write_data_leaf { macro } {
  global sram_write_pins
  set count [dict create]
  foreach iterm [$macro getITerms] {
    if { ![string match $sram_write_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    for { set depth 0 } { $driver ne "NULL" && $depth < 16 } { incr depth } {
      set inst   [$driver getInst]
      set master [$inst getMaster]
      if { [$master isSequential] } {
        dict incr count [[$inst findITerm CLK] getNet]
        break
      }
      if { ![regexp {^(BUF|HB|INV)} [$master getName]] || [[$inst findITerm A] getNet] eq "NULL" } {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  set best ""
  dict for { net registers } $count {
    if { $best eq "" || $registers > [dict get $count $best] } {
      set best $net
    }
  }
  return $best
}

foreach entry $held_clocks {
  lassign $entry iterm root_name
  set best [write_data_leaf [$iterm getInst]]
  if { $best ne "" } {
    $iterm connect $best
    puts [format "  %-34s on %-36s with its write data registers" [[$iterm getInst] getName] [$best getName]]
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_dist 0
  foreach net [tree_leaf_nets $root_name] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set dist [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $dist < $best_dist } {
      set best      $net
      set best_dist $dist
    }
  }
  if { $best eq "" } {
    utl::error FLW 90 "no leaf net of $root_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "  %-34s on %-36s %6.1f um from its driver" \
    [[$iterm getInst] getName] [$best getName] [expr { double($best_dist) / $dbu }]]
}

# ============================================================================
# Legal placement of the tree
# ============================================================================
estimate_parasitics -placement
detailed_placement -max_displacement $legal_displacement
global_connect

# ============================================================================
# Timing and checks
# ============================================================================
# The port budgets count from the mean clock arrival, which the SDC finds
# again once clocks are propagated.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
report_corner_timing 4_cts
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency

set failures 0
incr failures [check_macros 1]
incr failures [check_supplies {VDD VSS} 1]
if { $failures > 0 } {
  utl::error FLW 91 "clock tree checks found $failures failures"
}

save_stage 4_cts
