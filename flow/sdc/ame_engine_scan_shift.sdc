# ============================================================================
# ame_engine_scan_shift.sdc : engine constraints, scan shift mode
# ============================================================================

set sdc_mode scan_shift
source [file join [file dirname [info script]] ame_engine_common.sdc]
