# ============================================================================
# final.tcl : fill, final database, DEF, netlist, SPEF, timing
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/corners.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings_route.tcl

load_stage_corners 5_route.odb $design_macros
read_built_tree_sdc

# ============================================================================
# Fill
# ============================================================================
# Only fillers without metal go in after routing, since decaps there can
# break spacing to the wires. Each row takes the implant of its own Vt, so
# the fillers come in all three.
set fill_masters {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fill_masters
check_placement -verbose

set design_dir $::env(DESIGN_DIR)

# ============================================================================
# Database, DEF and netlist
# ============================================================================
# Written ahead of extraction, which drops the router's patches
global_connect
save_stage 6_final
write_def $design_dir/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $design_dir/6_final.v

# ============================================================================
# Extraction and timing
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$extraction_rules
write_spef $design_dir/6_final.spef
foreach corner {WC BC} {
  read_spef -corner $corner $design_dir/6_final.spef
}
report_stage_timing 6_final
report_clock_skew -digits 1
