# ============================================================================
# scan.tcl : top flops to SDFH scan flops, enable on scan_en
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_pdn.odb $design_macros

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Swap
# ============================================================================
# swapMaster refuses masters with more pins, so each flop is rebuilt as
# its SDFH twin with the same name and nets, as in the engine.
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
# Registers left out and clock gates
# ============================================================================
set unscanned 0
set kept      0
set gates     0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master] } {
    if { [matches_any $name $unscanned_flops] } {
      incr kept
      continue
    }
    puts "  $name ($master) has no scan twin"
    incr unscanned
  }

  # Every clock gate must open in shift
  if { [string match ICG* $master] } {
    incr gates
    if { [[$inst findITerm SE] getNet] ne $scan_enable } {
      puts "  clock gate $name has SE off $scan_enable_port"
      incr unscanned
    }
  }
}
if { $unscanned > 0 } {
  utl::error FLW 90 "$unscanned registers or clock gates cannot be scanned"
}

global_connect
puts "  $swapped flops swapped to SDFH, SE on $scan_enable_port"
puts "  $kept reset synchronizer flops left off the chains, $gates clock gates"

save_stage 2_scan
