# ============================================================================
# clock_figures.tcl : insertion delay and skew at flops and SRAMs
# ============================================================================

# Late arrivals are the slow corner's, early ones the fast corner's when
# both are loaded. Times are in ps from the clock port's edge.
proc clock_arrivals { } {
  global sram_master
  set flops {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match ICG* $master] } {
      continue
    }
    set entry [list [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if { $master eq $sram_master } {
      lappend srams $entry
    } else {
      lappend flops $entry
    }
  }
  return [list $flops $srams]
}

proc spread { entries column } {
  set values {}
  foreach entry $entries {
    lappend values [lindex $entry $column]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $low $mean $high [expr { $high - $low }]]
}

# Returns {flop skew, worst SRAM offset from the flops' mean, worst insertion}
proc write_clock_figures { report } {
  lassign [clock_arrivals] flops srams
  set file [open $report w]
  set figures {0 0 0}

  puts $file [format "%-26s %8s %8s %8s %8s" "Clock arrival (ps)" min mean max spread]
  foreach { label column } {late 1 early 2} {
    lassign [spread $flops $column] low mean high width
    puts $file [format "%-26s %8.1f %8.1f %8.1f %8.1f" "flops, $label ([llength $flops])" $low $mean $high $width]
    set flop_mean($column) $mean
    lset figures 0 [expr { max([lindex $figures 0], $width) }]
    lset figures 2 [expr { max([lindex $figures 2], $high) }]
    if { [llength $srams] > 0 } {
      lassign [spread $srams $column] low mean high width
      puts $file [format "%-26s %8.1f %8.1f %8.1f %8.1f" "SRAMs, $label ([llength $srams])" $low $mean $high $width]
    }
  }

  puts $file ""
  puts $file [format "%-40s %9s %9s %9s %9s" "SRAM clock pin" late offset early offset]
  foreach entry [lsort -index 0 $srams] {
    lassign $entry name late early
    set late_offset  [expr { $late - $flop_mean(1) }]
    set early_offset [expr { $early - $flop_mean(2) }]
    puts $file [format "%-40s %9.1f %9.1f %9.1f %9.1f" $name $late $late_offset $early $early_offset]
    lset figures 1 [expr { max([lindex $figures 1], abs($late_offset), abs($early_offset)) }]
  }
  close $file

  set text [read [set file [open $report]]]
  close $file
  puts -nonewline $text
  return $figures
}
