# ============================================================================
# views.tcl : one hand-off view of the final engine a session
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)

# ============================================================================
# Abstract
# ============================================================================
if { $view eq "lef" } {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $view_dir/ame_engine.lef
  puts "abstract written from $::env(ODB)"
  exit
}

# ============================================================================
# Timing model or constraints, one corner
# ============================================================================
# With several corners loaded, the fast model took the slow clock-to-output.
set corner [dict get {slow WC fast BC typical TC} $::env(ROLE)]
read_platform_libs $corner $design_macros
read_db $::env(ODB)
apply_dont_use
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Early views of a database before routing take estimated wires
if { $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

# Named as the SDC read, so each mode's file keeps its name
if { $view eq "sdc" } {
  set sdc_name [file tail $::env(SDC_FILE)]
  write_sdc -no_timestamp $view_dir/$sdc_name
  puts "constraints $sdc_name written at corner $corner"
  exit
}

write_timing_model -library_name ame_engine_$::env(ROLE) -cell_name ame_engine \
  $view_dir/ame_engine_$::env(ROLE).lib
puts "timing model written at corner $corner"
