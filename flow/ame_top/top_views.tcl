# ============================================================================
# top_views.tcl : top abstract, a corner's model or a mode's SDC
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set view     [expr { [info exists ::env(VIEW)] ? $::env(VIEW) : "lib" }]

# One corner a session, or every model carries the slow clock-to-output.
read_platform_libs $corner $design_macros
read_liberty $::env(ENGINE_LIB_$corner)
read_db $::env(DESIGN_DIR)/6_final.odb
apply_dont_use

# Without input drivers, since write_timing_model adds the clock port's
# driver to every arc. A mode's constraints keep them.
set ::timing_model_view [expr { $view eq "lib" }]
set ::clock_tree_built  1
read_spef $::env(DESIGN_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
read_spef $::env(DESIGN_DIR)/6_final.spef

# Constraints of one mode, named as the SDC read
if { $view eq "sdc" } {
  set sdc_name [file tail $::env(SDC_FILE)]
  write_sdc -no_timestamp $view_dir/$sdc_name
  puts "constraints $sdc_name written at corner $corner"
  exit
}

write_timing_model -library_name ame_top_$corner -cell_name $design_name $view_dir/ame_top_$corner.lib
puts "timing model written for corner $corner"

if { $corner eq "WC" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/ame_top.lef
  puts "abstract written from 6_final.odb"
}
