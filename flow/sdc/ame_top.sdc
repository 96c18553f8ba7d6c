# ============================================================================
# ame_top.sdc : top constraints for the flow, test pins free
# ============================================================================

set sdc_mode flow
source [file join [file dirname [info script]] ame_top_common.sdc]
