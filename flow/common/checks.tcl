# ============================================================================
# checks.tcl : constraint, macro, supply and tap checks on a stage
# ============================================================================

# Each check prints its failures and returns how many it found.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
proc check_constraints { } {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  set failures 0
  foreach line [split $output "\n"] {
    if { [regexp {^\s*\S} $line] && ![regexp -nocase {^\s*(Warning: There (is|are) 0|none)} $line] } {
      incr failures
    }
  }
  if { $failures == 0 } {
    puts "  constraints: every endpoint constrained, every register clocked"
  }
  return $failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc check_macros { with_cells } {
  set block    [ord::get_db_block]
  set tech     [[ord::get_db] getTech]
  set grid     [$tech getManufacturingGrid]
  set core     [$block getCoreArea]
  set macros   {}
  set failures 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "  macro $name is not fixed ([$inst getPlacementStatus])"
      incr failures
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "  macro $name lies outside the core"
      incr failures
    }
    if { $x % $grid != 0 || $y % $grid != 0 } {
      puts "  macro $name is off the manufacturing grid"
      incr failures
    }
  }

  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set a [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        puts "  macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr failures
      }
    }
  }

  # Standard cells over a macro or its keep-out, once they are legal
  foreach inst [expr { $with_cells ? $macros : {} }] {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr { [$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin]) }]
    set y0 [expr { [$box yMin] - ($halo eq "NULL" ? 0 : [$halo yMin]) }]
    set x1 [expr { [$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]) }]
    set y1 [expr { [$box yMax] + ($halo eq "NULL" ? 0 : [$halo yMax]) }]
    foreach cell [$block getInsts] {
      if { [[$cell getMaster] isBlock] || ![$cell isPlaced] } {
        continue
      }
      set c [$cell getBBox]
      if { [$c xMin] < $x1 && $x0 < [$c xMax] && [$c yMin] < $y1 && $y0 < [$c yMax] } {
        puts "  cell [$cell getName] lies in the keep-out of [$inst getName]"
        incr failures
      }
    }
  }

  if { $failures == 0 } {
    puts "  macros: [llength $macros] fixed, inside the core, on grid, without overlap"
  }
  return $failures
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Before legalization cells are off the rails, so only the grid is traced.
proc check_supplies { nets legal } {
  set block    [ord::get_db_block]
  set failures 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne [$iterm getSigType] } {
        puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr failures
      }
    }
  }
  foreach net $nets {
    set options [expr { $legal ? {} : {-floorplanning} }]
    if { [catch { check_power_grid -net $net {*}$options } message] } {
      puts "  supply net $net: $message"
      incr failures
    }
  }
  if { $failures == 0 } {
    puts "  supplies: every supply pin connected, [join $nets { and }] pass check_power_grid"
  }
  return $failures
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Every site of a row must lie within reach of a tap in the same row.
proc check_tap_reach { reach_um } {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set reach    [expr { round($reach_um * $dbu) }]
  set taps     [dict create]
  set failures 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }

  foreach row [$block getRows] {
    set box     [$row getBBox]
    set centres {}
    if { [dict exists $taps [$box yMin]] } {
      foreach x [dict get $taps [$box yMin]] {
        if { $x >= [$box xMin] && $x <= [$box xMax] } {
          lappend centres $x
        }
      }
    }
    if { [llength $centres] == 0 } {
      puts "  row [$row getName] has no tap"
      incr failures
      continue
    }
    set centres [lsort -integer $centres]
    set worst [expr { max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end]) }]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      set worst [expr { max($worst, ($right - $left) / 2) }]
    }
    if { $worst > $reach } {
      puts [format "  row %s has sites %.1f um from a tap" [$row getName] [expr { double($worst) / $dbu }]]
      incr failures
    }
  }
  if { $failures == 0 } {
    puts "  taps: every site of [llength [$block getRows]] rows within $reach_um um of a tap"
  }
  return $failures
}
