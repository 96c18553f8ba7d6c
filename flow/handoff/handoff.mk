# ============================================================================
# handoff.mk : hand-off views of both levels from their final databases
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_ENGINE  := $(HANDOFF_DIR)/ame_engine
HANDOFF_TOP     := $(HANDOFF_DIR)/ame_top
HANDOFF_STAMPS  := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_CORNERS := WC TC BC
HANDOFF_MODES   := func scan_shift

# The databases are read, never made. They enter as stamped inputs and not
# as prerequisites, because their own rules follow the scripts' dates and a
# fresh checkout would start a layout stage.
HANDOFF_ENGINE_DB := $(ENGINE_DIR)/6_final.odb $(ENGINE_DIR)/6_final.spef
HANDOFF_TOP_DB    := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef

# Engine views by corner, as the top reads them
ENGINE_LIB_WC := $(ENGINE_LIB)
HANDOFF_CLOSED_VIEWS := $(ENGINE_LEF) $(ENGINE_LIB) $(ENGINE_LIB_BC)

HANDOFF_FILES = $(addprefix $(1)/$(2), .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _pins.txt) $(1)/bank_map.rpt
HANDOFF_ENGINE_FILES := $(call HANDOFF_FILES,$(HANDOFF_ENGINE),ame_engine)
HANDOFF_TOP_FILES    := $(call HANDOFF_FILES,$(HANDOFF_TOP),ame_top)

# Every netlist and abstract of the hand-off
HANDOFF_NO_256X64 ?= $(filter %.v %.lef,$(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES))

.PHONY: handoff handoff-views check-no-256x64-handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS

handoff-views: $(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES)

check-no-256x64-handoff: handoff-views
	@mkdir -p $(HANDOFF_REPORTS)
	scripts/check_no_256x64.sh $(HANDOFF_NO_256X64) 2>&1 | tee $(HANDOFF_REPORTS)/no_256x64.rpt

$(HANDOFF_DIR)/SHA256SUMS: check-no-256x64-handoff
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES)) > SHA256SUMS.partial
	mv $@.partial $@
	@echo "hand-off: $(words $(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES)) files in $(HANDOFF_DIR)"

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------
$(HANDOFF_STAMPS)/ame_engine_final.sha256: FORCE
	@$(STAMP) $@ $(HANDOFF_ENGINE_DB)

$(HANDOFF_STAMPS)/ame_top_final.sha256: FORCE
	@$(STAMP) $@ $(HANDOFF_TOP_DB)

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# $(call handoff_copy,OUTPUT,SOURCE)
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(1)).sha256: FORCE
	@$(STAMP) $$@ $(2)

$(1): $(HANDOFF_STAMPS)/$(notdir $(1)).sha256
	@mkdir -p $$(@D)
	cp $(2) $$@.partial
	mv $$@.partial $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_ENGINE)/ame_engine.gds,$(ENGINE_DIR)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_ENGINE)/ame_engine.v,$(ENGINE_DIR)/6_final.v))
$(eval $(call handoff_copy,$(HANDOFF_ENGINE)/ame_engine.lef,$(ENGINE_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_ENGINE)/ame_engine_$(corner).lib,$(ENGINE_LIB_$(corner)))))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ame_top.gds,$(TOP_DIR)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/ame_top.v,$(TOP_DIR)/6_final.v))

# The engine's abstract and models go out only as the top read them
$(HANDOFF_REPORTS)/engine_views.rpt: $(HANDOFF_STAMPS)/engine_views.sha256
	@mkdir -p $(HANDOFF_REPORTS)
	scripts/check_engine_views.sh $(TOP_DIR)/stamps $(HANDOFF_CLOSED_VIEWS) | tee $@.partial
	mv $@.partial $@

$(HANDOFF_STAMPS)/engine_views.sha256: FORCE
	@$(STAMP) $@ scripts/check_engine_views.sh $(HANDOFF_CLOSED_VIEWS) $(TOP_DIR)/stamps/6_final.sha256

$(HANDOFF_ENGINE)/ame_engine.lef $(HANDOFF_ENGINE)/ame_engine_WC.lib $(HANDOFF_ENGINE)/ame_engine_BC.lib: \
  $(HANDOFF_REPORTS)/engine_views.rpt

# ----------------------------------------------------------------------------
# Parasitics, one corner a session
# ----------------------------------------------------------------------------
# $(call handoff_spef,DESIGN,FOLDER,DATABASE,CORNER)
define handoff_spef
$(HANDOFF_STAMPS)/$(1)_$(4).spef.sha256: $(HANDOFF_STAMPS)/$(1)_final.sha256 FORCE
	@$(STAMP) $$@ $$< flow/handoff/extract.tcl flow/common/platform.tcl --text $(4) --text "$(TOOL_VERSIONS)"

$(2)/$(1)_$(4).spef: $(HANDOFF_STAMPS)/$(1)_$(4).spef.sha256
	@mkdir -p $(2) $(HANDOFF_LOGS)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $(3)) CORNER=$(4) SPEF=$(CURDIR)/$$@.partial \
	  $(OPENROAD) flow/handoff/extract.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$(4)_spef.log
	mv $$@.partial $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,ame_engine,$(HANDOFF_ENGINE),$(ENGINE_DIR)/6_final.odb,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,ame_top,$(HANDOFF_TOP),$(TOP_DIR)/6_final.odb,$(corner))))

# ----------------------------------------------------------------------------
# Pin files
# ----------------------------------------------------------------------------
# $(call handoff_pins,DESIGN,FOLDER,DATABASE)
define handoff_pins
$(HANDOFF_STAMPS)/$(1)_pins.sha256: $(HANDOFF_STAMPS)/$(1)_final.sha256 FORCE
	@$(STAMP) $$@ $$< flow/handoff/pins.tcl flow/common/platform.tcl --text "$(TOOL_VERSIONS)"

$(2)/$(1)_pins.txt: $(HANDOFF_STAMPS)/$(1)_pins.sha256
	@mkdir -p $(2) $(HANDOFF_LOGS)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $(3)) PINS=$(CURDIR)/$$@.partial \
	  $(OPENROAD) flow/handoff/pins.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_pins.log
	mv $$@.partial $$@
endef

$(eval $(call handoff_pins,ame_engine,$(HANDOFF_ENGINE),$(ENGINE_DIR)/6_final.odb))
$(eval $(call handoff_pins,ame_top,$(HANDOFF_TOP),$(TOP_DIR)/6_final.odb))

# ----------------------------------------------------------------------------
# Constraints, one mode a session
# ----------------------------------------------------------------------------
# Written at WC on the final database and its SPEF, so each port budget
# names the register at the mean clock arrival.
HANDOFF_ENGINE_ENV = FLOW_ROOT=$(CURDIR) ODB=$(abspath $(ENGINE_DIR)/6_final.odb) \
                     SPEF=$(abspath $(ENGINE_DIR)/6_final.spef) VIEW_DIR=$(CURDIR)/$(HANDOFF_ENGINE)
HANDOFF_TOP_ENV    = FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(TOP_DIR) VIEW_DIR=$(CURDIR)/$(HANDOFF_TOP) \
                     ENGINE_LIB_WC=$(abspath $(ENGINE_LIB)) ENGINE_LIB_TC=$(abspath $(ENGINE_LIB_TC)) \
                     ENGINE_LIB_BC=$(abspath $(ENGINE_LIB_BC))

define handoff_sdc
$(HANDOFF_STAMPS)/ame_engine_$(1).sdc.sha256: $(HANDOFF_STAMPS)/ame_engine_final.sha256 FORCE
	@$(STAMP) $$@ $$< flow/ame_engine/views.tcl flow/ame_engine/settings.tcl flow/common/platform.tcl \
	  flow/sdc/ame_engine_$(1).sdc flow/sdc/ame_engine_common.sdc /opt/signoff/sdc.tcl --text "$(TOOL_VERSIONS)"

$(HANDOFF_ENGINE)/ame_engine_$(1).sdc: $(HANDOFF_STAMPS)/ame_engine_$(1).sdc.sha256
	@mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_LOGS)
	$(HANDOFF_ENGINE_ENV) VIEW=sdc ROLE=slow SDC_FILE=$(abspath flow/sdc/ame_engine_$(1).sdc) \
	  $(OPENROAD) flow/ame_engine/views.tcl 2>&1 | tee $(HANDOFF_LOGS)/ame_engine_$(1)_sdc.log
	test -s $$@

$(HANDOFF_STAMPS)/ame_top_$(1).sdc.sha256: $(HANDOFF_STAMPS)/ame_top_final.sha256 FORCE
	@$(STAMP) $$@ $$< flow/ame_top/top_views.tcl flow/ame_top/settings.tcl flow/common/platform.tcl \
	  flow/sdc/ame_top_$(1).sdc flow/sdc/ame_top_common.sdc /opt/signoff/sdc.tcl $(ENGINE_LIB) --text "$(TOOL_VERSIONS)"

$(HANDOFF_TOP)/ame_top_$(1).sdc: $(HANDOFF_STAMPS)/ame_top_$(1).sdc.sha256
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) VIEW=sdc CORNER=WC SDC_FILE=$(abspath flow/sdc/ame_top_$(1).sdc) \
	  $(OPENROAD) flow/ame_top/top_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/ame_top_$(1)_sdc.log
	test -s $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# ----------------------------------------------------------------------------
# Top abstract and models
# ----------------------------------------------------------------------------
# The top's own view script, one corner a session, the abstract with WC
$(HANDOFF_STAMPS)/ame_top_views.sha256: $(HANDOFF_STAMPS)/ame_top_final.sha256 FORCE
	@$(STAMP) $@ $< flow/ame_top/top_views.tcl flow/ame_top/settings.tcl flow/common/platform.tcl \
	  $(TOP_SDC_ALL) /opt/signoff/sdc.tcl $(ENGINE_LIB) $(ENGINE_LIB_TC) $(ENGINE_LIB_BC) --text "$(TOOL_VERSIONS)"

$(HANDOFF_TOP)/ame_top.lef $(HANDOFF_TOP)/ame_top_WC.lib &: $(HANDOFF_STAMPS)/ame_top_views.sha256
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) SDC_FILE=$(abspath $(TOP_SDC)) CORNER=WC \
	  $(OPENROAD) flow/ame_top/top_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/ame_top_WC_lib.log
	test -s $(HANDOFF_TOP)/ame_top.lef
	test -s $(HANDOFF_TOP)/ame_top_WC.lib

$(HANDOFF_TOP)/ame_top_TC.lib $(HANDOFF_TOP)/ame_top_BC.lib: $(HANDOFF_TOP)/ame_top_%.lib: $(HANDOFF_STAMPS)/ame_top_views.sha256
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_LOGS)
	$(HANDOFF_TOP_ENV) SDC_FILE=$(abspath $(TOP_SDC)) CORNER=$* \
	  $(OPENROAD) flow/ame_top/top_views.tcl 2>&1 | tee $(HANDOFF_LOGS)/ame_top_$*_lib.log
	test -s $@

# ----------------------------------------------------------------------------
# Bank maps from the final netlists
# ----------------------------------------------------------------------------
CONTEXT_STORE_WORDS := --top ame_engine --store u_context_store \
                       --write-word "context_write[127:0]" --read-word "context_read[127:0]"
CAPTURE_STORE_WORDS := --top ame_engine --store u_capture_store \
                       --write-word "capture_data[255:0]" --read-word "capture_read[255:0]"

$(HANDOFF_STAMPS)/ame_engine_bank_map.sha256: FORCE
	@$(STAMP) $@ $(ENGINE_DIR)/6_final.v scripts/bank_map_flat.py

$(HANDOFF_ENGINE)/bank_map.rpt: $(HANDOFF_STAMPS)/ame_engine_bank_map.sha256
	@mkdir -p $(HANDOFF_ENGINE)
	python3 scripts/bank_map_flat.py $(ENGINE_DIR)/6_final.v $(CONTEXT_STORE_WORDS) > $@.partial
	echo >> $@.partial
	python3 scripts/bank_map_flat.py $(ENGINE_DIR)/6_final.v $(CAPTURE_STORE_WORDS) >> $@.partial
	mv $@.partial $@
	grep "bank map of" $@

$(HANDOFF_STAMPS)/ame_top_bank_map.sha256: FORCE
	@$(STAMP) $@ $(TOP_DIR)/6_final.v scripts/bank_map_flat.py

$(HANDOFF_TOP)/bank_map.rpt: $(HANDOFF_STAMPS)/ame_top_bank_map.sha256
	@mkdir -p $(HANDOFF_TOP)
	python3 scripts/bank_map_flat.py $(TOP_DIR)/6_final.v $(RECORD_FIFO_WORDS) > $@.partial
	mv $@.partial $@
	grep "bank map of" $@
