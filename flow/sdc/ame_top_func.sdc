# ============================================================================
# ame_top_func.sdc : top constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] ame_top_common.sdc]
