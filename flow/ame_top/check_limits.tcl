# ============================================================================
# check_limits.tcl : limits of the top's own back-end checks
# ============================================================================

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# Bumps stand 43.2 um apart with VDD and VSS in a checkerboard. Each is a
# 16 um pad over the nearest M9 strap of its net.
set ir_corner             TC
set ir_supply             0.70
set ir_limit_pct          1.5
set ir_source_layer       M9
set ir_source_pattern     bumps
set ir_source_pitch       43.2
set ir_source_size        16.0

# The engines draw their power where the top's M7 straps cross their M6 pins.
set ir_engine_pin_layer   M6
set ir_engine_feed_layer  M7
