# ============================================================================
# macros.tcl : engine row, FIFO pairs in the merger column, taps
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
# FIFO macros, two face-to-face pairs
# ============================================================================
# Each pair is MY to the west and R0 to the east, so the M4 pin edges face
# a shared channel. The pairs stand against the column's east side and are
# centred in height, which leaves the merger to their west and the export
# slice under them, next to its pins.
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

set east_x   [expr { $core_x0 + [snap_down [expr { [figure merger_x1_um] - $sram_width - $core_x0 }] $site_width] }]
set west_x   [expr { $core_x0 + [snap_down [expr { $east_x - $sram_pin_channel - $sram_width - $core_x0 }] $site_width] }]
set stack    [expr { 2 * $sram_height + $sram_pair_gap }]
set lower_y  [snap_down [expr { ($core_y0 + $core_y1 - $stack) / 2.0 }] $engine_y_grid]
set upper_y  [snap_down [expr { $lower_y + $sram_height + $sram_pair_gap }] $engine_y_grid]

if { $west_x - $macro_halo < [figure merger_x0_um] } {
  utl::error FLW 66 "FIFO pairs do not fit in the merger column"
}

set slots [list [list $west_x $lower_y MY] [list $east_x $lower_y R0] \
               [list $west_x $upper_y MY] [list $east_x $upper_y R0]]
foreach name $srams slot [lrange $slots 0 [expr { [llength $srams] - 1 }]] {
  fix_macro $name {*}$slot $macro_halo
}

# ============================================================================
# Pin channel blockages
# ============================================================================
# The channels take the FIFO macros' hold buffers after the clock tree,
# so the global placer may fill them only partly. The blockage stops short
# of the end caps, which the placement check rejects inside one.
set cap_width [um [[$db findMaster $tap_master] getWidth]]
set inset     [expr { $macro_halo + 2 * $cap_width }]
foreach y [list $lower_y $upper_y] {
  create_blockage \
    -region      [list [expr { $west_x + $sram_width + $inset }] $y \
                       [expr { $east_x - $inset }] [expr { $y + $sram_height }]] \
    -max_density $channel_max_density
}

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
