# ============================================================================
# corners.tcl : top stages opened at the slow and fast corners
# ============================================================================

# Setup is judged at WC and hold at WC and BC, so the stages from the clock
# tree on carry both. The FIFO macro has one typical view, read at both.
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
    read_liberty -corner $corner $::env(ENGINE_LIB_$corner)
  }
  read_db $::env(DESIGN_DIR)/$odb
  apply_dont_use
  read_flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
proc report_corner_timing { stage } {
  set report $::env(DESIGN_DIR)/reports/${stage}_timing.rpt
  set file   [open $report w]
  close $file
  foreach corner {WC BC} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 >> $report
  }
  foreach corner {WC BC} {
    set setup [sta::worst_slack -max -scene $corner]
    set tns   [sta::total_negative_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts [format "%s timing at %s with OCV: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner $setup $tns $hold $hold_tns]
  }
  report_design_area
}
