# ============================================================================
# fill.tcl : filler cells in the routed top's free sites
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 5_eco.odb $design_macros

# Only fillers without metal go in after routing, since decaps there can
# break spacing to the wires. Each row takes the implant of its own Vt, so
# the fillers come in all three.
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
global_connect

set failures 0
incr failures [check_supplies {VDD VSS} 1]
if { $failures > 0 } {
  utl::error FLW 110 "fill checks found $failures failures"
}

save_stage 5_fill
