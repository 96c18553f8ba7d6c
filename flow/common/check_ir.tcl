# ============================================================================
# check_ir.tcl : static IR drop of one level against its share
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/$::env(LEVEL)/settings.tcl
source $::env(FLOW_ROOT)/flow/$::env(LEVEL)/check_limits.tcl

# Limit and failures
if { [info exists ::env(IR_LIMIT_PCT)] && $::env(IR_LIMIT_PCT) ne "" } {
  set ir_limit_pct $::env(IR_LIMIT_PCT)
}

set started  [clock seconds]
set failures {}
proc fail { message } {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# The engine's timing model only links the abstract and has no power, so
# each engine draws the engine's own figure.
set engine_mw ""
if { [info exists engine_master] } {
  if { [info exists ::env(IR_ENGINE_MW)] } {
    set engine_mw $::env(IR_ENGINE_MW)
  }
  if { ![string is double -strict $engine_mw] || $engine_mw <= 0 } {
    puts "FAIL no power for the engine abstracts (IR_ENGINE_MW \"$engine_mw\")"
    utl::error FLW 141 "engine power unknown"
  }
}

# ============================================================================
# Design, parasitics and power
# ============================================================================
read_platform_libs $ir_corner $design_macros
if { [info exists engine_master] } {
  read_liberty $::env(ENGINE_LIB_WC)
}
read_db $::env(ODB)
read_flow_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops the analysis.
if { [info exists m8_resistance] } {
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Supply voltages
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Engine loads
# ----------------------------------------------------------------------------
# Each engine's power is spread over small loads where the top's M7 straps
# cross its M6 pins, the points that feed the engine's own check. An
# abstract alone would draw its current at the middle of each pin and count
# the pin's own drop a second time.
proc engine_crossings { inst net_name } {
  global ir_engine_pin_layer ir_engine_feed_layer
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq $ir_engine_feed_layer } {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set crossings {}
  foreach geometry [[$inst findITerm $net_name] getGeometries] {
    lassign $geometry layer pin
    if { [$layer getName] ne $ir_engine_pin_layer } {
      continue
    }
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set x0 [expr { max($x0, [$pin xMin]) }]
      set y0 [expr { max($y0, [$pin yMin]) }]
      set x1 [expr { min($x1, [$pin xMax]) }]
      set y1 [expr { min($y1, [$pin yMax]) }]
      if { $x0 < $x1 && $y0 < $y1 } {
        lappend crossings [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $crossings
}

# Engine abstracts
set engine_insts {}
if { [info exists engine_master] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $engine_master } {
      lappend engine_insts $inst
    }
  }
}

set report_base [file rootname $::env(REPORT)]
if { [llength $engine_insts] > 0 } {
  # Crossings of each engine
  set crossings [dict create]
  foreach inst $engine_insts {
    foreach net_name {VDD VSS} {
      set points [engine_crossings $inst $net_name]
      if { [llength $points] == 0 } {
        puts "FAIL [$inst getName] has no $net_name crossing of $ir_engine_feed_layer over its $ir_engine_pin_layer pins"
        utl::error FLW 142 "engine not joined to the top's grid"
      }
      dict set crossings [$inst getName] $net_name $points
    }
  }

  # One load cell a net, as large as a crossing
  lassign [lindex [dict get $crossings [[lindex $engine_insts 0] getName] VDD] 0] x0 y0 x1 y1
  set file [open ${report_base}_engine_loads.lef w]
  puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net_name {VDD VSS} use {POWER GROUND} {
    puts $file [format "MACRO IR_LOAD_%s\n  CLASS CORE ;\n  SIZE %.3f BY %.3f ;" $net_name \
      [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }]]
    puts $file [format "  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER %s ;" \
      $net_name $use $ir_engine_pin_layer]
    puts $file [format "        RECT 0 0 %.3f %.3f ;\n    END\n  END %s\nEND IR_LOAD_%s" \
      [expr { double($x1 - $x0) / $dbu }] [expr { double($y1 - $y0) / $dbu }] $net_name $net_name]
  }
  puts $file "END LIBRARY"
  close $file
  read_lef -library ${report_base}_engine_loads.lef

  # Loads at the crossings
  set loads 0
  foreach inst $engine_insts {
    foreach net_name {VDD VSS} {
      set master [[ord::get_db] findMaster IR_LOAD_$net_name]
      set points [dict get $crossings [$inst getName] $net_name]
      set power  [expr { $engine_mw * 1e-3 / [llength $points] }]
      foreach point $points {
        lassign $point x0 y0 x1 y1
        set load [odb::dbInst_create $block $master ir_load_$loads]
        $load setLocation [expr { ($x0 + $x1 - [$master getWidth]) / 2 }] [expr { ($y0 + $y1 - [$master getHeight]) / 2 }]
        $load setPlacementStatus FIRM
        [$load findITerm $net_name] connect [$block findNet $net_name]
        set_pdnsim_inst_power -inst [$load getName] -power $power
        incr loads
      }
    }
  }
  puts [format "  %d engine abstracts at %.1f mW each, over %d loads at the %s crossings" \
    [llength $engine_insts] $engine_mw $loads $ir_engine_feed_layer]
}

puts "  activity: OpenSTA default, 0.1 transitions a period of the fastest clock at the inputs"
report_power

# ============================================================================
# Sources
# ============================================================================
# Supply pin boxes across and along the layer, in DBU
proc pin_boxes { net_name layer_name } {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set boxes {}
  if { $net eq "NULL" } {
    return [list 0 $boxes]
  }
  set layer    [[[ord::get_db] getTech] findLayer $layer_name]
  set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [$box getTechLayer] ne $layer } {
          continue
        }
        if { $vertical } {
          lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } else {
          lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return [list $vertical $boxes]
}

# Points along every strap, one a pitch, where the top's straps cross it
proc strap_points { boxes pitch } {
  set points {}
  foreach box $boxes {
    lassign $box across_low across_high along_low along_high
    set across [expr { ($across_low + $across_high) / 2 }]
    for { set along [expr { $along_low + $pitch / 2 }] } { $along < $along_high } { incr along $pitch } {
      lappend points [list $across $along]
    }
  }
  return $points
}

# Bumps in a checkerboard of both nets over the die. Each bump of this
# net lands on the nearest of its straps that runs under it.
proc bump_points { boxes pitch parity across_size along_size } {
  set points {}
  set row 0
  for { set along [expr { $pitch / 2 }] } { $along < $along_size } { incr along $pitch } {
    set column 0
    for { set across [expr { $pitch / 2 }] } { $across < $across_size } { incr across $pitch } {
      if { ($row + $column) % 2 == $parity } {
        set best {}
        foreach box $boxes {
          lassign $box across_low across_high along_low along_high
          if { $along < $along_low || $along > $along_high } {
            continue
          }
          set centre [expr { ($across_low + $across_high) / 2 }]
          if { $best eq "" || abs($centre - $across) < abs($best - $across) } {
            set best $centre
          }
        }
        if { $best ne "" } {
          lappend points [list $best $along]
        }
      }
      incr column
    }
    incr row
  }
  return $points
}

proc write_sources { file_name points vertical voltage size_um } {
  global dbu
  set file [open $file_name w]
  foreach point $points {
    lassign $point across along
    if { $vertical } {
      set x $across
      set y $along
    } else {
      set x $along
      set y $across
    }
    puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
      $size_um $voltage]
  }
  close $file
}

# ============================================================================
# Drop of each net
# ============================================================================
# One line of the IR report as a number
proc report_line { section label unit } {
  if { ![regexp -line "^$label *: *(.*)\$" $section -> text] } {
    error "no \"$label\" line"
  }
  set text [string trim $text]
  if { $unit eq "" } {
    return $text
  }
  if { ![regexp {^([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) (\S+)$} $text -> value given_unit]
       || $given_unit ne $unit || ![string is double -strict $value] } {
    error "\"$label\" line does not read: $text"
  }
  return $value
}

# Cell terminal with the worst voltage in the analysis's voltage file
proc worst_terminal { file_name ground } {
  set worst {}
  if { ![file exists $file_name] } {
    return $worst
  }
  set file [open $file_name r]
  gets $file
  while { [gets $file line] >= 0 } {
    lassign [split $line ,] inst term layer x y value
    if { $worst eq "" || ($ground ? $value > [lindex $worst 3] : $value < [lindex $worst 3]) } {
      set worst [list $inst $x $y $value]
    }
  }
  close $file
  return $worst
}

set die         [$block getDieArea]
set pitch       [expr { round($ir_source_pitch * $dbu) }]
set rows        {}
set total_power ""

foreach net_name {VDD VSS} voltage [list $ir_supply 0.0] parity {0 1} {
  lassign [pin_boxes $net_name $ir_source_layer] vertical boxes
  if { [llength $boxes] == 0 } {
    fail "$net_name has no supply pins on $ir_source_layer"
    continue
  }
  if { $ir_source_pattern eq "straps" } {
    set points [strap_points $boxes $pitch]
  } else {
    if { $vertical } {
      set points [bump_points $boxes $pitch $parity [$die dx] [$die dy]]
    } else {
      set points [bump_points $boxes $pitch $parity [$die dy] [$die dx]]
    }
  }
  set sources ${report_base}_$net_name.vsrc
  write_sources $sources $points $vertical $voltage $ir_source_size

  # Analysis
  set voltages ${report_base}_$net_name.csv
  utl::redirectStringBegin
  set failed [catch { analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages } message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if { $failed } {
    fail "$net_name analysis did not run: $message"
    continue
  }

  # IR report
  if { ![regexp {#+ IR report #+\n(.*?)\n#{20,}} $output -> section] } {
    fail "$net_name analysis gave no IR report"
    continue
  }
  if { [catch {
    set net    [report_line $section "Net" ""]
    set power  [report_line $section "Total power" W]
    set supply [report_line $section "Supply voltage" V]
    set worst  [report_line $section "Worstcase IR drop" V]
  } message] } {
    fail "$net_name IR report: $message"
    continue
  }
  if { $net ne $net_name } {
    fail "$net_name IR report names net $net"
    continue
  }
  if { abs($supply - $voltage) > 1e-3 } {
    fail [format "%s IR report gives a supply of %.3f V, not %.3f V" $net_name $supply $voltage]
    continue
  }
  if { $power <= 0 } {
    fail "$net_name IR report has no load"
    continue
  }

  # Worst cell and verdict
  set terminal [worst_terminal $voltages [expr { $voltage == 0.0 }]]
  if { [llength $terminal] == 4 } {
    lassign $terminal inst x y value
    puts [format "  %s worst cell terminal %s at (%.1f, %.1f) um, %.2f mV" $net_name $inst $x $y \
      [expr { 1e3 * abs($voltage - $value) }]]
  }

  set drop_pct [expr { 100.0 * $worst / $ir_supply }]
  set state    [expr { $drop_pct <= $ir_limit_pct ? "PASS" : "FAIL" }]
  lappend rows [list $net_name [llength $points] [expr { $power * 1e3 }] [expr { $worst * 1e3 }] $drop_pct $state]
  set total_power [expr { $power * 1e3 }]
  if { $state eq "FAIL" } {
    fail [format "%s worst drop %.2f mV is %.2f%% of %.2f V, over %.2f%%" $net_name \
      [expr { $worst * 1e3 }] $drop_pct $ir_supply $ir_limit_pct]
  }
}

# ============================================================================
# Report
# ============================================================================
set lines {}
lappend lines "Static IR drop of [$block getName] from [file tail $::env(ODB)]"
lappend lines [format "sources      %s on %s, %.1f um pitch, %.3f um size" \
  $ir_source_pattern $ir_source_layer $ir_source_pitch $ir_source_size]
lappend lines "corner       $ir_corner, $ir_supply V, OpenSTA default activity, placement parasitics"
if { $total_power ne "" } {
  lappend lines [format "total power  %.1f mW" $total_power]
}
lappend lines [format "%-4s %8s %10s %10s %8s %8s  %s" net sources power_mW drop_mV drop_pct limit state]
foreach row $rows {
  lassign $row net_name sources power drop drop_pct state
  lappend lines [format "%-4s %8d %10.1f %10.2f %8.2f %8.2f  %s" $net_name $sources $power $drop $drop_pct \
    $ir_limit_pct $state]
}
set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "  check took [expr { [clock seconds] - $started }] s"

# Verdict
set checked [llength $rows]
if { [llength $failures] == 0 && $checked == 2 } {
  puts [format "PASS static IR drop of %s within %.2f%% of %.2f V on VDD and VSS" \
    [$block getName] $ir_limit_pct $ir_supply]
} else {
  utl::error FLW 140 "static IR drop check of [$block getName] failed: [join $failures {; }]"
}
