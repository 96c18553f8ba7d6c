# ============================================================================
# image.tcl : top layout picture with macros, cells and pins
# ============================================================================

read_db $::env(ODB)

# Without an explicit area the offscreen view has no size and no image is
# written.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]

save_image -area $area -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
