# ============================================================================
# clock_report.tcl : clock insertion delay and skew by sink group
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

set corner $::env(CORNER)
read_platform_libs $corner $design_macros
read_liberty $::env(ENGINE_LIB_$corner)
read_db $::env(ODB)
apply_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Engine insertion delay and clock pin load from its view
# ============================================================================
# An engine placed without its own tree shows the whole clock net's load
# at its pin, and no balance against it means anything.
proc view_clock_pin { lib_file pin_name } {
  set file [open $lib_file r]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin_name)" $text]
  }
  if { $start < 0 } {
    utl::error FLW 120 "no pin $pin_name in $lib_file"
  }
  if { ![regexp -start $start {capacitance : ([-0-9.eE]+)} $text -> load] } {
    utl::error FLW 122 "no capacitance on $pin_name in $lib_file"
  }
  set insertion {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    if { $at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value] } {
      utl::error FLW 121 "no ${kind}_clock_tree_path on $pin_name in $lib_file"
    }
    lappend insertion $value
  }
  return [list {*}$insertion $load]
}

lassign [view_clock_pin $::env(ENGINE_LIB_$corner) $engine_clock_pin] engine_min engine_max engine_clock_load

# ============================================================================
# Clock arrival at each sink
# ============================================================================
# The rising edge is taken, since every sink of the top is clocked on it.
proc rise_arrival { pin min_max } {
  set vertex  [lindex [$pin vertices] 0]
  set paths   [$vertex path_iterator rise $min_max]
  set arrival ""
  while { [$paths has_next] } {
    set time [[$paths next] arrival]
    if { $arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival) } {
      set arrival $time
    }
  }
  $paths finish
  if { $arrival eq "" } {
    return ""
  }
  return [sta::time_sta_ui $arrival]
}

# Each sink's clock is the port that its tree starts from.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set net "NULL"
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Arrivals exist only once a timing update has run.
sta::worst_slack -max
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set inst  [$pin instance]
  set cell  [[$inst cell] name]
  set clock [clock_port [sta::sta_to_db_pin $pin]]
  if { $clock eq "" } {
    continue
  }
  if { $cell eq $engine_master } {
    set group "engines"
    set inner_min $engine_min
    set inner_max $engine_max
  } elseif { $cell eq $sram_master } {
    set group "FIFO macros"
    set inner_min 0.0
    set inner_max 0.0
  } else {
    set group "registers"
    set inner_min 0.0
    set inner_max 0.0
  }
  set early [rise_arrival $pin min]
  set late  [rise_arrival $pin max]
  if { $early eq "" || $late eq "" } {
    continue
  }
  dict lappend groups [list $clock $group] [list [expr { $early + $inner_min }] [expr { $late + $inner_max }]]
}

# ============================================================================
# Table
# ============================================================================
# Earliest is the early arrival and latest the late one, both with OCV.
# Skew is the spread of the late arrivals within a group.
puts ""
puts "Clock arrival at $corner, [file tail $::env(ODB)], $parasitics, clocks propagated"
puts [format "  engine view: insertion delay %.1f to %.1f ps, clock pin load %.1f fF" \
  $engine_min $engine_max $engine_clock_load]
puts [format "  %-11s %-12s %6s %9s %9s %9s %9s" clock sinks count earliest mean latest skew]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock group
  set early {}
  set late  {}
  foreach entry [dict get $groups $key] {
    lappend early [lindex $entry 0]
    lappend late  [lindex $entry 1]
  }
  set count  [llength $early]
  set first  [tcl::mathfunc::min {*}$early]
  set last   [tcl::mathfunc::max {*}$late]
  set mean   [expr { ([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * $count) }]
  set skew   [expr { $last - [tcl::mathfunc::min {*}$late] }]
  puts [format "  %-11s %-12s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $first $mean $last $skew]
}
