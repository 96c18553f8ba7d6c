# ============================================================================
# ame_engine.sdc : engine constraints for the flow, test pins free
# ============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] ame_engine_common.sdc]
