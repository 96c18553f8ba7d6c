# ============================================================================
# ame_top_scan_shift.sdc : top constraints, scan shift mode
# ============================================================================

set sdc_mode scan_shift
source [file join [file dirname [info script]] ame_top_common.sdc]
