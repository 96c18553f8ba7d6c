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
# The engine enters the top as the hand-off views of its final database,
# the abstract and one Liberty model a corner, each written in a session of
# its own. Trials may point ENGINE_LEF, ENGINE_LIB and ENGINE_LIB_BC at the
# views of an earlier stage (engine-views below, from ENGINE_ABSTRACT).
# Views of a placed engine without its tree gave a clock-tree path of
# 938 ps, and the top's tree then padded its root with 220 buffers, so
# trial views start at the clock tree.
ENGINE_VIEWS    := $(TOP_DIR)/engine
ENGINE_ABSTRACT ?= $(ENGINE_DIR)/4_cts.odb
ENGINE_LEF      ?= $(ENGINE_VIEW_DIR)/ame_engine.lef
ENGINE_LIB      ?= $(ENGINE_VIEW_DIR)/ame_engine_slow.lib
ENGINE_LIB_BC   ?= $(ENGINE_VIEW_DIR)/ame_engine_fast.lib
ENGINE_LIB_TC   ?= $(ENGINE_VIEW_DIR)/ame_engine_typical.lib
ENGINE_VIEW_ENV  = FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(ENGINE_DIR) ODB=$(abspath $(ENGINE_ABSTRACT)) \
                   SDC_FILE=$(abspath $(VIEW_SDC)) VIEW_DIR=$(CURDIR)/$(ENGINE_VIEWS)

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)/ame_engine.lef $(ENGINE_VIEWS)/ame_engine_WC.lib $(ENGINE_VIEWS)/ame_engine_BC.lib

$(ENGINE_VIEWS)/ame_engine.lef $(ENGINE_VIEWS)/ame_engine_WC.lib &: $(ENGINE_ABSTRACT) flow/ame_top/engine_views.tcl $(VIEW_SDC) flow/sdc/ame_engine_common.sdc
	@mkdir -p $(ENGINE_VIEWS) $(TOP_DIR)/logs
	$(ENGINE_VIEW_ENV) CORNER=WC $(OPENROAD) flow/ame_top/engine_views.tcl 2>&1 | tee $(TOP_DIR)/logs/engine_views_WC.log

$(ENGINE_VIEWS)/ame_engine_BC.lib: $(ENGINE_ABSTRACT) flow/ame_top/engine_views.tcl $(VIEW_SDC) flow/sdc/ame_engine_common.sdc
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
# Floorplan through the final database
# ----------------------------------------------------------------------------
# From the clock tree on, stages open both corners and need the engine's
# fast view too.
TOP_INPUTS := flow/ame_top/settings.tcl flow/ame_top/corners.tcl $(TOP_SDC_ALL) $(ENGINE_LEF) $(ENGINE_LIB) $(ENGINE_LIB_BC)
HOLD_BUFFER_PERCENT ?=
TOP_DIRTY_PASS      ?=
# The top's own router cut, apart from the engine's, so that one make call
# can keep the engine's dirty pass and give the top another.
TOP_ROUTE_ITERATIONS ?= $(ROUTE_ITERATIONS)
TOP_ENV    := SDC_FILE=$(abspath $(TOP_SDC)) NETLIST=$(abspath $(TOP_NETLIST)) HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) \
              ENGINE_LEF=$(abspath $(ENGINE_LEF)) ENGINE_LIB=$(abspath $(ENGINE_LIB)) \
              ENGINE_LIB_WC=$(abspath $(ENGINE_LIB)) ENGINE_LIB_BC=$(abspath $(ENGINE_LIB_BC)) \
              TOP_DIRTY_PASS=$(TOP_DIRTY_PASS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)

# Region trees on a placed trunk, balanced against the engines' port
# registers and the FIFO macros. The stock tree (cts.tcl) spread the
# registers' arrivals over 636 ps on the same placement (run 49).
TOP_CTS_SCRIPT ?= flow/ame_top/cts_regions.tcl

.PHONY: floorplan-top place-top cts-top repair-top groute-top route-top eco-top final-top
floorplan-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
repair-top: $(TOP_DIR)/4_repair.odb
groute-top: $(TOP_DIR)/5_grt.odb $(TOP_DIR)/reports/ame_top_grt.png
route-top: $(TOP_DIR)/5_route.odb
eco-top: $(TOP_DIR)/5_eco.odb
final-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds top-views

# The floorplan follows the netlist's content, as at the engine
$(TOP_DIR)/stamps/1_netlist.sha256: $(TOP_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_NETLIST)

$(eval $(call openroad_stage,$(TOP_DIR),2_floorplan,flow/ame_top/floorplan.tcl,1_netlist,$(TOP_NETLIST),$(TOP_INPUTS),$(TOP_ENV)))
$(TOP_DIR)/stamps/2_floorplan.sha256: $(ENGINE_LEF) $(ENGINE_LIB) $(ENGINE_LIB_BC)

$(eval $(call openroad_stage,$(TOP_DIR),2_macros,flow/ame_top/macros.tcl,2_floorplan,$(TOP_DIR)/2_floorplan.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_pins,flow/ame_top/pins.tcl,2_macros,$(TOP_DIR)/2_macros.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_pdn,flow/ame_top/pdn.tcl,2_pins,$(TOP_DIR)/2_pins.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),2_scan,flow/ame_top/scan.tcl,2_pdn,$(TOP_DIR)/2_pdn.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_gpl,flow/ame_top/global_place.tcl,2_scan,$(TOP_DIR)/2_scan.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),3_place,flow/ame_top/detail_place.tcl,3_gpl,$(TOP_DIR)/3_gpl.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),4_cts,$(TOP_CTS_SCRIPT),3_place,$(TOP_DIR)/3_place.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),4_repair,flow/ame_top/repair.tcl,4_cts,$(TOP_DIR)/4_cts.odb,$(TOP_INPUTS) --text hold_buffer_percent=$(HOLD_BUFFER_PERCENT),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),5_grt,flow/ame_top/global_route.tcl,4_repair,$(TOP_DIR)/4_repair.odb,$(TOP_INPUTS) --text dirty_pass=$(TOP_DIRTY_PASS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),5_route,flow/ame_top/detail_route.tcl,5_grt,$(TOP_DIR)/5_grt.odb,$(TOP_INPUTS) --text dirty_pass=$(TOP_DIRTY_PASS) --text route_iterations=$(TOP_ROUTE_ITERATIONS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),5_eco,flow/ame_top/eco.tcl,5_route,$(TOP_DIR)/5_route.odb,$(TOP_INPUTS) --text dirty_pass=$(TOP_DIRTY_PASS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),5_fill,flow/ame_top/fill.tcl,5_eco,$(TOP_DIR)/5_eco.odb,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call openroad_stage,$(TOP_DIR),6_final,flow/ame_top/final.tcl,5_fill,$(TOP_DIR)/5_fill.odb,$(TOP_INPUTS),$(TOP_ENV)))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(TOP_DIR)/reports/ame_top_grt.png: $(TOP_DIR)/5_grt.odb flow/ame_top/image.tcl
	QT_QPA_PLATFORM=offscreen ODB=$(abspath $<) IMAGE=$(abspath $@) \
	  $(OPENROAD) flow/ame_top/image.tcl 2>&1 | tee $(TOP_DIR)/logs/image.log
	test -s $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The engines' GDS comes from the engine's own flow. The fakeram macros
# have no GDS in the kit.
ENGINE_GDS := $(ENGINE_DIR)/6_final.gds
TOP_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(ENGINE_LEF))
TOP_GDS_IN := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(ENGINE_GDS) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --top ame_top --def $(TOP_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) \
	  --gds $(TOP_GDS_IN) $(ENGINE_GDS) \
	  --empty fakeram_256x128 --out $(@:.gds=.partial.gds) 2>&1 | tee $(TOP_DIR)/logs/6_gds.log
	mv $(@:.gds=.partial.gds) $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One Liberty model a corner, each in a session of its own, and the
# abstract, from the final database and its SPEF.
TOP_VIEWS    := $(TOP_DIR)/views
TOP_VIEW_ENV  = FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(TOP_DIR) VIEW_DIR=$(CURDIR)/$(TOP_VIEWS) \
                SDC_FILE=$(abspath $(TOP_SDC)) ENGINE_LIB_WC=$(abspath $(ENGINE_LIB)) ENGINE_LIB_BC=$(abspath $(ENGINE_LIB_BC)) \
                ENGINE_LIB_TC=$(abspath $(ENGINE_LIB_TC))

.PHONY: top-views
top-views: $(TOP_VIEWS)/ame_top.lef $(TOP_VIEWS)/ame_top_WC.lib $(TOP_VIEWS)/ame_top_TC.lib $(TOP_VIEWS)/ame_top_BC.lib

$(TOP_VIEWS)/ame_top.lef $(TOP_VIEWS)/ame_top_WC.lib &: $(TOP_DIR)/6_final.odb flow/ame_top/top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) CORNER=WC $(OPENROAD) flow/ame_top/top_views.tcl 2>&1 | tee $(TOP_DIR)/logs/top_views_WC.log

$(TOP_VIEWS)/ame_top_BC.lib $(TOP_VIEWS)/ame_top_TC.lib: $(TOP_VIEWS)/ame_top_%.lib: $(TOP_DIR)/6_final.odb flow/ame_top/top_views.tcl
	@mkdir -p $(TOP_VIEWS)
	$(TOP_VIEW_ENV) CORNER=$* $(OPENROAD) flow/ame_top/top_views.tcl 2>&1 | tee $(TOP_DIR)/logs/top_views_$*.log

# ============================================================================
# Top checks
# ============================================================================
# Engine row channels and edge distance, on any database from the macro
# stage on
CHANNEL_ODB   ?= $(TOP_DIR)/2_macros.odb
TOP_CLOCK_ODB ?= $(TOP_DIR)/6_final.odb

.PHONY: check-channels-top check-channels-bad-input report-clock-top report-congestion-top
check-channels-top: $(CHANNEL_ODB)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $<) \
	  $(OPENROAD) flow/ame_top/check_channels.tcl 2>&1 | tee $(TOP_DIR)/logs/check_channels.log

check-channels-bad-input: $(PLATFORM_DIR)/config.mk
	FLOW_ROOT=$(CURDIR) DEF=$(CURDIR)/tests/cases/top_wide_channel.def LEF=$(CURDIR)/tests/cases/engine_block.lef \
	  $(OPENROAD) flow/ame_top/check_channels.tcl

# Global route usage in the strips, channels and merger column
report-congestion-top: $(TOP_DIR)/5_grt.odb
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $<) REPORT=$(abspath $(TOP_DIR)/reports/5_grt_regions.rpt) \
	  $(OPENROAD) flow/ame_top/congestion.tcl 2>&1 | tee $(TOP_DIR)/logs/congestion.log

# Clock arrival at the top's registers, FIFO macros and engines, one
# corner a session as sign-off times them.
report-clock-top: $(TOP_CLOCK_ODB)
	@mkdir -p $(TOP_DIR)/reports
	for corner in WC BC; do \
	  FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(TOP_DIR) ODB=$(abspath $<) CORNER=$$corner \
	    SDC_FILE=$(abspath $(TOP_SDC)) ENGINE_LIB_WC=$(abspath $(ENGINE_LIB)) ENGINE_LIB_BC=$(abspath $(ENGINE_LIB_BC)) \
	    SPEF=$(if $(filter %6_final.odb,$<),$(abspath $(TOP_DIR)/6_final.spef)) \
	    $(OPENROAD) flow/ame_top/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(TOP_DIR)/reports/clock_$(basename $(notdir $<)).rpt

# ----------------------------------------------------------------------------
# SRAM bank map
# ----------------------------------------------------------------------------
# The flat netlist keeps no name for the record FIFO's write and read words,
# so both are spelled out in the top's nets, in the order of the RTL.
RECORD_FIFO_WORDS := --top ame_top --store u_record_fifo \
                     --write-word "{96'd0, merged_stamp[31:0], 32'd0, merged_data[351:0]}" \
                     --read-word "{u_record_fifo.u_bank3.read_data[127:0], u_record_fifo.u_bank2.read_data[127:0], \
                                   u_record_fifo.u_bank1.read_data[127:0], u_record_fifo.u_bank0.read_data[127:0]}"

.PHONY: bank-map-top bank-map-top-bad-input
bank-map-top: $(TOP_DIR)/reports/bank_map.rpt

$(TOP_DIR)/reports/bank_map.rpt: $(TOP_NETLIST) scripts/bank_map_flat.py
	@mkdir -p $(TOP_DIR)/reports
	python3 scripts/bank_map_flat.py $< $(RECORD_FIFO_WORDS) | tee $@.partial
	mv $@.partial $@

bank-map-top-bad-input:
	python3 scripts/bank_map_flat.py tests/cases/top_fifo_write_bit_cut.v $(RECORD_FIFO_WORDS)

# ============================================================================
# Scan shift
# ============================================================================
# Shift through the top's own chains 32 to 39, with the engines as black
# boxes. The netlist is written from the placed database unless
# SCAN_TOP_NETLIST names one.
SCAN_TOP_ODB     ?= $(TOP_DIR)/3_place.odb
SCAN_TOP_NETLIST ?= build/scan_shift_top/ame_top_placed.v
SCAN_TOP_ARGS    ?=

.PHONY: scan-shift-top
scan-shift-top:
ifeq ($(origin SCAN_TOP_NETLIST),file)
	@mkdir -p $(dir $(SCAN_TOP_NETLIST))
	ODB=$(abspath $(SCAN_TOP_ODB)) NETLIST=$(abspath $(SCAN_TOP_NETLIST)) \
	  $(OPENROAD) scripts/write_netlist.tcl
endif
	scripts/scan_shift.sh --top $(SCAN_TOP_NETLIST) $(SCAN_TOP_ARGS)
