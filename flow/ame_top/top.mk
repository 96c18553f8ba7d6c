# ============================================================================
# top.mk : ame_top synthesis, engine views and physical stages
# ============================================================================

TOP_DIR      := build/flow/ame_top
TOP_RTL      ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC      ?= flow/sdc/ame_top.sdc
TOP_SDC_ALL  := $(TOP_SDC) flow/sdc/ame_top_common.sdc
TOP_NETLIST  := $(TOP_DIR)/1_synth.v
TOP_ORFS     := $(TOP_DIR)/orfs
TOP_YOSYS    := $(TOP_ORFS)/results/asap7/ame_top/base/1_2_yosys.v

# ----------------------------------------------------------------------------
# Engine views
# ----------------------------------------------------------------------------
# The engine enters the top as an abstract LEF and one Liberty model a
# corner, each model written in a session of its own.
ENGINE_VIEWS    := $(TOP_DIR)/engine
ENGINE_ABSTRACT ?= $(ENGINE_DIR)/3_place.odb
ENGINE_LEF      ?= $(ENGINE_VIEWS)/ame_engine.lef
ENGINE_LIB      ?= $(ENGINE_VIEWS)/ame_engine_WC.lib
ENGINE_VIEW_ENV  = FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(ENGINE_DIR) ODB=$(abspath $(ENGINE_ABSTRACT)) \
                   SDC_FILE=$(abspath $(ENGINE_SDC)) VIEW_DIR=$(CURDIR)/$(ENGINE_VIEWS)

.PHONY: engine-views
engine-views: $(ENGINE_LEF) $(ENGINE_LIB) $(ENGINE_VIEWS)/ame_engine_BC.lib

$(ENGINE_VIEWS)/ame_engine.lef $(ENGINE_VIEWS)/ame_engine_WC.lib &: $(ENGINE_ABSTRACT) flow/ame_top/engine_views.tcl $(ENGINE_SDC) flow/sdc/ame_engine_common.sdc
	@mkdir -p $(ENGINE_VIEWS) $(TOP_DIR)/logs
	$(ENGINE_VIEW_ENV) CORNER=WC $(OPENROAD) flow/ame_top/engine_views.tcl 2>&1 | tee $(TOP_DIR)/logs/engine_views_WC.log

$(ENGINE_VIEWS)/ame_engine_BC.lib: $(ENGINE_ABSTRACT) flow/ame_top/engine_views.tcl $(ENGINE_SDC) flow/sdc/ame_engine_common.sdc
	@mkdir -p $(ENGINE_VIEWS) $(TOP_DIR)/logs
	$(ENGINE_VIEW_ENV) CORNER=BC $(OPENROAD) flow/ame_top/engine_views.tcl 2>&1 | tee $(TOP_DIR)/logs/engine_views_BC.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Only the netlist is made here, since ORFS's own database would need the
# engine's LEF before the engine is placed. The black-boxed engines come out
# with the engine's local parameters as overrides, which OpenSTA cannot read,
# so they are dropped from the copy.
.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_DIR)/stamps/1_synth.sha256: $(PLATFORM_STAMP) FORCE
	@$(STAMP) $@ $(PLATFORM_STAMP) flow/ame_top/config.mk $(TOP_RTL) $(TOP_SDC_ALL) \
	  --text "$(ASAP7_USE_VT)" --text "$(ASAP7_DONT_USE)" --text "$(TOOL_VERSIONS)"

$(TOP_NETLIST): $(TOP_DIR)/stamps/1_synth.sha256 | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(CURDIR)/$(TOP_YOSYS) \
	  DESIGN_CONFIG=$(CURDIR)/flow/ame_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
	  TOP_RTL="$(abspath $(TOP_RTL))" \
	  TOP_SDC=$(abspath $(TOP_SDC)) \
	  DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
	  2>&1 | tee $(TOP_DIR)/logs/1_synth.log
	perl -0pe 's/\bame_engine #\(\n.*?\n  \) (u_engine\d+) \(/ame_engine $$1 (/gs' $(TOP_YOSYS) > $@.partial
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Floorplan through global route
# ----------------------------------------------------------------------------
TOP_INPUTS := flow/ame_top/settings.tcl $(TOP_SDC_ALL) $(ENGINE_LEF) $(ENGINE_LIB)
TOP_ENV    := SDC_FILE=$(abspath $(TOP_SDC)) NETLIST=$(abspath $(TOP_NETLIST)) \
              ENGINE_LEF=$(abspath $(ENGINE_LEF)) ENGINE_LIB=$(abspath $(ENGINE_LIB))

.PHONY: floorplan-top place-top groute-top
floorplan-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb
groute-top: $(TOP_DIR)/5_grt.odb $(TOP_DIR)/reports/ame_top_grt.png

$(eval $(call openroad_stage,$(TOP_DIR),2_floorplan,flow/ame_top/floorplan.tcl,1_synth,$(TOP_NETLIST),$(TOP_INPUTS),$(TOP_ENV)))
$(TOP_DIR)/stamps/2_floorplan.sha256: $(ENGINE_LEF) $(ENGINE_LIB)

$(eval $(call openroad_stage,$(TOP_DIR),2_macros,flow/ame_top/macros.tcl,2_floorplan,$(TOP_DIR)/2_floorplan.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_pins,flow/ame_top/pins.tcl,2_macros,$(TOP_DIR)/2_macros.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_pdn,flow/ame_top/pdn.tcl,2_pins,$(TOP_DIR)/2_pins.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_gpl,flow/ame_top/global_place.tcl,2_pdn,$(TOP_DIR)/2_pdn.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_place,flow/ame_top/detail_place.tcl,3_gpl,$(TOP_DIR)/3_gpl.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),5_grt,flow/ame_top/global_route.tcl,3_place,$(TOP_DIR)/3_place.odb,$(TOP_INPUTS),$(TOP_ENV)))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(TOP_DIR)/reports/ame_top_grt.png: $(TOP_DIR)/5_grt.odb flow/ame_top/image.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(abspath $<) IMAGE=$(abspath $@) \
	  $(OPENROAD) flow/ame_top/image.tcl 2>&1 | tee $(TOP_DIR)/logs/image.log
	test -s $@
