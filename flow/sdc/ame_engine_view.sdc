# ============================================================================
# ame_engine_view.sdc : engine constraints for the timing views
# ============================================================================

# No input driver, or write_timing_model would add the clock port's
# driving cell to every arc. The tree is built in every view.
set sdc_mode flow
set timing_model_view 1
set clock_tree_built 1
source [file join [file dirname [info script]] ame_engine_common.sdc]
