# ============================================================================
# cts_regions.tcl : region clock trees on a placed trunk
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
estimate_parasitics -placement

# ============================================================================
# Trunk settings
# ============================================================================
# The engines' port registers are clocked 535 ps after their clock pin at
# WC and 367 ps at BC for the 895 behind the inputs, and 694 and 502 ps for
# the 202 ahead of the outputs (the revised engine's tree of run 47). The
# pins are balanced against the mean of both, weighted by their count.
set trunk_buffer          BUFx12f_ASAP7_75t_L
set trunk_step            80.0
set trunk_inset           3.0
set delay_buffer          BUFx4_ASAP7_75t_L
set engine_port_latency   {WC 565.0 BC 392.0}
set delay_step            {WC 24.0 BC 15.0}
set balance_rounds        6

# ============================================================================
# Floorplan figures
# ============================================================================
set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $engine_master } {
    lappend engines $inst
  }
}
set engines [lsort -command { apply { { a b } {
  expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
} } } $engines]

set row_south [expr { [[[lindex $engines 0] getBBox] yMin] / double($dbu) }]
set row_north [expr { [[[lindex $engines 0] getBBox] yMax] / double($dbu) }]
set row_east  [expr { [[[lindex $engines end] getBBox] xMax] / double($dbu) }]

# Channels between the engines and the one east of the row
set channels {}
foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
  lappend channels [expr { ([[$west getBBox] xMax] + [[$east getBBox] xMin]) / (2.0 * $dbu) }]
}

# No rows stand in the channels, so the trunk runs along the strips and
# down the merger column just east of the channel beside it.
set column_x [expr { $row_east + $merger_channel + $trunk_inset }]

set die     [$block getDieArea]
set die_top [expr { [$die yMax] / double($dbu) }]

set clock_port [$block findBTerm core_clk]
set port_x [expr { ([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / (2.0 * $dbu) }]

# ============================================================================
# Procedures
# ============================================================================
# A buffer at (x, y) um between two nets; the output net is made if not given
proc place_buffer { name master x y input { output "" } } {
  global block dbu
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $cell setPlacementStatus PLACED
  if { $output eq "" } {
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
  }
  [$cell findITerm A] connect $input
  [$cell findITerm Y] connect $output
  return $output
}

# Buffers along a path of points, at most trunk_step apart; returns the
# net after each buffer
proc buffer_path { prefix input points } {
  global trunk_buffer trunk_step
  set nets  {}
  set net   $input
  set index 0
  lassign [lindex $points 0] last_x last_y
  foreach point [lrange $points 1 end] {
    lassign $point x y
    set length [expr { abs($x - $last_x) + abs($y - $last_y) }]
    set pieces [expr { max(1, int(ceil($length / $trunk_step))) }]
    for { set piece 1 } { $piece <= $pieces } { incr piece } {
      set at_x [expr { $last_x + ($x - $last_x) * $piece / double($pieces) }]
      set at_y [expr { $last_y + ($y - $last_y) * $piece / double($pieces) }]
      set net [place_buffer ${prefix}_$index $trunk_buffer $at_x $at_y $net]
      lappend nets $net
      incr index
    }
    set last_x $x
    set last_y $y
  }
  return $nets
}

# The net of a trunk line whose driver stands nearest to (x, y) um
proc nearest_net { nets x y } {
  global dbu
  set best      ""
  set best_dist 0
  foreach net $nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] at_x at_y
    set dist [expr { abs($at_x / double($dbu) - $x) + abs($at_y / double($dbu) - $y) }]
    if { $best eq "" || $dist < $best_dist } {
      set best      $net
      set best_dist $dist
    }
  }
  return $best
}

# Mean of the early and late rising arrival at a pin, at one corner
proc clock_arrival { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach min_max {min max} {
    set paths [$vertex path_iterator rise $min_max]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [lindex [$path tag] 1] eq $corner } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 }]]
}

# Mean arrival of each region's registers
proc region_arrivals { corner } {
  global region_of
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name  [[$iterm getInst] getName]
    if { ![info exists region_of($name)] } {
      continue
    }
    set time [clock_arrival $pin $corner]
    if { $time eq "" } {
      continue
    }
    dict lappend sums $region_of($name) $time
  }
  set means [dict create]
  dict for { region times } $sums {
    dict set means $region [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [llength $times]]
  }
  return $means
}

# Mean arrival at macro clock pins
proc pin_arrival { iterms corner } {
  set times {}
  foreach iterm $iterms {
    lappend times [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# ============================================================================
# Sinks held apart
# ============================================================================
# Engines and FIFO macros are taken off the clock net, so that the tree
# builder sees registers alone.
set engine_pins {}
foreach engine $engines {
  set iterm [$engine findITerm $engine_clock_pin]
  $iterm disconnect
  lappend engine_pins $iterm
}
set fifo_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    set iterm [$inst findITerm $sram_clock_pin]
    $iterm disconnect
    lappend fifo_pins $iterm
  }
}

# ============================================================================
# Register regions
# ============================================================================
# The engines block the middle of the die, so the registers fall into the
# strips north and south of the row and the merger column. The column is
# split at half the die's height and each strip at the clock port, since a
# tree over a whole strip of 600 um left a far register on a long wire.
# Each region gets its own tree from a tap that the trunk feeds.
set die_middle [expr { ([$die yMin] + [$die yMax]) / (2.0 * $dbu) }]
set strip_split [expr { ([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / (2.0 * $dbu) }]

set clock_net [$clock_port getNet]
set regions [dict create]
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  if { $x >= $row_east } {
    set region [expr { $y < $die_middle ? "column_south" : "column_north" }]
  } elseif { $y <= $row_south } {
    set region [expr { $x < $strip_split ? "south_west" : "south_east" }]
  } else {
    set region [expr { $x < $strip_split ? "north_west" : "north_east" }]
  }
  dict lappend regions $region $iterm
  set region_of([[$iterm getInst] getName]) $region
}

dict for { region iterms } $regions {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set center($region) [list [expr { $sum_x / [llength $iterms] / $dbu }] [expr { $sum_y / [llength $iterms] / $dbu }]]
  puts [format "  region %-9s %5d registers, centre %6.1f %6.1f um" $region [llength $iterms] {*}$center($region)]
}

# ============================================================================
# Trunk
# ============================================================================
# Root at the clock port, then buffered lines along the north strip and
# down the merger column to each region's tap.
set strip_y  [expr { $row_north + 2.0 }]
set root_y   [expr { $die_top - 6.0 }]
set root_net [place_buffer clk_root $clock_root_buffer $port_x $root_y $clock_net]

set tap_nets [dict create]

# Merger column: along the north strip, then down the column to the south
# strip, with the column's taps off the line where their registers lie
set south_y   [lindex $center(south_west) 1]
set east_line [buffer_path clk_trunk_east $root_net [list \
  [list $port_x $root_y] [list $column_x $strip_y] [list $column_x $south_y]]]
foreach region {column_south column_north} {
  set y [lindex $center($region) 1]
  set tap_input($region) [nearest_net $east_line $column_x $y]
  set tap_at($region)    [list $column_x $y]
}

# North strip: west along the strip from the root, and east off the line
# to the column
set west_x    [lindex $center(north_west) 0]
set west_line [buffer_path clk_trunk_west $root_net [list \
  [list $port_x $root_y] [list $west_x $strip_y]]]
set tap_input(north_west) [lindex $west_line end]
set tap_at(north_west)    $center(north_west)
if { [info exists center(north_east)] } {
  set tap_input(north_east) [nearest_net $east_line [lindex $center(north_east) 0] $strip_y]
  set tap_at(north_east)    $center(north_east)
}

# South strip: west from the column's foot, the east half's tap off the
# line and the west half's at its end
set south_line [buffer_path clk_trunk_south [lindex $east_line end] [list \
  [list $column_x $south_y] [list [lindex $center(south_west) 0] $south_y]]]
if { [info exists center(south_east)] } {
  set tap_input(south_east) [nearest_net $south_line [lindex $center(south_east) 0] $south_y]
  set tap_at(south_east)    $center(south_east)
}
set tap_input(south_west) [lindex $south_line end]
set tap_at(south_west)    $center(south_west)

# FIFO macros: each gets a tap beside its clock pin, off the east line, so
# that it can be balanced alone
set fifo_groups [dict create]
foreach iterm $fifo_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend fifo_groups [expr { round($y) }] $iterm
}
set fifo_index 0
foreach pin_y [lsort -integer [dict keys $fifo_groups]] {
  set group  fifo$fifo_index
  set iterms [dict get $fifo_groups $pin_y]
  set sum_x 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr { $sum_x + $x / double($dbu) }]
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $pin_y / double($dbu) + 1.0 }]
  set x   [expr { $x - $trunk_inset }]
  set net [place_buffer clk_tap_$group $trunk_buffer $x $y [nearest_net $east_line $column_x $y]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set fifo_pins_of($group) $iterms
  incr fifo_index
}

# Taps, with the region's registers moved onto them
foreach region [dict keys $regions] {
  set net [odb::dbNet_create $block core_clk_$region]
  $net setSigType CLOCK
  lassign $tap_at($region) x y
  place_buffer clk_tap_$region $trunk_buffer $x $y $tap_input($region) $net
  foreach iterm [dict get $regions $region] {
    $iterm disconnect
    $iterm connect $net
  }
  dict set tap_nets $region $net
}

# Engines: an H from the root, one branch to each pair
set pin_x {}
foreach iterm $engine_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pin_x [expr { $x / double($dbu) }]
}
set west_x [expr { ([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0 }]
set east_x [expr { ([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0 }]
set hub_x  [expr { ($west_x + $east_x) / 2.0 }]
set hub_net  [place_buffer clk_engine_hub $trunk_buffer $hub_x $strip_y $root_net]
set west_net [place_buffer clk_engine_west $trunk_buffer $west_x $strip_y $hub_net]
set east_net [place_buffer clk_engine_east $trunk_buffer $east_x $strip_y $hub_net]
foreach iterm $engine_pins index {0 1 2 3} {
  $iterm connect [expr { $index < 2 ? $west_net : $east_net }]
}

# ============================================================================
# Region trees
# ============================================================================
clock_tree_synthesis \
  -clk_nets              [concat [lmap net [dict values $tap_nets] { $net getName }] fabric_clk] \
  -buf_list              $clock_buffers \
  -root_buf              $clock_root_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ============================================================================
# Balance
# ============================================================================
# Delay buffers go ahead of the early taps, so that every region's mean
# arrival, the engines' port registers and the FIFO macros meet at WC and BC.
# The tree builder may clone a tap for a far sink (clone_N_clk_tap_REGION),
# so the delay goes ahead of the tap and of every clone of it. A clone left
# on the trunk clocked one register 720 ps early.
proc tap_inputs { tap net } {
  set inputs {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match "*[$tap getName]" [[$iterm getInst] getName]] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc insert_delay { region tap } {
  global block dbu delay_buffer delay_chain
  if { ![info exists delay_chain($region)] } {
    set delay_chain($region) {}
  }
  set index [llength $delay_chain($region)]
  lassign [$tap getLocation] x y
  set input [[$tap findITerm A] getNet]
  set taps  [tap_inputs $tap $input]
  set net   [odb::dbNet_create $block clk_delay_${region}_${index}_net]
  $net setSigType CLOCK
  set name  clk_delay_${region}_$index
  place_buffer $name $delay_buffer [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) + 0.27 * (1 + $index % 8) }] $input $net
  foreach iterm $taps {
    $iterm disconnect
    $iterm connect $net
  }
  lappend delay_chain($region) [$block findInst $name]
}

proc remove_delay { region tap } {
  global delay_chain
  set cell  [lindex $delay_chain($region) end]
  set input [[$cell findITerm A] getNet]
  set net   [[$cell findITerm Y] getNet]
  foreach iterm [tap_inputs $tap $net] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  set delay_chain($region) [lrange $delay_chain($region) 0 end-1]
}

# Offset of each group from the registers' mean arrival; the engines count
# from their port registers
proc balance_offsets { corner } {
  global engine_pins fifo_pins_of engine_port_latency
  set regions [region_arrivals $corner]
  set sum   0.0
  set count 0
  dict for { region entry } $regions {
    lassign $entry mean size
    set sum   [expr { $sum + $mean * $size }]
    incr count $size
  }
  set reference [expr { $sum / $count }]
  set offsets [dict create]
  dict for { region entry } $regions {
    dict set offsets $region [expr { [lindex $entry 0] - $reference }]
  }
  dict set offsets engines [expr { [pin_arrival $engine_pins $corner] + [dict get $engine_port_latency $corner] - $reference }]
  foreach group [array names fifo_pins_of] {
    dict set offsets $group [expr { [pin_arrival $fifo_pins_of($group) $corner] - $reference }]
  }
  return $offsets
}

proc group_tap { group } {
  global block
  if { $group eq "engines" } {
    return [$block findInst clk_engine_hub]
  }
  return [$block findInst clk_tap_$group]
}

proc report_offsets { label offsets } {
  puts [format "  %s: %s" $label [join [lmap { group offset } $offsets { format "%s %+.1f" $group $offset }] ", "]]
}

# The delay buffers are stacked at their tap and legalized before each
# measurement, since a move of a few um in the crowded column shows.
proc measure_tree { } {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack -max
}

# First round: every group up to the latest at WC
measure_tree
set offsets [balance_offsets WC]
report_offsets "before balance at WC" $offsets
set latest [tcl::mathfunc::max {*}[dict values $offsets]]
dict for { group offset } $offsets {
  set count [expr { int(round(($latest - $offset) / [dict get $delay_step WC])) }]
  for { set step 0 } { $step < $count } { incr step } {
    insert_delay $group [group_tap $group]
  }
}

# Later rounds: one buffer more or less where that brings the worse of the
# two corners nearer to the registers' mean
for { set round 1 } { $round <= $balance_rounds } { incr round } {
  measure_tree
  set worst   [balance_offsets WC]
  set best    [balance_offsets BC]
  report_offsets "round $round at WC" $worst
  report_offsets "round $round at BC" $best
  set moved 0
  dict for { group slow } $worst {
    set fast [dict get $best $group]
    set now  [expr { max(abs($slow), abs($fast)) }]
    set up   [expr { max(abs($slow + [dict get $delay_step WC]), abs($fast + [dict get $delay_step BC])) }]
    set down [expr { max(abs($slow - [dict get $delay_step WC]), abs($fast - [dict get $delay_step BC])) }]
    set length [expr { [info exists delay_chain($group)] ? [llength $delay_chain($group)] : 0 }]
    if { $up < $now - 2.0 && $up <= $down } {
      insert_delay $group [group_tap $group]
      set moved 1
    } elseif { $down < $now - 2.0 && $length > 0 } {
      remove_delay $group [group_tap $group]
      set moved 1
    }
  }
  if { !$moved } {
    break
  }
}

# ============================================================================
# Legal placement of the tree
# ============================================================================
estimate_parasitics -placement
detailed_placement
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
