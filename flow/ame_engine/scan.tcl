# ============================================================================
# scan.tcl : plain flops to SDFH scan flops, enable on scan_en
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 2_pdn.odb $design_macros

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ============================================================================
# Swap
# ============================================================================
# swapMaster refuses masters with more pins, so each flop is rebuilt as
# its SDFH twin with the same name and nets. SDFH has QN like DFFHQN.
set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    continue
  }
  set name  [$inst getName]
  set flop  [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $flop rename $name
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# ============================================================================
# Flops without a scan twin
# ============================================================================
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master] } {
    puts "  [$inst getName] ($master) has no scan twin"
    incr unscanned
  }
}
if { $unscanned > 0 } {
  utl::error FLW 40 "$unscanned registers cannot be scanned"
}

global_connect
puts "  $swapped flops swapped to SDFH, SE on $scan_enable_port"

save_stage 2_scan
