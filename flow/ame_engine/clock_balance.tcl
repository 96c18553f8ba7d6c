# ============================================================================
# clock_balance.tcl : delay cells ahead of early clock subtrees
# ============================================================================

# Arrivals are the late ones at the slow corner. Every clock cell (buffer,
# inverter or clock gate) is given the latest mean arrival of the flop
# groups below it, and its lag is taken against the latest group of the
# whole tree. Delay cells go in at the highest cell that lags by a whole
# cell delay, so that the fewest cells are added.

proc clock_is_flop { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match SDFH* $master] || [string match DFF* $master] }]
}

proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Mean late arrival of the flops on a net, or an empty string
proc clock_flop_mean { net } {
  set sum   0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || ![clock_is_flop $inst] } {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

# Latest flop group mean below a net. Fills the array clock_latest with
# the same figure for each clock cell below it.
proc clock_subtree_latest { net } {
  upvar #0 clock_latest latest
  set result [clock_flop_mean $net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clock_is_flop $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set output [clock_output $inst]
    if { $output eq "NULL" } {
      continue
    }
    set below [clock_subtree_latest [$output getNet]]
    if { $below eq "" } {
      continue
    }
    set latest([$inst getName]) $below
    if { $result eq "" || $below > $result } {
      set result $below
    }
  }
  return $result
}

# Delay cells that each clock cell's lag behind the latest flop group is
# worth, less the padding already given above it. Flops that share a net
# with clock cells form a group of their own, which the tree builder can
# leave a buffer or two above its neighbours: such a group that lags is
# listed with the net, to be moved behind delay cells of its own.
proc clock_lags { net target step above } {
  upvar #0 clock_latest latest
  set lags {}
  set mixed 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set name [[$iterm getInst] getName]
    if { ![info exists latest($name)] } {
      continue
    }
    set mixed 1
    set cells [expr { int(floor(($target - $latest($name) - $above) / $step)) }]
    if { $cells > 0 } {
      lappend lags [list pin $iterm $cells]
    } else {
      set cells 0
    }
    set below [[clock_output [$iterm getInst]] getNet]
    set lags [concat $lags [clock_lags $below $target $step [expr { $above + $cells * $step }]]]
  }
  if { $mixed } {
    set mean [clock_flop_mean $net]
    if { $mean ne "" } {
      set cells [expr { int(floor(($target - $mean - $above) / $step)) }]
      if { $cells > 0 } {
        lappend lags [list group $net $cells]
      }
    }
  }
  return $lags
}

# Delay cells in series from a net, placed at the mean place of the flops
# on it, which move to the chain's end
proc clock_insert_group_delay { net cells master } {
  global clock_delay_index
  set block [ord::get_db_block]
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "CLK" && [clock_is_flop $inst] } {
      lappend flops $iterm
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr { $sum_x / [llength $flops] }]
  set y [expr { $sum_y / [llength $flops] }]
  foreach iterm $flops {
    $iterm disconnect
  }
  for { set i 0 } { $i < $cells } { incr i } {
    set cell [odb::dbInst_create $block $master clock_delay_$clock_delay_index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_delay_net_$clock_delay_index]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set net $output
    incr clock_delay_index
  }
  foreach iterm $flops {
    $iterm connect $net
  }
  return [llength $flops]
}

# Delay cells in series ahead of one input pin, placed on its cell
proc clock_insert_delay { iterm cells master } {
  global clock_delay_index
  set block [ord::get_db_block]
  set inst  [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for { set i 0 } { $i < $cells } { incr i } {
    set cell [odb::dbInst_create $block $master clock_delay_$clock_delay_index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_delay_net_$clock_delay_index]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set net $output
    incr clock_delay_index
  }
  $iterm connect $net
}

# Mean late delay of the delay cells placed so far
proc clock_delay_step { } {
  set sum   0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clock_delay_* [$inst getName]] } {
      continue
    }
    set input  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set sum [expr { $sum + $output - $input }]
    incr count
  }
  return [expr { $count > 0 ? $sum / $count : 0.0 }]
}

# Rounds of padding. Each lag is rounded down to whole delay cells, whose
# delay is measured after every round, so that no subtree overtakes the
# latest one and the rounds end within one cell delay of it.
proc balance_clock_tree { root_net master_name step rounds } {
  global clock_delay_index
  upvar #0 clock_latest latest
  set master [[ord::get_db] findMaster $master_name]
  if { ![info exists clock_delay_index] } {
    set clock_delay_index 0
  }
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    array unset latest
    set top  [clock_subtree_latest $root_net]
    set lags [clock_lags $root_net $top $step 0.0]
    set inserted 0
    set groups 0
    set moved  0
    foreach lag $lags {
      lassign $lag kind object cells
      if { $kind eq "group" } {
        incr moved [clock_insert_group_delay $object $cells $master]
        incr groups
      } else {
        clock_insert_delay $object $cells $master
      }
      incr inserted $cells
    }
    puts [format "  clock balance round %d: latest group %.1f ps, step %.1f ps, %d cells and %d flop groups (%d flops) padded with %d delay cells" \
      $round $top $step [expr { [llength $lags] - $groups }] $groups $moved $inserted]
    incr added $inserted
    if { $inserted == 0 } {
      break
    }
    estimate_parasitics -placement
    set step [expr { max($step, [clock_delay_step]) }]
  }
  return $added
}
