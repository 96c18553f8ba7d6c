# ============================================================================
# Makefile : Labuan-AME build, flow and check targets
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DEFAULT_GOAL := place-engine
.DELETE_ON_ERROR:

include flow/common/platform.mk
include flow/common/stages.mk

# ============================================================================
# Platform
# ============================================================================
PLATFORM_SOURCE  := $(FLOW_HOME)/platforms/asap7
PLATFORM_LISTING := $(shell find $(PLATFORM_SOURCE) -type f -printf '%P %s\n' 2>/dev/null | sort | sha256sum)

.PHONY: platform
platform: $(PLATFORM_DIR)/config.mk

$(PLATFORM_STAMP): FORCE
	@$(STAMP) $@ scripts/make_platform.sh --text "$(PLATFORM_SOURCE)" --text "$(PLATFORM_LISTING)"

$(PLATFORM_DIR)/config.mk: $(PLATFORM_STAMP)
	scripts/make_platform.sh $(PLATFORM_DIR)
	touch $@

# ============================================================================
# ame_engine
# ============================================================================
ENGINE_DIR     := build/flow/ame_engine
# The engine's sources are the file list of its sign-off design file, so an
# edit of a top-only file leaves the engine's stages alone
ENGINE_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ame_engine.json"))["files"]))')
ENGINE_SDC     ?= flow/sdc/ame_engine.sdc
ENGINE_NETLIST := $(ENGINE_DIR)/1_synth.v
ENGINE_ORFS    := $(ENGINE_DIR)/orfs
ENGINE_YOSYS   := $(ENGINE_ORFS)/results/asap7/ame_engine/base/1_2_yosys.v
PLACE_QUICK    ?= 0
ENGINE_INPUTS  := flow/ame_engine/settings.tcl $(ENGINE_SDC) --text place_quick=$(PLACE_QUICK)
ENGINE_ENV     := SDC_FILE=$(abspath $(ENGINE_SDC)) NETLIST=$(abspath $(ENGINE_NETLIST)) PLACE_QUICK=$(PLACE_QUICK)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Only the netlist is taken from ORFS. Its own database step copies the SDC
# away from the files that the SDC sources.
.PHONY: synth-engine
synth-engine: $(ENGINE_NETLIST)

$(ENGINE_DIR)/stamps/1_synth.sha256: $(PLATFORM_STAMP) FORCE
	@$(STAMP) $@ $(PLATFORM_STAMP) flow/ame_engine/config.mk $(ENGINE_RTL) $(ENGINE_SDC) \
	  scripts/count_cells.tcl --text "$(ASAP7_USE_VT)" --text "$(ASAP7_DONT_USE)" --text "$(TOOL_VERSIONS)"

$(ENGINE_NETLIST): $(ENGINE_DIR)/stamps/1_synth.sha256 | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	rm -rf $(ENGINE_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(CURDIR)/$(ENGINE_YOSYS) \
	  DESIGN_CONFIG=$(CURDIR)/flow/ame_engine/config.mk \
	  WORK_HOME=$(CURDIR)/$(ENGINE_ORFS) \
	  ENGINE_RTL="$(abspath $(ENGINE_RTL))" \
	  ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
	  DONT_USE_CELLS="$(ASAP7_DONT_USE)" \
	  2>&1 | tee $(ENGINE_DIR)/logs/1_synth.log
	cp $(ENGINE_YOSYS) $@.partial
	FLOW_ROOT=$(CURDIR) NETLIST=$(abspath $@.partial) TOP=ame_engine \
	  $(OPENROAD) scripts/count_cells.tcl 2>&1 | tee $(ENGINE_DIR)/reports/1_synth_units.rpt
	mv $@.partial $@

# Setup paths of the netlist without wires, to find deep logic early
.PHONY: synth-timing-engine
synth-timing-engine: $(ENGINE_NETLIST)
	FLOW_ROOT=$(CURDIR) NETLIST=$(abspath $(ENGINE_NETLIST)) TOP=ame_engine SDC=flow/sdc/ame_engine_func.sdc \
	  $(OPENROAD) scripts/synth_timing.tcl 2>&1 | tee $(ENGINE_DIR)/reports/1_synth_timing.rpt

# ----------------------------------------------------------------------------
# Floorplan through detailed placement
# ----------------------------------------------------------------------------
.PHONY: place-engine floorplan-engine
floorplan-engine: $(ENGINE_DIR)/2_pdn.odb
place-engine: $(ENGINE_DIR)/3_place.odb

# The floorplan follows the netlist's content, not synthesis's inputs, so a
# synthesis rerun that gives the same netlist leaves the layout stages alone
$(ENGINE_DIR)/stamps/1_netlist.sha256: $(ENGINE_NETLIST) FORCE
	@$(STAMP) $@ $(ENGINE_NETLIST)

$(eval $(call openroad_stage,$(ENGINE_DIR),2_floorplan,flow/ame_engine/floorplan.tcl,1_netlist,$(ENGINE_NETLIST),$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),2_macros,flow/ame_engine/macros.tcl,2_floorplan,$(ENGINE_DIR)/2_floorplan.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),2_pins,flow/ame_engine/pins.tcl,2_macros,$(ENGINE_DIR)/2_macros.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),2_pdn,flow/ame_engine/pdn.tcl,2_pins,$(ENGINE_DIR)/2_pins.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),2_scan,flow/ame_engine/scan.tcl,2_pdn,$(ENGINE_DIR)/2_pdn.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),3_gpl,flow/ame_engine/global_place.tcl,2_scan,$(ENGINE_DIR)/2_scan.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),3_place,flow/ame_engine/detail_place.tcl,3_gpl,$(ENGINE_DIR)/3_gpl.odb,$(ENGINE_INPUTS),$(ENGINE_ENV)))

# ----------------------------------------------------------------------------
# Clock tree through final
# ----------------------------------------------------------------------------
# Trial runs bound setup repair by the percentage of failing endpoints
# (REPAIR_TNS) and the passes on each (REPAIR_PASSES), cap the hold buffers
# (HOLD_BUFFER_PERCENT), may stop detailed routing early (ROUTE_ITERATIONS)
# and may bound global route's rip-up iterations (GRT_ITERATIONS, 50 when
# empty), let it keep its overflow (GRT_ALLOW_CONGESTION=1), skip its
# repair (GRT_SKIP_REPAIR=1) and skip the antenna rounds after detailed
# route (ROUTE_SKIP_ANTENNAS=1). The flow leaves all eight empty.
REPAIR_TNS           ?=
REPAIR_PASSES        ?=
HOLD_BUFFER_PERCENT  ?=
ROUTE_ITERATIONS     ?=
GRT_ALLOW_CONGESTION ?=
GRT_ITERATIONS       ?=
GRT_SKIP_REPAIR      ?=
ROUTE_SKIP_ANTENNAS  ?=
ROUTE_INPUTS := $(ENGINE_INPUTS) flow/ame_engine/settings_route.tcl flow/common/corners.tcl \
                --text repair_tns=$(REPAIR_TNS) --text repair_passes=$(REPAIR_PASSES) \
                --text hold_buffer_percent=$(HOLD_BUFFER_PERCENT)
ROUTE_ENV    := $(ENGINE_ENV) REPAIR_TNS=$(REPAIR_TNS) REPAIR_PASSES=$(REPAIR_PASSES) \
                HOLD_BUFFER_PERCENT=$(HOLD_BUFFER_PERCENT) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
                GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION) GRT_ITERATIONS=$(GRT_ITERATIONS) \
                GRT_SKIP_REPAIR=$(GRT_SKIP_REPAIR) ROUTE_SKIP_ANTENNAS=$(ROUTE_SKIP_ANTENNAS)

.PHONY: cts-engine groute-engine route-engine final-engine
cts-engine: $(ENGINE_DIR)/4_cts.odb
groute-engine: $(ENGINE_DIR)/5_grt.odb
route-engine: $(ENGINE_DIR)/5_route.odb
final-engine: $(ENGINE_DIR)/6_final.gds

$(eval $(call openroad_stage,$(ENGINE_DIR),4_cts,flow/ame_engine/clock_tree.tcl,3_place,$(ENGINE_DIR)/3_place.odb,$(ROUTE_INPUTS) flow/ame_engine/clock_figures.tcl flow/ame_engine/clock_balance.tcl,$(ROUTE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),5_grt,flow/ame_engine/global_route.tcl,4_cts,$(ENGINE_DIR)/4_cts.odb,$(ROUTE_INPUTS) --text grt_allow_congestion=$(GRT_ALLOW_CONGESTION) --text grt_iterations=$(GRT_ITERATIONS) --text grt_skip_repair=$(GRT_SKIP_REPAIR),$(ROUTE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),5_route,flow/ame_engine/detail_route.tcl,5_grt,$(ENGINE_DIR)/5_grt.odb,$(ROUTE_INPUTS) --text route_iterations=$(ROUTE_ITERATIONS) --text route_skip_antennas=$(ROUTE_SKIP_ANTENNAS),$(ROUTE_ENV)))
$(eval $(call openroad_stage,$(ENGINE_DIR),6_final,flow/ame_engine/final.tcl,5_route,$(ENGINE_DIR)/5_route.odb,$(ROUTE_INPUTS),$(ROUTE_ENV)))

# The final stage writes the DEF, netlist and SPEF beside its database
$(ENGINE_DIR)/6_final.def $(ENGINE_DIR)/6_final.v $(ENGINE_DIR)/6_final.spef: $(ENGINE_DIR)/6_final.odb

# The platform has no fakeram GDS, so those cells keep their LEF pins
$(ENGINE_DIR)/6_final.gds: $(ENGINE_DIR)/6_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --top ame_engine --def $< \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	  --gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --abstract fakeram7_ --out $(@:.gds=.partial.gds) 2>&1 | tee $(ENGINE_DIR)/logs/6_gds.log
	mv $(@:.gds=.partial.gds) $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each view is written in a session of its own, one corner a session, so
# that the fast model does not take the slow clock-to-output.
ENGINE_VIEW_DIR := $(ENGINE_DIR)/views
VIEW_SDC        := flow/sdc/ame_engine_view.sdc
ENGINE_VIEWS_ALL := $(addprefix $(ENGINE_VIEW_DIR)/ame_engine, .lef _slow.lib _fast.lib _typical.lib .v .spef .sdc)

.PHONY: views-engine
views-engine: $(ENGINE_VIEWS_ALL)

# Netlist and parasitics as the final stage wrote them
$(ENGINE_VIEW_DIR)/ame_engine.v: $(ENGINE_DIR)/6_final.v
	@mkdir -p $(ENGINE_VIEW_DIR)
	cp $< $@

$(ENGINE_VIEW_DIR)/ame_engine.spef: $(ENGINE_DIR)/6_final.spef
	@mkdir -p $(ENGINE_VIEW_DIR)
	cp $< $@

# Early abstract and models of the globally routed engine, on estimated
# wires, in their own folder, so the top can start before routing ends.
EARLY_VIEW_DIR := $(ENGINE_DIR)/views_5_grt

.PHONY: early-views-engine
early-views-engine: $(addprefix $(EARLY_VIEW_DIR)/ame_engine, .lef _slow.lib _fast.lib _typical.lib .sdc)

# One rule a view: $(call engine_views,FOLDER,DATABASE,SPEF or empty)
define engine_views
$(1)/ame_engine.lef: $(2) flow/ame_engine/views.tcl
	@mkdir -p $(1)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $(2)) VIEW_DIR=$(CURDIR)/$(1) VIEW=lef \
	  $(OPENROAD) flow/ame_engine/views.tcl 2>&1 | tee $(ENGINE_DIR)/logs/$(notdir $(1))_lef.log

$(1)/ame_engine_%.lib: $(2) $(3) flow/ame_engine/views.tcl $(VIEW_SDC) flow/sdc/ame_engine_common.sdc
	@mkdir -p $(1)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $(2)) SPEF=$(if $(3),$(abspath $(3))) VIEW_DIR=$(CURDIR)/$(1) VIEW=lib ROLE=$$* \
	  SDC_FILE=$(abspath $(VIEW_SDC)) $(OPENROAD) flow/ame_engine/views.tcl 2>&1 | tee $(ENGINE_DIR)/logs/$(notdir $(1))_$$*.log

$(1)/ame_engine.sdc: $(2) $(3) flow/ame_engine/views.tcl $(ENGINE_SDC) flow/sdc/ame_engine_common.sdc
	@mkdir -p $(1)
	FLOW_ROOT=$(CURDIR) ODB=$(abspath $(2)) SPEF=$(if $(3),$(abspath $(3))) VIEW_DIR=$(CURDIR)/$(1) VIEW=sdc ROLE=slow \
	  SDC_FILE=$(abspath $(ENGINE_SDC)) $(OPENROAD) flow/ame_engine/views.tcl 2>&1 | tee $(ENGINE_DIR)/logs/$(notdir $(1))_sdc.log
endef
$(eval $(call engine_views,$(ENGINE_VIEW_DIR),$(ENGINE_DIR)/6_final.odb,$(ENGINE_DIR)/6_final.spef))
$(eval $(call engine_views,$(EARLY_VIEW_DIR),$(ENGINE_DIR)/5_grt.odb,))

# ----------------------------------------------------------------------------
# SRAM bank map
# ----------------------------------------------------------------------------
.PHONY: bank-map-engine
bank-map-engine: $(ENGINE_DIR)/reports/bank_map.rpt

$(ENGINE_DIR)/reports/bank_map.rpt: $(ENGINE_NETLIST) scripts/bank_map.py
	@mkdir -p $(ENGINE_DIR)/reports
	python3 scripts/bank_map.py $< --top ame_engine --stores ame_context_store ame_capture_store > $@.partial
	mv $@.partial $@
	cat $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
.PHONY: image-engine
image-engine: $(ENGINE_DIR)/reports/ame_engine_placed.png

$(ENGINE_DIR)/reports/ame_engine_placed.png: $(ENGINE_DIR)/3_place.odb flow/common/save_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(ENGINE_DIR) \
	  ODB=$(abspath $<) IMAGE=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/common/save_image.tcl 2>&1 | tee $(ENGINE_DIR)/logs/image.log

# ============================================================================
# Checks
# ============================================================================
.PHONY: check-no-256x64 check-floorplan-engine check-floorplan-engine-gpl

# Every LEF of the platform copy and every netlist that the flow reads
FLOW_LEFS     = $(wildcard $(PLATFORM_DIR)/lef/*.lef)
FLOW_NETLISTS = $(ENGINE_NETLIST) $(wildcard $(PLATFORM_DIR)/verilog/*.v)

check-no-256x64: $(ENGINE_NETLIST) $(PLATFORM_DIR)/config.mk
	scripts/check_no_256x64.sh $(FLOW_LEFS) $(FLOW_NETLISTS)

check-floorplan-engine: $(ENGINE_DIR)/3_place.odb
	FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(ENGINE_DIR) ODB=$(abspath $<) \
	  $(OPENROAD) flow/ame_engine/check_floorplan.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_floorplan.log

check-floorplan-engine-gpl: $(ENGINE_DIR)/3_gpl.odb
	FLOW_ROOT=$(CURDIR) DESIGN_DIR=$(CURDIR)/$(ENGINE_DIR) ODB=$(abspath $<) \
	  $(OPENROAD) flow/ame_engine/check_floorplan.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_floorplan_gpl.log

# Context restore latency, measured for every segment by the engine's own
# testbench; fails above 4 cycles
.PHONY: restore-latency
restore-latency:
	scripts/restore_latency.sh build/restore

# The same testbench on the final netlist with the kit's cell models. The
# netlist is read, never made, so a missing one fails the run.
RESTORE_NETLIST     ?= $(ENGINE_DIR)/6_final.v
RESTORE_NETLIST_DIR ?= build/handoff/restore_netlist
RESTORE_ARGS        ?=

.PHONY: restore-latency-netlist
restore-latency-netlist:
	scripts/restore_latency.sh $(RESTORE_NETLIST_DIR) --netlist $(RESTORE_NETLIST) -j 4 $(RESTORE_ARGS)

# The HTTP scanner's RTL and its synthesized netlist in lockstep from reset
# on free random inputs. It stands in for the part of sign-off's rtl check
# that fails on the scanner (signoff/pending, ame_engine:rtl). The netlist is
# read, never made, so a missing one fails the run; the bad input turns
# every twentieth NAND2 of the netlist into a NOR2 and must fail.
LOCKSTEP_NETLIST ?= $(ENGINE_NETLIST)

.PHONY: rtl-lockstep rtl-lockstep-bad-input
rtl-lockstep:
	scripts/rtl_lockstep.sh build/lockstep $(LOCKSTEP_NETLIST)

rtl-lockstep-bad-input:
	LOCKSTEP_CYCLES=20000 scripts/rtl_lockstep.sh build/lockstep_bad $(LOCKSTEP_NETLIST) --break

# ============================================================================
# Own simulations
# ============================================================================
.PHONY: four-state scan-shift bench-cut-gate lane-rate lane-promise lane-promise-bad-input

# Reset simulation of the RTL from unknown flops, in Icarus
FOUR_STATE_ARGS ?=

four-state:
	scripts/four_state.sh $(FOUR_STATE_ARGS)

# The scan run with the test enable of the clock gates named by CUT_GATE cut
CUT_GATE ?= u_engine1.g_dns[0].u_dns_walker.u_window.g_entry[0].u_gate

bench-cut-gate:
	scripts/bench_cut_gate.sh '$(CUT_GATE)'

# Lane cycles per one-beat segment by kind, from the bench's rate program,
# which is not one of sign-off's runs
RATE_TEST ?= rate

lane-rate:
	RATE_TEST=$(RATE_TEST) scripts/lane_rate.sh

# Run of zero backlogs after which the lane rate holds again past table 1,
# held to PROMISE_RUN of the bench's lane driver. The bad input holds the
# cases to a run of 8, shorter than the RTL needs, and must fail.
lane-promise:
	scripts/lane_promise.py --out build/lane_promise

lane-promise-bad-input:
	scripts/lane_promise.py --out build/lane_promise_bad_input --run 8

# Shift through the engine's chains. The netlist is written from the placed
# database unless SCAN_NETLIST names one.
SCAN_ODB     ?= $(ENGINE_DIR)/3_place.odb
SCAN_NETLIST ?= build/scan_shift/ame_engine_placed.v
SCAN_ARGS    ?=

scan-shift:
ifeq ($(origin SCAN_NETLIST),file)
	@mkdir -p $(dir $(SCAN_NETLIST))
	ODB=$(abspath $(SCAN_ODB)) NETLIST=$(abspath $(SCAN_NETLIST)) \
	  $(OPENROAD) scripts/write_netlist.tcl
endif
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_ARGS)
# Limits of the back-end checks may be set on the command line to see them fail
SLVT_ODB        ?= $(ENGINE_DIR)/6_final.odb
UTILIZATION_ODB ?= $(ENGINE_DIR)/2_scan.odb
CLOCK_ODB       ?= $(ENGINE_DIR)/6_final.odb
CHECK_ENV        = FLOW_ROOT=$(CURDIR) SDC_FILE=$(abspath $(ENGINE_SDC)) \
                   SLVT_LIMIT=$(SLVT_LIMIT) UTILIZATION_MARGIN=$(UTILIZATION_MARGIN) \
                   CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) SRAM_OFFSET_LIMIT=$(SRAM_OFFSET_LIMIT) \
                   INSERTION_LIMIT=$(INSERTION_LIMIT)

.PHONY: check-slvt-engine check-utilization-engine check-clock-engine

check-slvt-engine: $(SLVT_ODB)
	$(CHECK_ENV) ODB=$(abspath $<) $(OPENROAD) flow/ame_engine/check_slvt.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_slvt.log

# Judged on the last floorplan stage, with scan flops and taps in
check-utilization-engine: $(UTILIZATION_ODB)
	$(CHECK_ENV) ODB=$(abspath $<) $(OPENROAD) flow/ame_engine/check_utilization.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_utilization.log

# The final database is timed on its SPEF, earlier ones on estimates
check-clock-engine: $(CLOCK_ODB)
	$(CHECK_ENV) DESIGN_DIR=$(CURDIR)/$(dir $<) ODB=$(abspath $<) REPORT=$(abspath $(ENGINE_DIR)/reports/clock_tree.rpt) \
	  SPEF=$(if $(filter %6_final.odb,$<),$(abspath $(ENGINE_DIR)/6_final.spef)) \
	  $(OPENROAD) flow/ame_engine/check_clock.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_clock.log

# ============================================================================
# Top level
# ============================================================================
-include flow/ame_top/top.mk

# ============================================================================
# Static IR drop
# ============================================================================
# Each level against its share of the supply drop, fed as the level is fed
# and loaded at OpenSTA's default activity. The top's engines draw the
# power of the engine's own report unless IR_ENGINE_MW gives it in mW.
IR_ENGINE_ODB    ?= $(ENGINE_DIR)/6_final.odb
IR_TOP_ODB       ?= $(TOP_DIR)/6_final.odb
IR_LIMIT_PCT     ?=
IR_ENGINE_REPORT := $(ENGINE_DIR)/reports/ir_drop.rpt
IR_ENGINE_MW     ?= $(shell sed -n 's/^total power *\([0-9.]*\) mW$$/\1/p' $(IR_ENGINE_REPORT) 2>/dev/null)
IR_BAD_DIR       := build/ir_bad_input
IR_ENV            = FLOW_ROOT=$(CURDIR) IR_LIMIT_PCT=$(IR_LIMIT_PCT)

.PHONY: check-ir-engine check-ir-top check-ir-bad-input

check-ir-engine: $(IR_ENGINE_ODB)
	@mkdir -p $(ENGINE_DIR)/logs $(ENGINE_DIR)/reports
	$(IR_ENV) LEVEL=ame_engine ODB=$(abspath $<) SDC_FILE=$(abspath $(ENGINE_SDC)) REPORT=$(abspath $(IR_ENGINE_REPORT)) \
	  $(OPENROAD) flow/common/check_ir.tcl 2>&1 | tee $(ENGINE_DIR)/logs/check_ir.log

check-ir-top: $(IR_TOP_ODB)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(IR_ENV) LEVEL=ame_top ODB=$(abspath $<) SDC_FILE=$(abspath $(TOP_SDC)) REPORT=$(abspath $(TOP_DIR)/reports/ir_drop.rpt) \
	  ENGINE_LIB_WC=$(abspath $(ENGINE_LIB)) IR_ENGINE_MW=$(IR_ENGINE_MW) \
	  $(OPENROAD) flow/common/check_ir.tcl 2>&1 | tee $(TOP_DIR)/logs/check_ir.log

# A flop block on the engine's grid with all but its west M5 straps cut,
# which must fail on its measured drop
check-ir-bad-input: $(PLATFORM_DIR)/config.mk
	@mkdir -p $(IR_BAD_DIR)
	FLOW_ROOT=$(CURDIR) OUT_DIR=$(CURDIR)/$(IR_BAD_DIR) \
	  $(OPENROAD) tests/cases/ir_cut_straps.tcl 2>&1 | tee $(IR_BAD_DIR)/ir_cut_straps.log
	$(IR_ENV) LEVEL=ame_engine ODB=$(CURDIR)/$(IR_BAD_DIR)/ir_cut_straps.odb \
	  SDC_FILE=$(CURDIR)/tests/cases/ir_cut_straps.sdc REPORT=$(CURDIR)/$(IR_BAD_DIR)/ir_drop.rpt \
	  $(OPENROAD) flow/common/check_ir.tcl

# ============================================================================
# Flat timing
# ============================================================================
# The top and its four engines in one OpenSTA session a corner and mode,
# from the netlists and SPEF that each level's final stage writes.
FLAT_DIR              ?= build/flat_timing
FLAT_ENGINE_NETLIST   ?= $(ENGINE_DIR)/6_final.v
FLAT_ENGINE_SPEF      ?= $(ENGINE_DIR)/6_final.spef
FLAT_TOP_NETLIST      ?= $(TOP_DIR)/6_final.v
FLAT_TOP_SPEF         ?= $(TOP_DIR)/6_final.spef
FLAT_MAX_UNANNOTATED  ?= 10
FLAT_CLOCK_TREE_BUILT ?= 1

# A level given as a database gets its netlist and SPEF written here.
# Its parasitics are extracted from a routed database, or estimated with
# placement or global_routing.
FLAT_ENGINE_ODB        ?=
FLAT_TOP_ODB           ?=
FLAT_PARASITICS        ?= extract
FLAT_ENGINE_PARASITICS ?= $(FLAT_PARASITICS)
FLAT_TOP_PARASITICS    ?= $(FLAT_PARASITICS)
FLAT_PREPARE            = FLOW_ROOT=$(CURDIR) $(OPENROAD) scripts/flat_prepare.tcl

ifneq ($(FLAT_ENGINE_ODB),)
FLAT_ENGINE_NETLIST := $(FLAT_DIR)/inputs/ame_engine.v
FLAT_ENGINE_SPEF    := $(FLAT_DIR)/inputs/ame_engine.spef

$(FLAT_DIR)/inputs/ame_engine.sha256: FORCE
	@$(STAMP) $@ $(FLAT_ENGINE_ODB) scripts/flat_prepare.tcl --text "$(FLAT_ENGINE_PARASITICS)"

$(FLAT_ENGINE_NETLIST) $(FLAT_ENGINE_SPEF) &: $(FLAT_DIR)/inputs/ame_engine.sha256 | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(FLAT_DIR)/inputs
	ODB=$(abspath $(FLAT_ENGINE_ODB)) NETLIST=$(abspath $(FLAT_ENGINE_NETLIST)) SPEF=$(abspath $(FLAT_ENGINE_SPEF)) \
	  MACROS=fakeram7_256x32 PARASITICS=$(FLAT_ENGINE_PARASITICS) $(FLAT_PREPARE) 2>&1 | tee $(FLAT_DIR)/inputs/ame_engine.log
endif

ifneq ($(FLAT_TOP_ODB),)
FLAT_TOP_NETLIST := $(FLAT_DIR)/inputs/ame_top.v
FLAT_TOP_SPEF    := $(FLAT_DIR)/inputs/ame_top.spef

$(FLAT_DIR)/inputs/ame_top.sha256: FORCE
	@$(STAMP) $@ $(FLAT_TOP_ODB) scripts/flat_prepare.tcl --text "$(FLAT_TOP_PARASITICS)"

$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) &: $(FLAT_DIR)/inputs/ame_top.sha256 | $(PLATFORM_DIR)/config.mk
	@mkdir -p $(FLAT_DIR)/inputs
	ODB=$(abspath $(FLAT_TOP_ODB)) NETLIST=$(abspath $(FLAT_TOP_NETLIST)) SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	  MACROS=fakeram_256x128 PARASITICS=$(FLAT_TOP_PARASITICS) $(FLAT_PREPARE) 2>&1 | tee $(FLAT_DIR)/inputs/ame_top.log
endif

# Missing inputs are left to the script, which fails on them by name.
.PHONY: flat-timing
flat-timing: $(filter $(FLAT_DIR)/%,$(FLAT_ENGINE_NETLIST) $(FLAT_TOP_NETLIST)) | $(PLATFORM_DIR)/config.mk
	FLAT_ENGINE_NETLIST=$(abspath $(FLAT_ENGINE_NETLIST)) FLAT_ENGINE_SPEF=$(abspath $(FLAT_ENGINE_SPEF)) \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	  FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
	  scripts/flat_timing.sh $(FLAT_DIR) 2>&1 | tee $(FLAT_DIR).log

# ============================================================================
# Hand-off
# ============================================================================
include flow/handoff/handoff.mk

# ============================================================================
# Function, early sign-off and continuous integration
# ============================================================================
.PHONY: vectors ci signoff

vectors:
	python3 model/make_vectors.py

# The CI run places without the timing-driven passes (PLACE_QUICK) to stay
# within its time, into its own build folder.
ci:
	scripts/ci.sh

# Both levels from the committed sources to GDS, then the sign-off command
# and the project's own checks on them. Hours long, so outside CI.
signoff:
	scripts/signoff.sh
