# ============================================================================
# wire_by_kind.tcl : placed half-perimeter wire and the scan links' share
# ============================================================================
# usage: ODB=<database> openroad -exit scripts/wire_by_kind.tcl

read_db $::env(ODB)

set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc box_add { box x y } {
  if { $box eq "" } {
    return [list $x $y $x $y]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] \
               [expr { max($x1, $x) }] [expr { max($y1, $y) }]]
}

proc box_spans { box } {
  if { $box eq "" } {
    return {0 0}
  }
  lassign $box x0 y0 x1 y1
  return [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
}

set all_x 0
set all_y 0
set scan_x 0
set scan_y 0
set nets 0
set scan_nets 0
set links {}

foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set box      ""
  set box_func ""
  set si_pins  0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set bbox [[$iterm getInst] getBBox]
      set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
      set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    }
    set box [box_add $box $x $y]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      incr si_pins
    } else {
      set box_func [box_add $box_func $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
    set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    set box      [box_add $box $x $y]
    set box_func [box_add $box_func $x $y]
  }
  if { $box eq "" } {
    continue
  }
  incr nets
  lassign [box_spans $box] dx dy
  set all_x [expr { $all_x + $dx }]
  set all_y [expr { $all_y + $dy }]
  # A scan link's wire is the growth of the net's box over its pins other
  # than SI.
  if { $si_pins > 0 } {
    incr scan_nets
    lassign [box_spans $box_func] fx fy
    set sx [expr { $dx - $fx }]
    set sy [expr { $dy - $fy }]
    set scan_x [expr { $scan_x + $sx }]
    set scan_y [expr { $scan_y + $sy }]
    lappend links [expr { ($sx + $sy) / $dbu }]
  }
}

if { $nets == 0 } {
  utl::error WIRE 1 "no signal nets in $::env(ODB)"
}

proc um { value } {
  global dbu
  return [format "%12.0f" [expr { $value / $dbu }]]
}
proc share { part whole } {
  if { $whole == 0 } {
    return "   n/a"
  }
  return [format "%5.1f%%" [expr { 100.0 * $part / $whole }]]
}

puts "wire_by_kind: $::env(ODB)"
puts [format "  signal nets %d, of them %d feeding scan inputs" $nets $scan_nets]
puts "                          horizontal um   vertical um      total um"
puts "  all signal nets         [um $all_x]  [um $all_y]  [um [expr { $all_x + $all_y }]]"
puts "  added by scan links     [um $scan_x]  [um $scan_y]  [um [expr { $scan_x + $scan_y }]]"
puts "  scan share              [share $scan_x $all_x]         [share $scan_y $all_y]         [share [expr { $scan_x + $scan_y }] [expr { $all_x + $all_y }]]"
set classes {0 5 20 50 100 200}
puts "  scan links by added wire (um):"
for { set i 0 } { $i < [llength $classes] } { incr i } {
  set low  [lindex $classes $i]
  set high [lindex $classes [expr { $i + 1 }]]
  set count 0
  foreach link $links {
    if { $link >= $low && ($high eq "" || $link < $high) } {
      incr count
    }
  }
  puts [format "    %4s to %4s  %6d" $low [expr { $high eq "" ? "up" : $high }] $count]
}
