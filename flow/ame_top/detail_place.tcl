# ============================================================================
# detail_place.tcl : design repair, legal placement, placed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 3_gpl.odb $design_macros

set_routing_layers -signal M2-$routing_top_layer -clock M4-$routing_top_layer

# ============================================================================
# Tie cells, port buffers, slew, capacitance and fanout
# ============================================================================
# Synthesis ties every constant to one cell, which then drove the 96
# buffers of exp_tdata[511:416] at 13.6 ns of slew (run 52), so each load
# gets a tie of its own. Sign-off wants a buffer at every port that
# switches.
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports

# The strips carry nets of up to 400 um, which get their repeaters here.
estimate_parasitics -placement
repair_design
global_connect

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

# ============================================================================
# Timing and checks
# ============================================================================
estimate_parasitics -placement
report_stage_timing 3_place

# ============================================================================
# Write data in the merger column
# ============================================================================
# Every net into a FIFO macro's write data pins keeps all its cells in the
# merger column. The unused bits are tied low and not counted.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set column_x0 [expr { round([[odb::dbDoubleProperty_find $block merger_x0_um] getValue] * $dbu) }]
set nets      0
set leaving   {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match $sram_write_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    incr nets
    foreach other [[$iterm getNet] getITerms] {
      if { [[[$other getInst] getBBox] xMin] < $column_x0 } {
        lappend leaving [[$iterm getNet] getName]
        break
      }
    }
  }
}
puts [format "  write data: %d nets into the FIFO macros, %d with a cell outside the merger column" \
  $nets [llength $leaving]]

set failures 0
if { [llength $leaving] > 0 } {
  puts "  write data nets leaving the merger column: [lrange $leaving 0 9]"
  incr failures
}
incr failures [check_macros 1]
incr failures [check_supplies {VDD VSS} 1]
incr failures [check_tap_reach $tap_reach_limit]
if { $failures > 0 } {
  utl::error FLW 81 "detailed placement checks found $failures failures"
}

save_stage 3_place
