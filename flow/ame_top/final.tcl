# ============================================================================
# final.tcl : final database, DEF, netlist, SPEF and routed timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_top/corners.tcl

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
write_verilog -remove_cells [find_physical_only_masters] $design_dir/6_final.v

# ============================================================================
# Parasitics
# ============================================================================
# ASAP7 has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design_dir/6_final.spef
file delete $design_name.totCap

foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/6_final.spef
}

# ============================================================================
# Timing
# ============================================================================
set_propagated_clock [all_clocks]
report_corner_timing 6_final
report_clock_skew -setup -include_internal_latency
report_clock_skew -hold -include_internal_latency
