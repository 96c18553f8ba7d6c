# ============================================================================
# global_route.tcl : global route, overflow by layer, routed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

set ::clock_tree_built 1
load_stage_corners 4_repair.odb $design_macros

# ============================================================================
# Global route
# ============================================================================
# Over the engines only M7 is free, since their abstracts block M1 to M6.
set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer
set_global_routing_layer_adjustment M2-$routing_top_layer $layer_adjustment

# The route finishes despite overflow, so that the report shows where it lies.
set report_dir $::env(DESIGN_DIR)/reports
utl::redirectStringBegin
global_route \
  -congestion_iterations    50 \
  -congestion_report_file   $report_dir/5_grt_congestion.rpt \
  -allow_congestion \
  -verbose
set output [utl::redirectStringEnd]
puts -nonewline $output

# ============================================================================
# Overflow by layer
# ============================================================================
set table [open $report_dir/5_grt_overflow.rpt w]
set keep  0
foreach line [split $output "\n"] {
  if { [string match "*Final congestion report*" $line] } {
    set keep 1
  }
  if { $keep } {
    puts $table $line
  }
  if { $keep && [regexp {^Total\s} [string trim $line]] } {
    set keep 0
  }
}
close $table

# ============================================================================
# Congestion by region
# ============================================================================
# Review finding R9 is about the record buses crossing the north strip,
# so the router's usage is summed over the strips, channels and column.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $engine_master } {
    set box [$inst getBBox]
    lappend engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set engines [lsort -integer -index 0 $engines]
lassign [lindex $engines 0] row_x0 row_y0 - row_y1
set row_x1 [lindex [lindex $engines end] 2]

# Each region is a list of boxes.
set regions [list \
  "north strip"   [list [list $row_x0 $row_y1 $row_x1 [$core yMax]]] \
  "south strip"   [list [list $row_x0 [$core yMin] $row_x1 $row_y0]] \
  "merger column" [list [list $row_x1 [$core yMin] [$core xMax] [$core yMax]]] \
  "over engines"  $engines]
set channel_number 0
foreach left [lrange $engines 0 end-1] right [lrange $engines 1 end] {
  incr channel_number
  lappend regions "channel $channel_number" [list [list [lindex $left 2] $row_y0 [lindex $right 0] $row_y1]]
}

gui::set_heatmap Routing GridX $congestion_bin
gui::set_heatmap Routing GridY $congestion_bin
set table [open $report_dir/5_grt_regions.rpt w]
puts $table [format "%-14s %-6s %6s %9s %9s" region layer bins mean_pct max_pct]
foreach layer $congestion_layers {
  gui::set_heatmap Routing Layer $layer
  set map $report_dir/5_grt_heatmap_$layer.csv
  gui::dump_heatmap Routing $map
  set file [open $map r]
  set bins [split [string trim [read $file]] "\n"]
  close $file
  foreach { name boxes } $regions {
    set values {}
    foreach bin $bins {
      set fields [split $bin ","]
      if { [llength $fields] < 5 || ![string is double -strict [lindex $fields 0]] } {
        continue
      }
      lassign $fields bx0 by0 bx1 by1
      set x [expr { ($bx0 + $bx1) / 2.0 * $dbu }]
      set y [expr { ($by0 + $by1) / 2.0 * $dbu }]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          lappend values [lindex $fields end]
          break
        }
      }
    }
    if { [llength $values] == 0 } {
      continue
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts $table [format "%-14s %-6s %6d %9.1f %9.1f" $name $layer [llength $values] $mean \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $table
set file [open $report_dir/5_grt_regions.rpt r]
puts [read $file]
close $file

# ============================================================================
# Timing
# ============================================================================
estimate_parasitics -global_routing
report_corner_timing 5_grt

save_stage 5_grt
