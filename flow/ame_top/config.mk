# ============================================================================
# config.mk : ORFS synthesis settings for ame_top
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = ame_top
export PLATFORM           = asap7
export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# The engines are hardened apart and enter the top as black boxes.
export SYNTH_BLACKBOXES   = ame_engine

# The engine's SRAM view is read too, so that the engine's own wrappers,
# which come with the rest of the RTL, elaborate. No top cell uses it.
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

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

export SYNTH_HIERARCHICAL      = 0
