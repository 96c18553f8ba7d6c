# ============================================================================
# flat_prepare.tcl : netlist and parasitics of one level's database
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

set odb        $::env(ODB)
set netlist    $::env(NETLIST)
set spef       $::env(SPEF)
set parasitics $::env(PARASITICS)

if { ![file exists $odb] } {
  utl::error FLW 200 "database $odb not found"
}
if { $parasitics ni {extract placement global_routing} } {
  utl::error FLW 201 "PARASITICS must be extract, placement or global_routing, not $parasitics"
}

read_platform_libs WC $::env(MACROS)
read_db $odb
set block [ord::get_db_block]

# Extraction needs the router's wires.
if { $parasitics eq "extract" } {
  set routed 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      set routed 1
      break
    }
  }
  if { !$routed } {
    utl::error FLW 202 "$odb holds no routed wire, so it can't be extracted"
  }
}

# ============================================================================
# Netlist
# ============================================================================
# Taps, end caps and fillers have no timing view. Blocks stay in, since the
# engine has no Liberty in this session.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      continue
    }
    if { [get_lib_cells -quiet */[$master getName]] eq {} } {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $netlist.partial

# ============================================================================
# Parasitics
# ============================================================================
if { $parasitics eq "extract" } {
  # ASAP7 has one set of extraction rules, used for both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef.partial
  file delete [$block getName].totCap
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -$parasitics -spef_file $spef.partial
}

file rename -force $netlist.partial $netlist
file rename -force $spef.partial $spef
puts "FLW netlist $netlist, parasitics $spef ($parasitics) from $odb"
