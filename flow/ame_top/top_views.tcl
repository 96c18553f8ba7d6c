# ============================================================================
# top_views.tcl : top abstract and one corner's timing model
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)

# One corner a session, or every model carries the slow clock-to-output.
read_platform_libs $corner $design_macros
read_liberty $::env(ENGINE_LIB_$corner)
read_db $::env(DESIGN_DIR)/6_final.odb
apply_dont_use

# Without input drivers, since write_timing_model adds the clock port's
# driver to every arc.
set ::timing_model_view 1
set ::clock_tree_built  1
read_spef $::env(DESIGN_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(DESIGN_DIR)/6_final.spef

write_timing_model -library_name ame_top_$corner -cell_name $design_name $view_dir/ame_top_$corner.lib
puts "timing model written for corner $corner"

if { $corner eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/ame_top.lef
  puts "abstract written from 6_final.odb"
}
