# ============================================================================
# platform.tcl : ASAP7 views from the run-time platform copy
# ============================================================================

set_thread_count $::env(NUM_CORES)
suppress_message STA 1212

set platform_dir $::env(PLATFORM_DIR)
set vt_list      $::env(ASAP7_USE_VT)

# ----------------------------------------------------------------------------
# Liberty names by corner
# ----------------------------------------------------------------------------
# WC is SS at 0.63 V and 100 C, BC is FF, TC is TT
proc corner_libs { corner } {
  global platform_dir vt_list
  set process [dict get {WC SS BC FF TC TT} $corner]
  set libs {}
  foreach vt $vt_list {
    set lib_dir $platform_dir/lib/NLDM
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
proc read_platform_lefs { macros } {
  global platform_dir vt_list
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
proc read_platform_libs { corner macros } {
  global platform_dir
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach macro $macros {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

# Needs a linked design
proc apply_dont_use { } {
  set_dont_use $::env(ASAP7_DONT_USE)
}
