# ============================================================================
# ame_engine_func.sdc : engine constraints, functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] ame_engine_common.sdc]
