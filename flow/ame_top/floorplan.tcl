# ============================================================================
# floorplan.tcl : top outline from the engine size, rows and tracks
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_platform_lefs $design_macros
read_lef $::env(ENGINE_LEF)
read_platform_libs WC $design_macros
read_liberty $::env(ENGINE_LIB)
read_verilog $::env(NETLIST)
link_design $design_name
apply_dont_use
read_flow_sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-6) * $grid }]
}

# ============================================================================
# Engine size
# ============================================================================
set engine        [$db findMaster $engine_master]
set engine_width  [expr { double([$engine getWidth]) / $dbu }]
set engine_height [expr { double([$engine getHeight]) / $dbu }]

set engines {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $engine_master } {
    lappend engines $inst
  }
}
if { [llength $engines] != 4 } {
  utl::error FLW 60 "expected 4 engines, found [llength $engines]"
}

# ============================================================================
# North strip
# ============================================================================
# The strip carries each engine's record port east to the merger, the
# configuration broadcast and each engine's events, all side by side over
# engine 3 at worst. Its height gives every one of these wires a track on
# the strip's long layers, after the global router's derating and the
# share of M6 that the supply straps take.
set record_wires 0
set config_wires 0
set event_wires  0
foreach mterm [$engine getMTerms] {
  switch -glob -- [$mterm getName] {
    rec_* { incr record_wires }
    cfg_* { incr config_wires }
    evt_* { incr event_wires }
  }
}
set engine_count [llength $engines]
set strip_wires  [expr { $engine_count * $record_wires + $config_wires + $engine_count * $event_wires }]

set tech          [$db getTech]
set strap_share   [expr { 2.0 * ($strap_m6_width + $strap_m6_spacing) / $strap_m6_pitch }]
set tracks_per_um 0.0
puts "North strip derivation"
foreach layer_name $north_strip_layers {
  set pitch  [expr { double([[$tech findLayer $layer_name] getPitch]) / $dbu }]
  set share  [expr { $layer_name eq "M6" ? $strap_share : 0.0 }]
  set usable [expr { (1.0 - $layer_adjustment) * (1.0 - $share) / $pitch }]
  set tracks_per_um [expr { $tracks_per_um + $usable }]
  puts [format "  %-4s pitch %.3f um, %.1f tracks per um after %.0f%% derating and %.1f%% straps" \
    $layer_name $pitch $usable [expr { 100.0 * $layer_adjustment }] [expr { 100.0 * $share }]]
}
set north_strip [expr { $strip_wires / $tracks_per_um }]
puts [format "  wires %d = %d x %d record + %d configuration + %d x %d events" \
  $strip_wires $engine_count $record_wires $config_wires $engine_count $event_wires]
puts [format "  height %.3f um = %d wires / %.1f tracks per um" $north_strip $strip_wires $tracks_per_um]

# ============================================================================
# Outline
# ============================================================================
# The height holds the south strip, the engine row and the north strip.
# The 2:1 ratio then fixes the width, and the merger column takes what the row leaves.
set engine_y     [snap_up [expr { $core_margin + $south_strip }] $engine_y_grid]
set engine_top   [expr { $engine_y + $engine_height }]
set die_height   [snap_up [expr { $engine_top + $north_strip + $core_margin }] $row_pair]
set die_width    [expr { 2.0 * $die_height }]
set north_height [expr { $die_height - $core_margin - $engine_top }]

set engine_pitch [snap_up [expr { $engine_width + $engine_channel }] $engine_x_grid]
set channel      [expr { $engine_pitch - $engine_width }]
set engine_x     [snap_up [expr { $core_margin + $west_edge }] $engine_x_grid]
set row_end      [expr { $engine_x + 3 * $engine_pitch + $engine_width }]
set merger_x0    [expr { $row_end + $merger_channel }]
set merger_x1    [expr { $die_width - $core_margin - $east_edge }]
set merger_width [expr { $merger_x1 - $merger_x0 }]

puts "Floorplan derivation"
puts [format "  engine             %8.3f x %8.3f um, from its abstract" $engine_width $engine_height]
puts [format "  south strip        %8.3f um of rows under the engines" [expr { $engine_y - $core_margin }]]
puts [format "  north strip        %8.3f um of rows over the engines" $north_height]
puts [format "  height             %8.3f um = %.3f + %.3f + %.3f + 2 x %.2f margin" $die_height \
  [expr { $engine_y - $core_margin }] $engine_height $north_height $core_margin]
puts [format "  width              %8.3f um = 2 x height" $die_width]
puts [format "  engine row         %8.3f um = %.2f edge + 4 x %.3f + 3 x %.3f channels" \
  [expr { $row_end - $core_margin }] [expr { $engine_x - $core_margin }] $engine_width $channel]
puts [format "  merger column      %8.3f um, %.3f to %.3f, after a %.2f um channel" \
  $merger_width $merger_x0 $merger_x1 $merger_channel]

if { $channel > $engine_channel_max } {
  utl::error FLW 61 [format "engine channel %.3f um is over %.1f um" $channel $engine_channel_max]
}
if { $merger_width < $merger_column_min || $merger_width > $merger_column_max } {
  utl::error FLW 62 [format "merger column %.3f um is outside %.0f to %.0f um" \
    $merger_width $merger_column_min $merger_column_max]
}

# ============================================================================
# Own logic against the free area
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) }]
set free_area [expr { $core_area - $macro_area }]
puts [format "  core               %8.1f um2, macros %.1f um2, free %.1f um2" $core_area $macro_area $free_area]
puts [format "  own cells          %8.1f um2, %.1f%% of the free area" $cell_area [expr { 100.0 * $cell_area / $free_area }]]

# ============================================================================
# Rows and tracks
# ============================================================================
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr { $die_width - $core_margin }] [expr { $die_height - $core_margin }]] \
  -site      $site_name

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Figures kept for the later stages
# ============================================================================
odb::dbDoubleProperty_create $block engine_x_um      $engine_x
odb::dbDoubleProperty_create $block engine_y_um      $engine_y
odb::dbDoubleProperty_create $block engine_pitch_um  $engine_pitch
odb::dbDoubleProperty_create $block merger_x0_um     $merger_x0
odb::dbDoubleProperty_create $block merger_x1_um     $merger_x1
odb::dbDoubleProperty_create $block own_cell_area_um2 $cell_area

save_stage 2_floorplan
