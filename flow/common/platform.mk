# ============================================================================
# platform.mk : kit, tools and thread settings shared by every level
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     := 8
OPENROAD      := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TOOL_VERSIONS := $(shell openroad -version 2>&1 | tail -1) $(shell yosys -V 2>&1)

export FLOW_HOME
export NUM_CORES

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PLATFORM_DIR  := $(CURDIR)/build/platform/asap7
PLATFORM_STAMP := build/platform/asap7.sha256
ASAP7_USE_VT  := LVT RVT SLVT

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN.
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export PLATFORM_DIR
export ASAP7_USE_VT
export ASAP7_DONT_USE
