# ============================================================================
# engine_views.tcl : engine abstract and one corner's timing model
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# Only one corner is loaded, or every model would carry the slow
# clock-to-output.
read_platform_libs $corner {fakeram7_256x32}
read_db $::env(ODB)
apply_dont_use

# The engine SDC leaves out its input drivers when this is set, because
# write_timing_model would add the clock port's driver to every arc.
set ::timing_model_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ame_engine_$corner -cell_name ame_engine $view_dir/ame_engine_$corner.lib
puts "timing model written for corner $corner"

if { $corner eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/ame_engine.lef
  puts "abstract written from $::env(ODB)"
}
