# ============================================================================
# global_place.tcl : timing-driven placement, scan stitching by clock
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_scan.odb $design_macros

set block [ord::get_db_block]

# ============================================================================
# Merger fence
# ============================================================================
# The merger, the record FIFO's control and the export slice are placed in
# the merger column, beside the FIFO macros, so that the write data never
# leave it. Left free, the placer spread the merger's pipeline along the
# north strip towards the engines (run 37). Only registers keep their
# module's name in the flat netlist, so the gates of their input cones
# join them, each only while every load it drives is inside the fence.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc figure { name } {
  global block
  return [[odb::dbDoubleProperty_find $block $name] getValue]
}

# Registers whose names match the patterns, with the gates of their input
# cones, each gate only while every load it drives is inside the fence.
# Nets of the seed ports are walked too; a port whose name matches
# inside_ports counts as inside, any other port as outside.
proc cone_fence { patterns seed_ports inside_ports } {
  global block
  set fenced  [dict create]
  set sinks   [dict create]
  set visited [dict create]
  set queue   {}
  foreach inst [$block getInsts] {
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        set match 1
        break
      }
    }
    if { !$match } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      dict set sinks $inst 1
    } else {
      dict set fenced $inst register
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  foreach port $seed_ports {
    foreach bterm [$block getBTerms] {
      if { [string match "${port}*" [$bterm getName]] && [$bterm getNet] ne "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }

  # Input cones back to registers, macros and ports
  while { [llength $queue] > 0 } {
    set net   [lindex $queue end]
    set queue [lreplace $queue end end]
    if { [dict exists $visited $net] || [$net getSigType] in {CLOCK POWER GROUND} } {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [dict exists $fenced $inst] } {
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        continue
      }
      dict set fenced $inst gate
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          lappend queue [$input getNet]
        }
      }
    }
  }

  # Gates that also drive logic outside leave again
  set changed 1
  while { $changed } {
    set changed 0
    dict for { inst kind } $fenced {
      if { $kind ne "gate" } {
        continue
      }
      foreach output [$inst getITerms] {
        if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
          continue
        }
        set net [$output getNet]
        set outside 0
        foreach bterm [$net getBTerms] {
          if { $inside_ports eq "" || ![string match $inside_ports [$bterm getName]] } {
            set outside 1
          }
        }
        foreach load [$net getITerms] {
          set other [$load getInst]
          if { [$load isInputSignal] && ![dict exists $fenced $other] && ![dict exists $sinks $other] } {
            set outside 1
          }
        }
        if { $outside } {
          dict unset fenced $inst
          set changed 1
          break
        }
      }
    }
  }
  return $fenced
}

# An exclusive region of one box holding the cells of a fence
proc make_fence { name fenced x0 y0 x1 y1 } {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  set area 0.0
  dict for { inst kind } $fenced {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  set box_area [expr { double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
  puts [format "  %s: %d registers and %d gates, %.0f um2 in %.0f um2" $name \
    [llength [lsearch -all [dict values $fenced] register]] [llength [lsearch -all [dict values $fenced] gate]] \
    $area $box_area]
  return [list $group $region]
}

set fenced [cone_fence $merger_cells $export_ports exp_*]
lassign [make_fence merger_fence $fenced [expr { round([figure merger_x0_um] * $dbu) }] [$core yMin] \
  [$core xMax] [$core yMax]] group region

# ============================================================================
# Register block fence
# ============================================================================
# The register block's pins are the AHB-Lite port at the west end of the
# north edge, but the configuration broadcast and the engines' event pins
# pulled it, left free, to the north-east corner of engine 0, the mouth of
# the channel to engine 1, where the north strip carries engine 0's record
# bus east. Its 1,400 um2 of registers and gates there left the strip's
# horizontal tracks short (runs 68, 70 and 75: 26 to 313 global-route
# overflow, all at x 136 to 150 um). It is held at the west end of the
# strip, over its port, where engine 0's record bus has not yet gathered.
set engine_top [expr { round([figure engine_y_um] * $dbu) + [[[ord::get_db] findMaster $engine_master] getHeight] }]
set engine_width_um [expr { double([[[ord::get_db] findMaster $engine_master] getWidth]) / $dbu }]
set regs_x1 [expr { round(([figure engine_x_um] + $register_fence_share * $engine_width_um) * $dbu) }]
set fenced [cone_fence $register_cells {} ""]
lassign [make_fence register_fence $fenced [$core xMin] $engine_top $regs_x1 [$core yMax]] regs_group regs_region

# ============================================================================
# Core reset synchronizer fence
# ============================================================================
# The 960 ps bound from core_rst_n into the synchronizer's stages counts
# from the mean clock arrival, which leaves about 100 ps for the port, its
# buffer and the wire once the tree is built. Before the tree the bound is
# loose, so global placement would not keep the stages near the pin. The
# stages and the gates on the port's net are therefore held in a box at
# the pin.
set reset_port [$block findBTerm $reset_sync_port]
set reset_pin  [$reset_port getBBox]
set pin_x      [expr { ([$reset_pin xMin] + [$reset_pin xMax]) / 2 }]
set half_width [expr { round($reset_sync_box_width * $dbu / 2) }]
set box_height [expr { round($reset_sync_box_height * $dbu) }]

set reset_cells {}
foreach inst [$block getInsts] {
  foreach pattern $reset_sync_flops {
    if { [string match $pattern [$inst getName]] } {
      lappend reset_cells $inst
    }
  }
}
foreach iterm [[$reset_port getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && ![[$inst getMaster] isSequential] && [lsearch -exact $reset_cells $inst] < 0 } {
    lappend reset_cells $inst
  }
}

set reset_region [odb::dbRegion_create $block reset_sync_fence]
$reset_region setRegionType EXCLUSIVE
odb::dbBox_create $reset_region [expr { $pin_x - $half_width }] [expr { [$core yMax] - $box_height }] \
  [expr { $pin_x + $half_width }] [$core yMax]
set reset_group [odb::dbGroup_create $block reset_sync_fence]
$reset_region addGroup $reset_group
foreach inst $reset_cells {
  $reset_group addInst $inst
}
puts [format "  reset synchronizer fence: %d cells at %s, %.1f x %.1f um" [llength $reset_cells] \
  $reset_sync_port $reset_sync_box_width $reset_sync_box_height]

# ============================================================================
# Global placement
# ============================================================================
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer $layer_adjustment

# The timing-driven passes keep none of the resizer's buffers, which join
# no group and would be placed outside the fence, next to it (12 write
# data buffers in the merger channel, run 44). Repair buffers come from
# the next stage, once the fence is gone.
global_placement -timing_driven -routability_driven -density $placement_density \
  -keep_resize_below_overflow 0

# Later repair buffers join no group, so the fences go once the merger
# and the synchronizer have their places.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
odb::dbGroup_destroy $regs_group
odb::dbRegion_destroy $regs_region
odb::dbGroup_destroy $reset_group
odb::dbRegion_destroy $reset_region

# Timing-driven placement adds buffers, whose supply pins are still open.
global_connect

# ============================================================================
# Registers at the engines' pins
# ============================================================================
# The configuration stages and the record stages' ready registers drive
# an engine pin from inputs that cross the die, so the placer may leave
# them anywhere on the way, as it did engine 0's ready register 265 um
# from its pin (run 58). The engine's share of the period leaves about
# 350 ps from the register to the pin, so each register and the inverters
# to its pin are set straight above the pin, past the engine's halo, for
# the legalizer. Fences of about 100 um2 round the pins kept their
# overflow near 0.3 and made global placement diverge.
proc pin_driver { iterm { depth 0 } } {
  set net [$iterm getNet]
  if { $net eq "NULL" || $depth > 2 } {
    return {}
  }
  foreach driver [$net getITerms] {
    if { ![$driver isOutputSignal] } {
      continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return [list $inst]
    }
    if { [regexp {^(BUF|HB|INV)} [$master getName]] } {
      set chain [pin_driver [$inst findITerm A] [expr { $depth + 1 }]]
      if { [llength $chain] > 0 } {
        return [concat $chain [list $inst]]
      }
    }
    return {}
  }
  return {}
}

set row_height [expr { round($row_pair / 2 * $dbu) }]
set halo       [expr { round($engine_halo * $dbu) }]
foreach { engine_name pin_patterns } $engine_pin_registers {
  set engine [$block findInst $engine_name]
  set moved  0
  set index  0
  foreach iterm [$engine getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set wanted   0
    foreach pattern $pin_patterns {
      if { [string match $pattern $pin_name] } {
        set wanted 1
      }
    }
    if { !$wanted || [$iterm getNet] eq "NULL" } {
      continue
    }
    set chain [pin_driver $iterm]
    if { [llength $chain] == 0 } {
      utl::error FLW 84 "$engine_name/$pin_name is not driven by a register"
    }

    # Registers on the first rows, staggered, and their inverters above
    set box  [$iterm getBBox]
    set x    [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set row  [expr { $index % $pin_register_rows }]
    foreach inst $chain {
      set y [expr { [$box yMax] + $halo + $row * $row_height }]
      $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
      $inst setPlacementStatus PLACED
      incr row $pin_register_rows
      incr moved
    }
    incr index
  }
  puts [format "  %s: %d cells set above %d pins (%s)" $engine_name $moved $index $pin_patterns]
}

# ============================================================================
# Scan stitching by clock and location
# ============================================================================
# A chain keeps to one clock. The clocks share the top's chains in
# proportion to their flops, at least one each. Within a clock the flops
# are cut into vertical strips of equal count, one a chain, and each chain
# runs south down its strip's west half and back north up its east half,
# so both ends lie near the test pins on the north edge.

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if { $net eq "NULL" } {
      return ""
    }
  }
  return ""
}

set clocks [lsort -unique $scan_chain_clocks]
foreach clock $clocks {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if { ![info exists flops($clock)] } {
    utl::error FLW 82 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $x $y $inst]
}

# Chains by clock, each clock's share of the flops rounded down but at
# least one, and the chains left over to the largest remainders
set chain_count [llength $top_chains]
set flop_total  0
foreach clock $clocks {
  incr flop_total [llength $flops($clock)]
}
set assigned 0
foreach clock $clocks {
  set quota($clock) [expr { double($chain_count) * [llength $flops($clock)] / $flop_total }]
  set share($clock) [expr { max(1, int($quota($clock))) }]
  incr assigned $share($clock)
}
while { $assigned < $chain_count } {
  set pick [lindex [lsort -real -decreasing -index 1 [lmap clock $clocks {
    list $clock [expr { $quota($clock) - $share($clock) }] }]] 0 0]
  incr share($pick)
  incr assigned
}
while { $assigned > $chain_count } {
  set pick [lindex [lsort -integer -decreasing -index 1 [lmap clock $clocks {
    list $clock $share($clock) }]] 0 0]
  incr share($pick) -1
  incr assigned -1
}
foreach clock $clocks {
  set constrained [llength [lsearch -all $scan_chain_clocks $clock]]
  puts [format "  %-10s %5d flops, %d chains" $clock [llength $flops($clock)] $share($clock)]
  if { $share($clock) != $constrained } {
    utl::error FLW 83 "$clock needs $share($clock) chains, the SDC and settings give it $constrained"
  }
}

proc output_net { inst } {
  global block
  set iterm [$inst findITerm QN]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $block [$inst getName]__qn]
  }
  return [$iterm getNet]
}

foreach clock $clocks {
  set strips($clock) 0
  set flops($clock) [lsort -integer -index 0 $flops($clock)]
}

foreach chain $top_chains clock $scan_chain_clocks {
  set strip      $strips($clock)
  set flop_count [llength $flops($clock)]
  set first      [expr { $strip * $flop_count / $share($clock) }]
  set last       [expr { ($strip + 1) * $flop_count / $share($clock) - 1 }]
  set members    [lrange $flops($clock) $first $last]
  set half       [expr { [llength $members] / 2 }]
  set order      [concat \
    [lsort -integer -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]] \
    [lsort -integer -increasing -index 1 [lrange $members $half end]]]
  incr strips($clock)

  # A chain must not end on a synchronizer's first stage
  set members {}
  foreach entry $order {
    lappend members [lindex $entry 2]
  }
  set tail [llength $members]
  while { $tail > 0 && [string match $sync_first_stage [[lindex $members [expr { $tail - 1 }]] getName]] } {
    incr tail -1
  }
  if { $tail > 0 && $tail < [llength $members] } {
    set moved   [lindex $members [expr { $tail - 1 }]]
    set members [concat [lreplace $members [expr { $tail - 1 }] [expr { $tail - 1 }]] [list $moved]]
  }

  # scan_in, then each QN into the next SI, then scan_out
  set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }

  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Drop the buffer or tie cell that held scan_out low in the RTL
  if { [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [regexp {^(BUF|TIE)} [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  puts [format "  chain %d: %4d flops on %s, %s to %s" $chain [llength $members] $clock \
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
  utl::error FLW 80 "global placement checks found $failures failures"
}

save_stage 3_gpl
