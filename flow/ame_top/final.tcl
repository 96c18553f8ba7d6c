# ============================================================================
# final.tcl : final database, DEF, netlist, SPEF and routed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

set ::clock_tree_built 1
load_stage_corners 5_fill.odb $design_macros

set design_dir $::env(DESIGN_DIR)
global_connect
save_stage 6_final

# ============================================================================
# DEF and netlist
# ============================================================================
# The DEF goes to the GDS merge without the cells' routing obstructions.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $design_dir/6_final.def

# Taps, end caps and fillers have no timing view and stay out of the netlist.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [get_lib_cells -quiet */[$master getName]] eq {} } {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $design_dir/6_final.v

# ============================================================================
# Parasitics
# ============================================================================
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design_dir/6_final.spef
file delete $design_name.totCap

# The port budgets follow the mean clock arrival on these parasitics, and
# the SDC's loads count only once the SPEF is read after them.
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/6_final.spef
}
read_flow_sdc
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/6_final.spef
}

# ============================================================================
# Timing
# ============================================================================
report_corner_timing 6_final
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
