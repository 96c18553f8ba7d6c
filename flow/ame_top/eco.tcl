# ============================================================================
# eco.tcl : repair on extracted wires and route the changes
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
set dirty_pass [expr { [info exists ::env(TOP_DIRTY_PASS)] && $::env(TOP_DIRTY_PASS) eq "1" }]
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_route.odb $design_macros

set design_dir $::env(DESIGN_DIR)
set report_dir $design_dir/reports
set block      [ord::get_db_block]

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer

# ============================================================================
# Extracted parasitics
# ============================================================================
# Placement estimates draw nets straight across the engines, where only M7
# is free, so the routed strip and merger wires are far longer. Repair
# works on the extracted wires of the routed database instead.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design_dir/5_eco_routed.spef
file delete $design_name.totCap
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/5_eco_routed.spef
}
read_flow_sdc
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/5_eco_routed.spef
}
report_corner_timing 5_eco_routed

# A dirty pass keeps the routed database as it is, since this stage
# destroys and routes every wire again (80 minutes in run 32).
if { $dirty_pass } {
  puts "eco: dirty pass, routed database kept without repair"
  save_stage 5_eco
  exit
}

# ============================================================================
# Pins of every net before the repair
# ============================================================================
# A net keeps its wires unless a pin on it was added, removed, moved or
# resized, since only those wires can miss their pins afterwards.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort $pins]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } {
    continue
  }
  dict set pins_before [$net getName] [net_pins $net]
}

# ============================================================================
# Repair
# ============================================================================
global_route -start_incremental

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_use $hold_cells
if { [catch {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent -verbose
} hold_message] } {
  utl::warn FLW 120 "hold repair on extracted wires stopped at its cap of $eco_hold_buffer_percent% buffers: $hold_message"
}
set_dont_use $hold_cells

# Only new and resized cells are legalized, so that the rest keep their
# wires. Cells that were there before are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    continue
  }
  if { [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "  [llength $locked] cells held in place"
check_placement -verbose
global_connect

# ============================================================================
# Wires of the changed nets
# ============================================================================
set changed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "  $changed nets changed by the repair"

global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion.rpt

# Routing only the changed nets among the old wires started with over a
# million violations on this top, so every signal wire is routed again
# along the updated guides.
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# ============================================================================
# Detailed route of the changes
# ============================================================================
set_propagated_clock [all_clocks]
detailed_route \
  -output_drc          $report_dir/5_eco_drc.rpt \
  -output_maze         $design_dir/logs/5_eco_maze.log \
  -droute_end_iter     $route_end_iteration \
  -drc_report_iter_step 5 \
  -verbose             1

set violations [detailed_route_num_drvs]
puts "  detailed route: $violations violations"
check_antennas -report_file $report_dir/5_eco_antennas.rpt
if { ![design_is_routed] } {
  utl::error FLW 121 "unrouted nets remain after the repair"
}
if { $violations > 0 } {
  utl::error FLW 122 "detailed route left $violations violations after the repair"
}

# ============================================================================
# Timing on the routed repair
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design_dir/5_eco.spef
file delete $design_name.totCap
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/5_eco.spef
}
report_corner_timing 5_eco

set failures 0
incr failures [check_macros 1]
incr failures [check_supplies {VDD VSS} 1]
if { $failures > 0 } {
  utl::error FLW 123 "repair checks found $failures failures"
}

save_stage 5_eco
