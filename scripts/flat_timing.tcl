# ============================================================================
# flat_timing.tcl : ame_top timed flat with its four engines
# ============================================================================

# OpenSTA names these two commands differently from OpenROAD.
interp alias {} set_thread_count {} sta::set_thread_count
proc suppress_message { tool id } {
  suppress_msg $id
}
source $::env(FLOW_ROOT)/flow/common/platform.tcl

set corner          $::env(CORNER)
set mode            $::env(MODE)
set top_netlist     $::env(FLAT_TOP_NETLIST)
set top_spef        $::env(FLAT_TOP_SPEF)
set engine_netlist  $::env(FLAT_ENGINE_NETLIST)
set engine_spef     $::env(FLAT_ENGINE_SPEF)
set sdc_file        $::env(FLOW_ROOT)/flow/sdc/ame_top_$mode.sdc
set report_dir      $::env(REPORT_DIR)
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
set engines         {u_engine0 u_engine1 u_engine2 u_engine3}
set tag             "$corner $mode"

file mkdir $report_dir
set summary [open $report_dir/summary.txt w]

proc fail { message } {
  global summary tag
  puts $summary "FAIL $tag $message"
  close $summary
  puts "FAIL $tag $message"
  exit 1
}

proc record { line } {
  global summary tag
  puts $summary "$tag $line"
  puts "FLAT $tag $line"
}

# Runs a command and returns its number of warnings and errors. The first
# of them is kept for the FAIL line.
proc quiet_run { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if { $failed } {
    return -code error $message
  }
  set ::first_warning ""
  regexp -line {^(Warning|Error).*$} $output ::first_warning
  return [regexp -all -line {^(Warning|Error)} $output]
}

# ============================================================================
# Inputs
# ============================================================================
if { $corner ni {WC BC} } {
  fail "CORNER must be WC or BC, not $corner"
}
foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef $sdc_file] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    fail "input $file is missing or empty"
  }
}

# Each SPEF must name its own level.
foreach { file design } [list $top_spef ame_top $engine_spef ame_engine] {
  set channel [open $file r]
  set header  [read $channel 4096]
  close $channel
  if { ![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $header -> named] } {
    fail "$file has no *DESIGN line"
  }
  if { $named ne $design } {
    fail "$file is the SPEF of $named, not of $design"
  }
}

# ============================================================================
# Libraries and netlists
# ============================================================================
read_platform_libs $corner {fakeram7_256x32 fakeram_256x128}
read_verilog $engine_netlist
read_verilog $top_netlist

if { [catch { set warnings [quiet_run { link_design -no_black_boxes ame_top }] } message] } {
  fail "link_design: $message"
}
if { $warnings > 0 } {
  fail "link_design gave $warnings warnings, first: $::first_warning"
}

# Every engine copy must be the routed engine's netlist, not a model.
foreach engine $engines {
  set cell [get_cells -quiet $engine]
  if { $cell eq {} } {
    fail "instance $engine not found in $top_netlist"
  }
  if { [get_property $cell ref_name] ne "ame_engine" || ![get_property $cell is_hierarchical] } {
    fail "$engine is linked to [get_property $cell ref_name], not to the netlist of ame_engine"
  }
  set leaves [llength [get_cells -quiet $engine/*]]
  if { $leaves == 0 } {
    fail "$engine holds no cell"
  }
  record "linked $engine ame_engine cells $leaves"
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The top's SPEF clears every network it names, the parts that the engines
# add at their pins too, so the top is read first. The engines' port nets
# join the top's networks at their hierarchical pins.
proc read_parasitics { } {
  global top_spef engine_spef engines
  set reads [list [list $top_spef]]
  foreach engine $engines {
    lappend reads [list -path $engine $engine_spef]
  }
  foreach arguments $reads {
    if { [catch { set warnings [quiet_run { read_spef {*}$arguments }] } message] } {
      fail "read_spef $arguments: $message"
    }
    if { $warnings > 0 } {
      fail "read_spef $arguments gave $warnings warnings, first: $::first_warning"
    }
  }
}

# Read before the SDC for the mean clock arrival, and again after it,
# since the SDC's output loads count only on parasitics read later.
read_parasitics
set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
if { [catch { set warnings [quiet_run { read_sdc $sdc_file }] } message] } {
  fail "read_sdc $sdc_file: $message"
}
if { $warnings > 0 } {
  fail "read_sdc $sdc_file gave $warnings warnings, first: $::first_warning"
}
read_parasitics

# Port delays count from a register near the mean arrival of every
# register of the flat design, the engines' included.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  record "reference $clock $pin"
}

# ============================================================================
# Annotation
# ============================================================================
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set file [open $report_dir/annotation.rpt w]
puts -nonewline $file $annotation
close $file

# A driver without a load (an unused input, a clock tree's dummy load)
# has no wire to annotate.
proc has_load { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    fail "annotation report names $name, which is not a pin"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] eq "wire" } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set section     ""
set unannotated 0
set unloaded    0
set partial     0
set counts      {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set counts unannotated $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set counts partial $count
  } elseif { $section eq "unannotated" && [regexp {^ (\S+)$} $line -> name] } {
    if { [has_load $name] } {
      incr unannotated
    } else {
      incr unloaded
    }
  } elseif { $section eq "partial" && [regexp {^ (\S+)$} $line -> name] } {
    incr partial
  } elseif { $section eq "partial" && [regexp {^  (\S+)$} $line] } {
    continue
  } elseif { $line ne "" } {
    fail "report_parasitic_annotation: unparsed line '$line'"
  }
}
if { ![dict exists $counts unannotated] || ![dict exists $counts partial] } {
  fail "report_parasitic_annotation: no driver counts"
}
if { $unannotated + $unloaded != [dict get $counts unannotated] || $partial != [dict get $counts partial] } {
  fail "report_parasitic_annotation: listed drivers do not add up to its counts"
}
record "annotation unannotated $unannotated partial $partial without_load $unloaded"
if { $unannotated + $partial > $max_unannotated } {
  fail "[expr {$unannotated + $partial}] loaded drivers without full parasitics, at most $max_unannotated allowed"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# In scan_shift the clock gates' SE is held at 1, and OpenSTA then leaves
# the registers behind them without a check. They are counted there, and
# none may be left in func.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set file [open $report_dir/unconstrained.rpt w]
puts -nonewline $file $unconstrained_report
close $file

set unconstrained 0
if { $unconstrained_report ne ""
     && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained] } {
  fail "check_setup: no count of unconstrained endpoints"
}
record "unconstrained $unconstrained"
if { $mode eq "func" && $unconstrained > 0 } {
  fail "$unconstrained unconstrained endpoints in func"
}

# ============================================================================
# Slack
# ============================================================================
# Setup is judged at WC only, hold at both corners.
set checks [expr {$corner eq "WC" ? {setup hold} : {hold}}]
set no_path 1e29

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack -$side]
  if { $worst > $no_path } {
    fail "$check: no constrained path"
  }
  set total [sta::total_negative_slack -$side]
  record [format "%s wns %.1f tns %.1f" $check $worst $total]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report_dir/$check.rpt
}

# ============================================================================
# Paths across the engines' boundaries
# ============================================================================
set engine_inputs  {}
set engine_outputs {}
foreach engine $engines {
  foreach pin [get_pins $engine/*] {
    if { [get_property $pin full_name] eq "$engine/core_clk" } {
      continue
    }
    switch [get_property $pin direction] {
      input  { lappend engine_inputs  $pin }
      output { lappend engine_outputs $pin }
    }
  }
}

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach { direction pins } [list into $engine_inputs out_of $engine_outputs] {
    set ends [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
      -group_path_count 5 -endpoint_path_count 1]
    if { [llength $ends] == 0 } {
      fail "$check $direction: no path crosses an engine's boundary"
    }
    set rank 0
    foreach end [lrange $ends 0 4] {
      incr rank
      set slack [sta::time_sta_ui [$end slack]]
      set from  [get_full_name [[[$end path] start_path] pin]]
      set to    [get_full_name [$end pin]]
      record [format "cross %s %s %d slack %.1f from %s to %s" $check $direction $rank $slack $from $to]
    }
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
      > $report_dir/${check}_${direction}_engines.rpt
  }
}

puts $summary "DONE $tag"
close $summary
puts "FLAT $tag done"
