# ============================================================================
# extract.tcl : parasitics of a final database at one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/common/platform.tcl

read_db $::env(ODB)

# The kit's rules hold one process model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
puts "parasitics written at corner $::env(CORNER)"
