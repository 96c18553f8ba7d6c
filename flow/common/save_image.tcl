# ============================================================================
# save_image.tcl : layout picture of a stage database
# ============================================================================

read_db $::env(ODB)

# Cells and macros without the supply grid or routing layers
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(IMAGE)
