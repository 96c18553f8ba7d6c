# ============================================================================
# config.mk : ORFS synthesis settings for ame_engine
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = ame_engine
export PLATFORM           = asap7
export VERILOG_FILES      = $(ENGINE_RTL)
export SDC_FILE           = $(ENGINE_SDC)
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Map at the slow corner, where the 960 ps clock is judged.
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 960

# The stock adder map (FAx1, HAxp5) gives slow ripple carries at this
# clock, so adders are left to ABC with the generic pass skipped.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0

# Keep every unit as a module so cells can be counted by unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
