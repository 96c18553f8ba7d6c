# ============================================================================
# corners.tcl : open a stage with the slow and fast corners
# ============================================================================

# Setup is repaired at WC, hold at WC and BC. The fakeram view is typical
# only, so both corners take the same one and the SDC derates it.
proc load_stage_corners { odb macros } {
  global platform_dir
  define_corners WC BC
  foreach corner {WC BC} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
  }
  read_db $::env(DESIGN_DIR)/$odb
  apply_dont_use
  read_flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The SDC counts port budgets from the built tree once this is set
proc read_built_tree_sdc { } {
  set ::clock_tree_built 1
  read_flow_sdc
}
