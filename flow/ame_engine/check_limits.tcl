# ============================================================================
# check_limits.tcl : limits of the engine's own back-end checks
# ============================================================================

# Flop spread and SRAM offset are held to 5% of the 960 ps period, and
# insertion delay to half of it.
set slvt_share_limit      0.32
set utilization_target    0.53
set utilization_margin    0.03
set clock_skew_limit      48
set sram_offset_limit     48
set insertion_limit       480
