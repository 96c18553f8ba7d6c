# ============================================================================
# stages.mk : content-stamped OpenROAD stage rules
# ============================================================================

STAMP       := scripts/stamp.sh
COMMON_TCL  := flow/common/platform.tcl flow/common/stage.tcl flow/common/checks.tcl

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# One OpenROAD stage
# ----------------------------------------------------------------------------
# $(call openroad_stage,DIR,STAGE,SCRIPT,PREVIOUS,PREVIOUS_OUTPUT,INPUTS,ENVIRONMENT)
# The stage reruns when the digest of its script, its inputs and the
# previous stage's stamp changes. The previous output is order-only, so
# a rebuilt but unchanged predecessor does not ripple down by date.
define openroad_stage
$(1)/stamps/$(2).sha256: $(1)/stamps/$(4).sha256 FORCE
	@$(STAMP) $$@ $(1)/stamps/$(4).sha256 $(3) $(COMMON_TCL) $(6) --text "$(TOOL_VERSIONS)"

$(1)/$(2).odb: $(1)/stamps/$(2).sha256 | $(5)
	@mkdir -p $(1)/logs $(1)/reports
	FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(1) STAGE=$(2) $(7) \
	  $(OPENROAD) $(3) 2>&1 | tee $(1)/logs/$(2).log
endef
