# ============================================================================
# stage.tcl : open, time and save one stage's database
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

# ----------------------------------------------------------------------------
# Open the previous stage
# ----------------------------------------------------------------------------
proc load_stage { odb macros } {
  read_platform_libs WC $macros
  read_db $::env(DESIGN_DIR)/$odb
  apply_dont_use
  read_flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A constraint that matches nothing only warns in OpenSTA, so every
# warning while the SDC is read stops the stage.
proc read_flow_sdc { } {
  utl::redirectStringBegin
  set failed [catch { read_sdc $::env(SDC_FILE) } message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if { $failed } {
    utl::error FLW 1 "SDC $::env(SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -line {^\[?WARNING|^Warning} $output]
  if { $warnings > 0 } {
    utl::error FLW 2 "SDC $::env(SDC_FILE) gave $warnings warnings"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage_timing { stage } {
  set report $::env(DESIGN_DIR)/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s timing at SS with OCV: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]

  # Worst slack by kind of path, since port budgets and scan_en fan-out
  # can hide the register-to-register figure.
  foreach { kind from to } [list \
      "register to register" [all_registers -clock_pins] [all_registers -data_pins] \
      "input to register"    [all_inputs]                [all_registers -data_pins] \
      "register to output"   [all_registers -clock_pins] [all_outputs]] {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if { [llength $ends] > 0 } {
      puts [format "  %-20s WNS %8.1f ps" $kind [sta::time_sta_ui [[lindex $ends 0] slack]]]
    }
  }
  report_design_area
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
proc save_stage { stage } {
  write_db $::env(DESIGN_DIR)/$stage.odb
}
