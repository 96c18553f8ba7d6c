# ============================================================================
# macros.tcl : engine row, FIFO column beside the merger, taps
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/ame_top/settings.tcl

read_liberty $::env(ENGINE_LIB)
load_stage 2_floorplan.odb $design_macros

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc figure { name } {
  global block
  return [[odb::dbDoubleProperty_find $block $name] getValue]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

proc instances_of { master_name } {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc fix_macro { name x y orient halo_um } {
  global block dbu
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  set halo [expr { round($halo_um * $dbu) }]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "  %-44s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# ============================================================================
# Engines, lane order west to east
# ============================================================================
set engines [instances_of $engine_master]
if { [llength $engines] != 4 } {
  utl::error FLW 63 "expected 4 engines, found [llength $engines]"
}

set engine_x     [figure engine_x_um]
set engine_y     [figure engine_y_um]
set engine_pitch [figure engine_pitch_um]
foreach name $engines {
  if { ![regexp {(\d+)$} $name -> lane] } {
    utl::error FLW 64 "engine $name has no lane number"
  }
  fix_macro $name [expr { $engine_x + $lane * $engine_pitch }] $engine_y R0 $engine_halo
}

# ============================================================================
# FIFO macros, one column facing the merger
# ============================================================================
# The macros stand in one column against the merger column's east side,
# banks in order from south to north, turned so that their pin edge faces
# west to the merger. The write data then run from the merger's register
# straight east into the pins, and the read data from the same edge to the
# export slice under them, so neither leaves the merger column.
set srams [instances_of $sram_master]
if { [llength $srams] == 0 || [llength $srams] > 4 } {
  utl::error FLW 65 "expected 4 $sram_master macros, found [llength $srams]"
}
if { [llength $srams] < 4 } {
  utl::warn FLW 67 "only [llength $srams] $sram_master macros in the netlist, so a slot stays empty"
}

set sram        [$db findMaster $sram_master]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set site_width  [um [[lindex [$block getRows] 0] getSpacing]]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set core_y1     [um [$core yMax]]

# Pin edge of the master, from its signal pins
set pin_x  0.0
set pins   0
foreach mterm [$sram getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set box   [$mpin getBBox]
    set pin_x [expr { $pin_x + [um [expr { [$box xMin] + [$box xMax] }]] / 2.0 }]
    incr pins
  }
}
set orient [expr { $pin_x / $pins < $sram_width / 2.0 ? "R0" : "MY" }]

set column_x [expr { $core_x0 + [snap_down [expr { [figure merger_x1_um] - $sram_width - $core_x0 }] $site_width] }]
set pitch    [expr { ceil(($sram_height + 2 * $macro_halo) / $row_pair - 1e-6) * $row_pair }]
set stack    [expr { 3 * $pitch + $sram_height }]
set bottom_y [snap_down [expr { ($core_y0 + $core_y1 - $stack) / 2.0 }] $engine_y_grid]

if { $column_x - $macro_halo < [figure merger_x0_um] } {
  utl::error FLW 66 "FIFO column does not fit in the merger column"
}
if { $bottom_y < $core_y0 + $macro_halo } {
  utl::error FLW 68 [format "FIFO column of %.3f um does not fit in the core's height" $stack]
}

set slot 0
foreach name $srams {
  fix_macro $name $column_x [expr { $bottom_y + $slot * $pitch }] $orient $macro_halo
  incr slot
}
puts [format "  FIFO column pins face %s, %.3f um wide for the merger to their west" \
  [expr { $orient eq "R0" ? "west" : "east" }] [expr { $column_x - $macro_halo - [figure merger_x0_um] }]]

# ============================================================================
# Rows
# ============================================================================
# Rows narrower than the widest channel allowed are cut, so that the
# channels between engines carry only the supply straps. Repeaters
# legalized into a channel overflowed global route there 4,623 times
# (run 44).
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $engine_channel_max

# ============================================================================
# Taps
# ============================================================================
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

save_stage 2_macros
