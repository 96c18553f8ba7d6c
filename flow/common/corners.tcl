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

# SDC with the built tree
proc read_built_tree_sdc { } {
  set ::clock_tree_built 1
  read_flow_sdc
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
# A trial's hold repair ends with RSZ-0060 when it reaches its buffer cap
# (HOLD_BUFFER_PERCENT), so the error is reported and passed over there.
proc repair_setup_hold { setup_margin hold_margin hold_percent } {
  set setup_limit {}
  foreach { name option } {REPAIR_TNS -repair_tns REPAIR_PASSES -max_passes} {
    if { [info exists ::env($name)] && $::env($name) ne "" } {
      lappend setup_limit $option $::env($name)
    }
  }
  if { [llength $setup_limit] > 0 } {
    lappend setup_limit -skip_last_gasp
  }
  repair_timing -setup -setup_margin $setup_margin -verbose {*}$setup_limit

  set trial [expr { [info exists ::env(HOLD_BUFFER_PERCENT)] && $::env(HOLD_BUFFER_PERCENT) ne "" }]
  if { $trial } {
    set hold_percent $::env(HOLD_BUFFER_PERCENT)
  }
  set failed [catch {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_percent -verbose
  } message]
  if { $failed && !$trial } {
    error $message
  }
  if { $failed } {
    puts "trial hold repair stopped at its cap of $hold_percent% buffers: $message"
  }
}

# ----------------------------------------------------------------------------
# Hold and electrical figures
# ----------------------------------------------------------------------------
proc report_hold_and_limits { stage } {
  foreach corner {WC BC} {
    puts [format "%s hold at %s with OCV: WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts [format "%s limits: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
