# ============================================================================
# floorplan.tcl : engine outline from synthesized area, rows and tracks
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

read_platform_lefs $design_macros
read_platform_libs WC $design_macros
read_verilog $::env(NETLIST)
link_design $design_name
apply_dont_use
read_flow_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# ============================================================================
# Area from synthesis
# ============================================================================
# Plain flops are counted at the size of the scan flop that replaces them
set cell_area   0.0
set macro_area  0.0
set sram_inputs 0
set macros      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + [master_area $master] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk" } {
        incr sram_inputs
      }
    }
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

set hold_area  [expr { $sram_inputs * $hold_buffers_per_pin * [master_area [$db findMaster $hold_buffer_master]] }]
set total_area [expr { $cell_area + $hold_area + $macro_area }]
set core_area  [expr { $total_area / $core_utilization }]

puts "Floorplan derivation"
puts [format "  standard cells, scan flops counted  %9.1f um2" $cell_area]
puts [format "  hold buffers, %4d SRAM inputs x %d  %9.1f um2" $sram_inputs $hold_buffers_per_pin $hold_area]
puts [format "  %2d macros                           %9.1f um2" [llength $macros] $macro_area]
puts [format "  core at %.0f%% utilization            %9.1f um2" [expr { 100 * $core_utilization }] $core_area]

# ============================================================================
# Outline
# ============================================================================
# With the top at 2:1, 4 W + row_extra = 2 (H + height_extra), so
# H = 2 W + c and 2 W^2 + c W = core_area.
set offset [expr { $top_row_extra / 2.0 - $top_height_extra }]
set width  [expr { (-$offset + sqrt($offset * $offset + 8.0 * $core_area)) / 4.0 }]
set width  [expr { ceil($width / $width_grid - 1e-6) * $width_grid }]
set height [expr { ceil($core_area / $width / $height_grid - 1e-6) * $height_grid }]

puts [format "  height = 2 x width + %.1f um, from the top's 2:1 outline" $offset]
puts [format "  core   %7.3f x %7.3f um, %.1f%% utilization" $width $height \
  [expr { 100.0 * $total_area / ($width * $height) }]]

# Twelve macros in two columns of three face-to-face pairs
set sram        [$db findMaster $sram_master]
set sram_width  [expr { double([$sram getWidth]) / $dbu }]
set sram_height [expr { double([$sram getHeight]) / $dbu }]
set pair_width  [expr { 2 * $sram_width + $pin_channel_width }]
set logic_width [expr { $width - 2 * ($pair_width + $macro_halo) }]
set pair_gap    [expr { $height / 3.0 - $sram_height }]

puts [format "  pair   %7.3f x %7.3f um, logic column %.1f um, gap between pairs %.1f um" \
  $pair_width $sram_height $logic_width $pair_gap]

if { $logic_width < $logic_column_min } {
  utl::error FLW 10 [format "logic column %.1f um is below %.1f um" $logic_width $logic_column_min]
}
if { $pair_gap < $pair_gap_min } {
  utl::error FLW 11 [format "gap between pairs %.1f um is below %.1f um" $pair_gap $pair_gap_min]
}

set die_width  [expr { $width + 2 * $core_margin }]
set die_height [expr { $height + 2 * $core_margin }]
puts [format "  die    %7.3f x %7.3f um" $die_width $die_height]

# ============================================================================
# Rows and tracks
# ============================================================================
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $core_margin + $width }] [expr { $core_margin + $height }]] \
  -site      $site_name

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Figures kept for the floorplan check
# ============================================================================
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block hold_reserve_um2    $hold_area
odb::dbDoubleProperty_create $block macro_area_um2      $macro_area

save_stage 2_floorplan
