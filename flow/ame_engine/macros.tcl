# ============================================================================
# macros.tcl : SRAM pairs by query, keep-outs, channel blockages, taps
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/stage.tcl
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/ame_engine/settings.tcl

load_stage 2_floorplan.odb $design_macros

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

proc snap { value grid origin direction } {
  set steps [expr { ($value - $origin) / $grid }]
  if { $direction eq "up" } {
    set steps [expr { ceil($steps - 1e-6) }]
  } else {
    set steps [expr { floor($steps + 1e-6) }]
  }
  return [expr { $origin + $steps * $grid }]
}

# ============================================================================
# Find the SRAMs
# ============================================================================
set context_srams {}
set capture_srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  set name [$inst getName]
  if { [string match $context_pattern $name] } {
    lappend context_srams $name
  } elseif { [string match $capture_pattern $name] } {
    lappend capture_srams $name
  } else {
    utl::error FLW 20 "$sram_master instance $name belongs to neither store"
  }
}
set context_srams [lsort -dictionary $context_srams]
set capture_srams [lsort -dictionary $capture_srams]

if { [llength $context_srams] != 4 || [llength $capture_srams] != 8 } {
  utl::error FLW 21 "expected 4 context and 8 capture SRAMs, found [llength $context_srams] and [llength $capture_srams]"
}

# ============================================================================
# Pair slots
# ============================================================================
# Each pair is MY to the west and R0 to the east, so both pin edges face
# the shared channel. Rows of pairs run south to north, context first.
set sram        [$db findMaster $sram_master]
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set core_x1     [um [$core xMax]]
set core_y1     [um [$core yMax]]
set site_width  [um [[lindex [$block getRows] 0] getSpacing]]

# y on a multiple of 2.16 um puts the M4 pins on tracks and the edges on rows
set macro_y_grid 2.16
set pair_pitch   [expr { ($core_y1 - $core_y0) / 3.0 }]

set west_my_x    $core_x0
set west_r0_x    [snap [expr { $west_my_x + $sram_width + $pin_channel_width }] $site_width $core_x0 up]
set east_r0_x    [snap [expr { $core_x1 - $sram_width }] $site_width $core_x0 down]
set east_my_x    [snap [expr { $east_r0_x - $pin_channel_width - $sram_width }] $site_width $core_x0 down]

set slots  {}
set rows_y {}
for { set row 0 } { $row < 3 } { incr row } {
  set y [expr { $core_y0 + $row * $pair_pitch + ($pair_pitch - $sram_height) / 2.0 }]
  set y [snap $y $macro_y_grid 0.0 down]
  lappend rows_y $y
  lappend slots [list $west_my_x $y MY] [list $west_r0_x $y R0]
  lappend slots [list $east_my_x $y MY] [list $east_r0_x $y R0]
}

# ============================================================================
# Place and fix
# ============================================================================
set halo [expr { round($macro_halo * $dbu) }]
foreach name [concat $context_srams $capture_srams] slot $slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "  %-48s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# ============================================================================
# Pin channel blockages
# ============================================================================
# The channels take the SRAMs' hold buffers after the clock tree, so the
# global placer may fill them only partly.
foreach channel_x0 [list [expr { $west_my_x + $sram_width }] [expr { $east_my_x + $sram_width }]] \
        channel_x1 [list $west_r0_x $east_r0_x] {
  foreach y $rows_y {
    create_blockage \
      -region      [list $channel_x0 $y $channel_x1 [expr { $y + $sram_height }]] \
      -max_density $channel_max_density
  }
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

# Short rows in the pin channels and beside the macros need their own taps
if { [check_tap_reach $tap_reach_limit] > 0 } {
  utl::error FLW 22 "rows without a tap within $tap_reach_limit um"
}

save_stage 2_macros
