SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

DESIGN_NAME := rfc
THREADS     ?= 8
ENTRIES     ?=

BUILD         := build
SYNTH_DIR     ?= $(BUILD)/synth
TECH_DIR      ?= $(BUILD)/tech
FLOORPLAN_DIR ?= $(BUILD)/floorplan
FLOW_DIR      ?= $(BUILD)/flow

RTL_FILES      := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC       := constraints/rfc_func.sdc
SHIFT_SDC      ?= constraints/release_1.2/rfc_shift.sdc
SDC_HELPER_DIR := /opt/signoff
DONT_USE_FILE  := $(TECH_DIR)/dont_use.txt
SYNTH_DONT_USE := $(TECH_DIR)/dont_use_synthesis.txt

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB     := $(LIB_DIR)/fakeram_256x128.lib

slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
fast_libs = $(subst _SS_nldm_,_FF_nldm_,$(call slow_libs,$(1)))
cell_lef  = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(1))_1x_220121a.lef

include tools/tools.mk

.PHONY: activity help ci tech synth floorplan place ci-flow cts route gds check check-clock check-floorplan eq eq-placed picture model bench bench-sim clean-flow tools-present scan-sim xprop check-counts \
	check-rc check-rc-listed check-grt check-margins handoff signoff

help:
	@echo "make ci          the continuous-integration checks (the test command)"
	@echo "make tech        technology set-up in $(TECH_DIR)"
	@echo "make synth       synthesize rfc to $(SYNTH_DIR)/$(DESIGN_NAME).v"
	@echo "make floorplan   floorplan, scan swap, taps and power grid"
	@echo "make place       through global placement, scan stitching, repair and detailed placement"
	@echo "make ci-flow     synthesis through detailed placement with the flow checks, as CI runs it"
	@echo "make cts         clock trees, SRAM clock pins on the register tree, timing and hold repair"
	@echo "make route       global routing with repair, detailed routing, antennas and filler cells"
	@echo "make gds         final report, DEF, netlist, extraction and the merged GDS"
	@echo "make check-clock insertion and skew of clk over every sink of CHECK_STAGE"
	@echo "make check       flow checks on a database (CHECK_STAGE=$(CHECK_STAGE))"
	@echo "make check-floorplan  floorplan and scan targets on the DEF of CHECK_STAGE"
	@echo "make picture     PNG of the DEF of CHECK_STAGE in $(BUILD), and a copy 600 pixels wide"
	@echo "make eq          equivalence of the synthesized netlist (or EQ_NETLIST) with the RTL"
	@echo "make eq-placed   equivalence of the placed, scan-stitched netlist with the RTL"
	@echo "make model       Murphi models (outside CI)"
	@echo "make activity    share of cycles that each bank reads, drains and clocks its macros (workload)"
	@echo "make bench-sim   every testbench run of design.json in the simulator"
	@echo "make bench       the same runs in the simulator and in Verilator"
	@echo "make scan-sim    scan shift simulation through every chain of the placed netlist"
	@echo "make xprop       four-state reset simulation of the RTL and the placed netlist"
	@echo "make check-counts  placed cells, utilization, aspect and SLVT share of CHECK_STAGE"
	@echo "make check-rc    pre-route RC and global-route WNS against the extraction of the final layout"
	@echo "make check-margins  stage slack less its margin against the routed, extracted WNS"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and set-up in $(HANDOFF_DIR)"
	@echo "make handoff-views  the hand-off, and a copy of the views that integration reads in handoff/"
	@echo "make check-model the timing views against flat timing of the netlist, per port group"
	@echo "make triage      worst setup (SS) and hold (FF) paths by class and unit pair, flow and sign-off"
	@echo "make stage-paths the worst routed endpoints at SS timed at each stage, slack split into clock and data"
	@echo "make signoff     clean build to GDS, the own checks, the hand-off and the whole sign-off run, then the ECO (RECORD=1, RELEASE=1)"
	@echo "make eco-src     the patches in eco/ applied to copies of the RTL and the testbench"
	@echo "make eco-bench   the patched testbench on the patched copies in both simulators"
	@echo "make eco         reference synthesis of the patched RTL and the ECO stage on the routed database"
	@echo "make eco-eq      equivalence of the ECO netlist with the patched RTL"
	@echo "make eco-handoff the hand-off views of the ECO layout (eco-views copies them to handoff/eco/, eco-model checks them)"
	@echo "make compact     the compact derivative of revision 2 to GDS in $(COMPACT_DIR) (compact-floorplan, compact-place,"
	@echo "                 compact-cts, compact-route for its stages)"
	@echo "make compact-checks  floorplan, outline and scan targets and placed counts of the derivative"
	@echo "make compact-rc, compact-margins, compact-handoff, compact-views, compact-model, compact-eq, compact-scan-sim,"
	@echo "                 compact-xprop, compact-picture  the base's checks and views for the derivative"
	@echo "make clean-flow  remove the layout databases, keeping synthesis"
	@echo "Variables: THREADS=$(THREADS), ENTRIES (cache entries, default from the RTL)"

# INPUT STAMPS
# A stamp holds the hash of a step's input files and settings, and is
# rewritten only when that hash changes. Steps depend on stamps rather than
# on their sources, so a fresh checkout beside an old build redoes nothing.
.PHONY: FORCE
FORCE:

stamp = @mkdir -p $(@D); { printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# TECHNOLOGY SET-UP
tech: $(DONT_USE_FILE)

$(TECH_DIR)/.inputs: FORCE
	$(call stamp,scripts/techsetup.py $(wildcard scripts/techsetup/*),$(TECH_DIR))

$(DONT_USE_FILE) $(SYNTH_DONT_USE) &: $(TECH_DIR)/.inputs
	python3 scripts/techsetup.py --out $(TECH_DIR)

# SYNTHESIS
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/.inputs: FORCE | $(SYNTH_DONT_USE)
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_DONT_USE) tools/synth.tcl tools/tools.mk,$(ENTRIES) $(SYNTH_VT))

# FLOORPLAN SCRIPTS
# The outline follows the synthesized cell area until it is frozen.
$(FLOORPLAN_DIR)/.inputs: FORCE | $(SYNTH_DIR)/$(DESIGN_NAME).v $(DONT_USE_FILE)
	$(call stamp,floorplan/floorplan.py floorplan/*.tcl $(SYNTH_DIR)/$(DESIGN_NAME).v $(TECH_DIR)/tracks.tcl,$(FLOORPLAN_ARGS))

$(FLOORPLAN_DIR)/floorplan.mk: $(FLOORPLAN_DIR)/.inputs
	python3 floorplan/floorplan.py --netlist $(SYNTH_DIR)/$(DESIGN_NAME).v --tracks $(TECH_DIR)/tracks.tcl \
		--out $(FLOORPLAN_DIR) $(FLOORPLAN_ARGS)

# LAYOUT
# When the inputs of a stage change, its database is removed, and the flow
# then redoes that stage and all after it.
RESULTS := $(CURDIR)/$(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
REPORTS := $(CURDIR)/$(FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/base
LOGS    := $(CURDIR)/$(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base

DONT_USE_CELLS = $(shell grep -v '^\#' $(DONT_USE_FILE))

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(SYNTH_DIR)/$(DESIGN_NAME).v) \
	TECH_DIR=$(abspath $(TECH_DIR)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" MAKE_TRACKS=$(abspath $(TECH_DIR))/tracks.tcl $(FLOW_SETTINGS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/.synth.inputs: FORCE | $(SYNTH_DIR)/$(DESIGN_NAME).v
	$(call stamp,$(SYNTH_DIR)/$(DESIGN_NAME).v $(FUNC_SDC) flow/config.mk,)

$(RESULTS)/.synth: $(RESULTS)/.synth.inputs
	cp $(SYNTH_DIR)/$(DESIGN_NAME).v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb
	touch $@

$(RESULTS)/.floorplan.inputs: FORCE | $(FLOORPLAN_DIR)/floorplan.mk $(DONT_USE_FILE)
	$(call stamp,flow/floorplan_post.tcl flow/scan_swap.tcl flow/report_units.tcl flow/clock_model.tcl \
		$(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt $(TECH_DIR)/techsetup.mk $(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/*.tcl,)

$(RESULTS)/.floorplan: $(RESULTS)/.synth $(RESULTS)/.floorplan.inputs
	rm -f $(RESULTS)/2_1_floorplan.odb
	touch $@

$(RESULTS)/.place.inputs: FORCE
	$(call stamp,flow/scan_procs.tcl flow/scan_stitch.tcl flow/global_place_post.tcl,$(FLOW_SETTINGS))

$(RESULTS)/.place: $(RESULTS)/.floorplan $(RESULTS)/.place.inputs
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(RESULTS)/.repair.inputs: FORCE
	$(call stamp,flow/resize_post.tcl flow/detail_place_post.tcl,)

$(RESULTS)/.repair: $(RESULTS)/.place $(RESULTS)/.repair.inputs
	rm -f $(RESULTS)/3_4_place_resized.odb
	touch $@

floorplan: $(RESULTS)/.floorplan
	$(FLOW) $(RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory check CHECK_STAGE=2_floorplan

place: $(RESULTS)/.repair
	$(FLOW) $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check CHECK_STAGE=3_place

ci-flow: place

# Stages after placement. The SRAM clock pins are taken off the clock net
# for the tree build and joined to the register tree afterwards.
$(RESULTS)/.cts.inputs: FORCE
	$(call stamp,flow/route.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_model.tcl flow/modes.tcl flow/stage_report.tcl \
		flow/clock_report.tcl flow/scan_procs.tcl flow/scan_restitch.tcl flow/hold_classes.tcl \
		$(SHIFT_SDC) $(PNR_CTS_PRE_TCL) $(PNR_CTS_POST_TCL) $(PNR_REPAIR_TCL),)

$(RESULTS)/.cts: $(RESULTS)/.repair $(RESULTS)/.cts.inputs
	rm -f $(RESULTS)/4_1_cts.odb
	touch $@

$(RESULTS)/.route.inputs: FORCE
	$(call stamp,flow/global_route_pre.tcl flow/global_route_post.tcl flow/detail_route_post.tcl $(PNR_ROUTE_POST_TCL) \
		$(PNR_REPAIR_TCL),)

$(RESULTS)/.route: $(RESULTS)/.cts $(RESULTS)/.route.inputs
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

$(RESULTS)/.final.inputs: FORCE
	$(call stamp,flow/final_report_post.tcl flow/hold_buffers.tcl,)

$(RESULTS)/.final: $(RESULTS)/.route $(RESULTS)/.final.inputs
	rm -f $(RESULTS)/6_1_fill.odb
	touch $@

cts: $(RESULTS)/.cts
	$(FLOW) $(RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory check-clock CHECK_STAGE=4_cts

route: $(RESULTS)/.route
	$(FLOW) $(RESULTS)/5_route.odb

gds: $(RESULTS)/.final
	$(FLOW) $(RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-clock CHECK_STAGE=6_final

# FLOW CHECKS
# The functional constraints must leave no endpoint untimed once the chains
# are stitched, since the scan inputs of the flops float before that. The
# shift constraints are only checked for objects that they fail to find.
CHECK_STAGE ?= 3_place
SLVT_LIMIT  ?= 25
INSERTION_LIMIT ?= 350
SKEW_LIMIT      ?= 80
CHECK_RUN = CHECK_SLVT_PERCENT=$(SLVT_LIMIT) CHECK_LIBS="$(call slow_libs,LVT) $(call slow_libs,SLVT) $(SRAM_LIB)" \
	CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb CHECK_LEGAL=$(if $(filter 3_5% 3_place 4_% 5_% 6_%,$(CHECK_STAGE)),1,0) \
	$(PNR_RUN) flow/check_flow.tcl

check:
	CHECK_SDC=$(FUNC_SDC) CHECK_UNCONSTRAINED=$(if $(filter 2_%,$(CHECK_STAGE)),0,1) CHECK_REPORT=$(REPORTS)/check_$(CHECK_STAGE)_func.rpt \
	$(CHECK_RUN) 2>&1 | tee $(REPORTS)/check_$(CHECK_STAGE)_func.log
	CHECK_SDC=$(SHIFT_SDC) CHECK_UNCONSTRAINED=0 CHECK_REPORT=$(REPORTS)/check_$(CHECK_STAGE)_shift.rpt \
	$(CHECK_RUN) 2>&1 | tee $(REPORTS)/check_$(CHECK_STAGE)_shift.log

# Insertion and skew of clk at the slow corner over every register and
# SRAM clock pin, from the extraction once the layout is routed.
check-clock:
	CHECK_LIBS="$(call slow_libs,LVT) $(call slow_libs,SLVT) $(SRAM_LIB)" CHECK_ODB=$(RESULTS)/$(CHECK_STAGE).odb \
	CHECK_SDC=$(FUNC_SDC) CHECK_RC=$(TECH_DIR)/rc.tcl CHECK_SPEF=$(wildcard $(RESULTS)/$(CHECK_STAGE).spef) \
	CHECK_INSERTION_PS=$(INSERTION_LIMIT) CHECK_SKEW_PS=$(SKEW_LIMIT) CHECK_REPORT=$(REPORTS)/clock_$(CHECK_STAGE).rpt \
	PROJECT_ROOT=$(CURDIR) $(PNR_RUN) flow/clock_check.tcl 2>&1 | tee $(REPORTS)/clock_$(CHECK_STAGE).log

check-floorplan:
	python3 scripts/check_floorplan.py --def $(RESULTS)/$(CHECK_STAGE).def --floorplan $(FLOORPLAN_DIR)/floorplan.json \
		--flow-config flow/config.mk $(CHECK_FLOORPLAN_ARGS)

# PICTURE
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$(CHECK_STAGE).def PICTURE_PNG=$(BUILD)/$(DESIGN_NAME)_$(CHECK_STAGE).png \
	PICTURE_LEFS="$(TECH_LEF) $(call cell_lef,LVT) $(call cell_lef,SLVT) $(SRAM_LEF)" \
	openroad -no_init -exit flow/picture.tcl
	convert $(BUILD)/$(DESIGN_NAME)_$(CHECK_STAGE).png -resize 600x $(BUILD)/$(DESIGN_NAME)_$(CHECK_STAGE)_small.png

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# OWN CHECKS
# Scan shift through every chain, four-state reset simulation, and the
# placed counts that the sign-off command does not judge.
include tools/checks/checks.mk

scan-sim:
	$(SCAN_RUN)

xprop:
	$(XPROP_RTL_RUN)
	$(XPROP_NETLIST_RUN)

check-counts:
	python3 scripts/check_counts.py --def $(RESULTS)/$(CHECK_STAGE).def --lef $(TECH_LEF) \
		--lef $(call cell_lef,LVT) --lef $(call cell_lef,SLVT) --lef $(SRAM_LEF) $(CHECK_COUNTS_ARGS)

# CORRELATION AND MARGINS
# Both compare the technology set-up with the routed, extracted layout of
# FLOW_DIR and leave their records in TECH_DIR for the hand-off. Every part
# runs, so one failure does not hide another. A figure named in RC_LISTED
# (LAYER:QUANTITY) is recorded but judged only by check-rc-listed, and with
# GRT_LISTED=1 the global-route WNS is judged only by check-grt, so that a
# miss listed in signoff/pending covers that figure and no other.
RC_LISTED  ?=
GRT_LISTED ?= 0

check-rc:
	status=0; \
	python3 scripts/techsetup.py --out $(TECH_DIR) --threads $(THREADS) $(addprefix --listed ,$(RC_LISTED)) \
		--correlate $(RESULTS)/6_final.def || status=1; \
	if [ "$(GRT_LISTED)" != 1 ]; then \
		python3 scripts/stage_slack.py --reports $(REPORTS) --logs $(LOGS) --check-grt || status=1; \
	fi; \
	exit $$status

check-rc-listed:
	python3 scripts/techsetup.py --out $(TECH_DIR) $(addprefix --listed ,$(RC_LISTED)) --judge-listed $(RESULTS)/6_final.def

check-grt:
	python3 scripts/stage_slack.py --reports $(REPORTS) --logs $(LOGS) --check-grt

check-margins:
	python3 scripts/stage_slack.py --reports $(REPORTS) --logs $(LOGS) --record $(TECH_DIR)/stage_slack.json \
		--arguments $(REPORTS)/stage_slack.args
	python3 scripts/techsetup.py --out $(TECH_DIR) $(if $(filter 1,$(GRT_LISTED)),--grt-listed) $$(cat $(REPORTS)/stage_slack.args)

# STAGE PATHS
# The worst routed endpoints at SS, timed again on the database of each stage
# as that stage saw them (ideal clocks and placement wire estimates after
# placement with the constraints that placement wrote, propagated clocks after
# the tree, global-route estimates, the extracted routes), each slack split
# into a clock part and a data part.
STAGE_PATHS_DIR   ?= $(REPORTS)/stage_paths
STAGE_PATHS_COUNT ?= 20
STAGE_PATHS_RUN = PROJECT_ROOT=$(CURDIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	LAYER_PARASITICS_FILE=$(TECH_DIR)/rc.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	STAGE_PATHS_ENDPOINTS=$(STAGE_PATHS_DIR)/endpoints.txt $(PNR_RUN) flow/stage_paths.tcl

stage-paths:
	rm -rf $(STAGE_PATHS_DIR) && mkdir -p $(STAGE_PATHS_DIR)
	FUNC_SDC_FILE=$(FUNC_SDC) STAGE_PATHS_ODB=$(RESULTS)/6_final.odb STAGE_PATHS_KIND=routed STAGE_PATHS_SPEF=$(RESULTS)/6_final.spef \
	STAGE_PATHS_WORST=$(STAGE_PATHS_COUNT) STAGE_PATHS_REPORT=$(STAGE_PATHS_DIR)/routed.rpt \
	$(STAGE_PATHS_RUN) > $(STAGE_PATHS_DIR)/routed.log 2>&1
	STAGE_PATHS_ODB=$(RESULTS)/3_place.odb STAGE_PATHS_KIND=place STAGE_PATHS_REPORT=$(STAGE_PATHS_DIR)/place.rpt \
	FUNC_SDC_FILE=$(RESULTS)/3_place.sdc $(STAGE_PATHS_RUN) > $(STAGE_PATHS_DIR)/place.log 2>&1
	FUNC_SDC_FILE=$(FUNC_SDC) STAGE_PATHS_ODB=$(RESULTS)/4_cts.odb STAGE_PATHS_KIND=cts STAGE_PATHS_REPORT=$(STAGE_PATHS_DIR)/cts.rpt \
	$(STAGE_PATHS_RUN) > $(STAGE_PATHS_DIR)/cts.log 2>&1
	FUNC_SDC_FILE=$(FUNC_SDC) STAGE_PATHS_ODB=$(RESULTS)/5_1_grt.odb STAGE_PATHS_KIND=grt STAGE_PATHS_GUIDES=$(RESULTS)/route.guide \
	STAGE_PATHS_REPORT=$(STAGE_PATHS_DIR)/grt.rpt $(STAGE_PATHS_RUN) > $(STAGE_PATHS_DIR)/grt.log 2>&1
	grep -h "^stage paths:" $(STAGE_PATHS_DIR)/*.log
	python3 scripts/stage_paths.py --endpoints $(STAGE_PATHS_DIR)/endpoints.txt --csv $(STAGE_PATHS_DIR)/table.csv \
		--stage place $(STAGE_PATHS_DIR)/place.rpt --stage cts $(STAGE_PATHS_DIR)/cts.rpt \
		--stage grt $(STAGE_PATHS_DIR)/grt.rpt --stage routed $(STAGE_PATHS_DIR)/routed.rpt \
		| tee $(STAGE_PATHS_DIR)/summary.txt

# HAND-OFF VIEWS
# Each timing view is written in a session with its corner alone, from
# constraints without the input driving cell, because the model would
# otherwise carry the slow clock-to-output and the driver's delay in every
# arc. The constraints are written back by the timer so that they name the
# reference pin of this layout and need no helper script at the chip. The
# set-up goes out only with the correlation and margin records of this same
# layout, whether they pass or not.
HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_CHAINS ?= $(RESULTS)/4_scan_chains.json
HANDOFF_TECH   ?= 1
# Revision 3 times scan_en in shift mode, so its hand-off adds timing views
# of that mode, which carry the arcs of scan_en.
HANDOFF_SHIFT_VIEWS ?= 0
HANDOFF_FILES = $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.def \
	$(RESULTS)/6_final.odb $(HANDOFF_CHAINS)
HANDOFF_RUN = DESIGN_NAME=$(DESIGN_NAME) HANDOFF_STAMP_LINE='$(PNR_STAMP_LINE)' HANDOFF_ODB=$(RESULTS)/6_final.odb HANDOFF_SPEF=$(RESULTS)/6_final.spef \
	$(PNR_RUN) flow/handoff.tcl
HANDOFF_VIEWS = $(addprefix $(DESIGN_NAME),.gds .v .spef .lef _pins.txt _func.sdc _shift.sdc _slow.lib _fast.lib \
	_scan_chains.json $(if $(filter 1,$(HANDOFF_SHIFT_VIEWS)),_shift_slow.lib _shift_fast.lib))
SLOW_LIBS = $(call slow_libs,LVT) $(call slow_libs,SLVT) $(SRAM_LIB)
FAST_LIBS = $(call fast_libs,LVT) $(call fast_libs,SLVT) $(SRAM_LIB)

handoff: $(HANDOFF_WORK)/.done

$(HANDOFF_WORK)/.inputs: FORCE
	$(call stamp,$(HANDOFF_FILES) $(FUNC_SDC) $(SHIFT_SDC) flow/handoff.tcl scripts/pin_order.py \
		$(wildcard $(TECH_DIR)/*.*),$(HANDOFF_DIR) $(HANDOFF_SHIFT_VIEWS))

$(HANDOFF_WORK)/.done: $(HANDOFF_WORK)/.inputs
	rm -rf $(HANDOFF_DIR) $@
	mkdir -p $(HANDOFF_DIR)

	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/$(DESIGN_NAME).spef
	cp $(HANDOFF_CHAINS) $(HANDOFF_DIR)/$(DESIGN_NAME)_scan_chains.json
	python3 scripts/pin_order.py --def $(RESULTS)/6_final.def --out $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.txt

	HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	HANDOFF_SDC=$(FUNC_SDC) HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc \
	$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/abstract_func.log
	HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc \
	$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/shift.log

	HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_SDC=$(FUNC_SDC) \
	HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib HANDOFF_LIBRARY=$(DESIGN_NAME)_slow \
	$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/liberty_slow.log
	HANDOFF_LIBS="$(FAST_LIBS)" HANDOFF_SDC=$(FUNC_SDC) \
	HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib HANDOFF_LIBRARY=$(DESIGN_NAME)_fast \
	$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/liberty_fast.log
	if [ "$(HANDOFF_SHIFT_VIEWS)" = 1 ]; then \
		HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_SDC=$(SHIFT_SDC) \
		HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_slow.lib HANDOFF_LIBRARY=$(DESIGN_NAME)_shift_slow \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/liberty_shift_slow.log && \
		HANDOFF_LIBS="$(FAST_LIBS)" HANDOFF_SDC=$(SHIFT_SDC) \
		HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_fast.lib HANDOFF_LIBRARY=$(DESIGN_NAME)_shift_fast \
		$(HANDOFF_RUN) 2>&1 | tee $(HANDOFF_WORK)/liberty_shift_fast.log || exit 1; \
	fi

	if [ "$(HANDOFF_TECH)" = 1 ]; then \
		grep -qF "\"def_sha256\": \"$$(sha256sum < $(RESULTS)/6_final.def | cut -d ' ' -f 1)\"" $(TECH_DIR)/correlation.json || \
			{ echo "handoff: $(TECH_DIR)/correlation.json is not from $(RESULTS)/6_final.def (make check-rc)"; exit 1; }; \
		grep -qF "$(REPORTS)/stage_6_final.rpt" $(TECH_DIR)/stage_slack.json || \
			{ echo "handoff: $(TECH_DIR)/stage_slack.json is not from $(REPORTS) (make check-margins)"; exit 1; }; \
		test -f $(TECH_DIR)/stage_check.json || { echo "handoff: no $(TECH_DIR)/stage_check.json"; exit 1; }; \
		mkdir -p $(HANDOFF_DIR)/tech; \
		find $(TECH_DIR) -maxdepth 1 -type f ! -name '.*' -exec cp {} $(HANDOFF_DIR)/tech/ \; ; \
	fi

	for view in $(HANDOFF_VIEWS); do \
		[ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: $$view is missing or empty"; exit 1; }; \
	done
	touch $@

# TIMING TRIAGE
# The flow's path reports of the final layout, every endpoint of each scene,
# grouped with the sign-off run's by path class and unit pair.
TRIAGE_SIGNOFF ?= $(BUILD)/signoff/run
TRIAGE_ROWS    ?= 12

triage:
	PROJECT_ROOT=$(CURDIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) TRIAGE_ODB=$(RESULTS)/6_final.odb \
	TRIAGE_SPEF=$(RESULTS)/6_final.spef TRIAGE_DIR=$(REPORTS)/triage TRIAGE_PATH_COUNT=100000 \
	$(PNR_RUN) flow/triage_paths.tcl > $(REPORTS)/triage.log 2>&1 || { tail -n 3 $(REPORTS)/triage.log; exit 1; }
	python3 scripts/timing_triage.py --flow $(addprefix $(REPORTS)/triage/,slow_max.rpt shift_slow_max.rpt \
		fast_min.rpt shift_fast_min.rpt) --signoff $(TRIAGE_SIGNOFF) --rows $(TRIAGE_ROWS) \
		--csv $(REPORTS)/triage.csv | tee $(REPORTS)/triage.txt

# COMMITTED VIEWS
# The views that chip integration reads are kept in handoff/, and the
# sign-off run holds them equal to a fresh build. make handoff-views copies
# the built ones there for a commit.
.PHONY: handoff-views check-model triage stage-paths
HANDOFF_COMMITTED = $(addprefix $(DESIGN_NAME),.lef _slow.lib _fast.lib _func.sdc _shift.sdc _pins.txt \
	$(if $(filter 1,$(HANDOFF_SHIFT_VIEWS)),_shift_slow.lib _shift_fast.lib))

HANDOFF_VIEWS_DIR ?= handoff

handoff-views: handoff
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) $(HANDOFF_VIEWS_DIR)/

# TIMING MODEL CHECK
# The hand-off netlist is timed flat with its extraction, and each timing
# view in a wrapper of one instance, under the functional constraints: setup
# at the slow corner, hold at the fast one, each corner in sessions of its
# own. The typical corner gives the clock insertion alone. A view can be
# swapped for a damaged copy through MODEL_CHECK_SLOW_LIB or
# MODEL_CHECK_FAST_LIB.
MODEL_CHECK_DIR          ?= $(BUILD)/model_check
MODEL_CHECK_SLOW_LIB     ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib
MODEL_CHECK_FAST_LIB     ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib
MODEL_CHECK_TYPICAL_LIBS  = $(subst _SS_nldm_,_TT_nldm_,$(call slow_libs,LVT) $(call slow_libs,SLVT)) $(SRAM_LIB)
MODEL_CHECK_RESULTS       = wrapper.v model_check.rpt $(addsuffix .txt,flat_slow view_slow flat_fast view_fast flat_typical)

model_check_session = MODEL_SDC=$(FUNC_SDC) MODEL_CELL=$(DESIGN_NAME) MODEL_CLOCK_REPORT=flow/clock_report.tcl \
	MODEL_OUT=$(MODEL_CHECK_DIR)/$(1).txt $(PNR_RUN) flow/model_check.tcl > $(MODEL_CHECK_DIR)/$(1).log 2>&1 \
	|| { tail -n 3 $(MODEL_CHECK_DIR)/$(1).log; exit 1; }
model_check_flat = MODEL_LEFS="$(TECH_LEF) $(call cell_lef,LVT) $(call cell_lef,SLVT) $(SRAM_LEF)" \
	MODEL_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v MODEL_TOP=$(DESIGN_NAME) \
	MODEL_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME).spef MODEL_LATENCY= $(call model_check_session,flat_$(1))
model_check_view = MODEL_LEFS="$(TECH_LEF) $(HANDOFF_DIR)/$(DESIGN_NAME).lef" \
	MODEL_NETLIST=$(MODEL_CHECK_DIR)/wrapper.v MODEL_TOP=$(DESIGN_NAME)_wrapper \
	MODEL_SPEF= MODEL_LATENCY=$(MODEL_CHECK_DIR)/flat_$(1).txt $(call model_check_session,view_$(1))

check-model:
	mkdir -p $(MODEL_CHECK_DIR)
	rm -f $(addprefix $(MODEL_CHECK_DIR)/,$(MODEL_CHECK_RESULTS))
	python3 scripts/model_check.py wrapper --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
		--cell $(DESIGN_NAME) --out $(MODEL_CHECK_DIR)/wrapper.v
	MODEL_LIBS="$(SLOW_LIBS)" MODEL_SIDE=setup $(call model_check_flat,slow)
	MODEL_LIBS="$(SLOW_LIBS) $(MODEL_CHECK_SLOW_LIB)" MODEL_SIDE=setup $(call model_check_view,slow)
	MODEL_LIBS="$(FAST_LIBS)" MODEL_SIDE=hold $(call model_check_flat,fast)
	MODEL_LIBS="$(FAST_LIBS) $(MODEL_CHECK_FAST_LIB)" MODEL_SIDE=hold $(call model_check_view,fast)
	MODEL_LIBS="$(MODEL_CHECK_TYPICAL_LIBS)" MODEL_SIDE= $(call model_check_flat,typical)
	python3 scripts/model_check.py compare --report $(MODEL_CHECK_DIR)/model_check.rpt \
		--slow-flat $(MODEL_CHECK_DIR)/flat_slow.txt --slow-view $(MODEL_CHECK_DIR)/view_slow.txt \
		--slow-lib $(MODEL_CHECK_SLOW_LIB) --fast-flat $(MODEL_CHECK_DIR)/flat_fast.txt \
		--fast-view $(MODEL_CHECK_DIR)/view_fast.txt --fast-lib $(MODEL_CHECK_FAST_LIB) \
		--typical-flat $(MODEL_CHECK_DIR)/flat_typical.txt

# ECO
# Release 1.3 is a functional ECO on the routed database of release 1.2, whose
# RTL, constraints and flow stay frozen, so that make still rebuilds that
# database. The patches in eco/ are applied to copies of the RTL and the
# testbench, and the patched RTL is synthesized alone as the reference.
ECO_DIR       ?= $(BUILD)/eco
ECO_SRC        = $(ECO_DIR)/src
ECO_SYNTH_DIR ?= $(ECO_DIR)/synth
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PATCHES    = eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-synth eco-bench

eco-src: $(ECO_SRC)/.done

$(ECO_SRC)/.inputs: FORCE
	$(call stamp,$(RTL_FILES) tb/rfc_tb.sv $(ECO_PATCHES),)

# Copies in folder $(1) with the patches $(2) applied. Their design
# description is that of the base with the copies in place of the RTL and the
# testbench.
define patched_copies
rm -rf $(1)/rtl $(1)/tb $@
cp -r rtl tb $(1)/
for patch in $(2); do \
	patch -p1 --no-backup-if-mismatch --quiet -d $(1) < $$patch || exit 1; \
done
python3 -c 'import json, sys; design = json.load(open("design.json")); \
	copy = lambda name: sys.argv[1] + "/" + name if name.startswith(("rtl/", "tb/")) else name; \
	design["files"] = [copy(name) for name in design["files"]]; \
	design["bench"]["files"] = [copy(name) for name in design["bench"]["files"]]; \
	json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1)
touch $@
endef

$(ECO_SRC)/.done: $(ECO_SRC)/.inputs design.json
	$(call patched_copies,$(ECO_SRC),$(ECO_PATCHES))

eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ECO LAYOUT
# The stage starts from the routed database of the base before filler cells.
# The cones of the changed registers are copied from the reference into the
# netlist of that database, the router takes the edited netlist on, and the
# flow's own final stages then fill, extract and write the DEF and the GDS.
ECO_FLOW_DIR  ?= $(ECO_DIR)/flow
ECO_WORK       = $(ECO_DIR)/work
ECO_RESULTS    = $(CURDIR)/$(ECO_FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
ECO_REPORTS    = $(CURDIR)/$(ECO_FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/base
ECO_LOGS       = $(CURDIR)/$(ECO_FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base
ECO_REGISTERS  = u_tag.ev_stall
ECO_PORTS      = apb_prdata[0] apb_prdata[1]
ECO_FILLERS    = $(shell cat $(TECH_DIR)/fillers.txt) $(patsubst %_L,%_SL,$(shell cat $(TECH_DIR)/fillers.txt))
ECO_HOLD_MARGIN ?=

ECO_RUN = PROJECT_ROOT=$(CURDIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" \
	FUNC_SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) LAYER_PARASITICS_FILE=$(TECH_DIR)/rc.tcl \
	STAGE_MARGINS_FILE=$(TECH_DIR)/margins.tcl RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	FILL_CELLS="$(ECO_FILLERS)" ECO_HOLD_BUFFER=$$(head -n 1 $(TECH_DIR)/hold_buffers.txt) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPORTS_DIR=$(ECO_REPORTS) ECO_OUT_DIR=$(ECO_RESULTS) \
	PNR_ECO_NETLIST_TCL=$(PNR_ECO_NETLIST_TCL) $(PNR_RUN)

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR) \
	PROJECT_ROOT=$(CURDIR) SYNTH_NETLIST=$(abspath $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v) \
	TECH_DIR=$(abspath $(TECH_DIR)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN_DIR)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" MAKE_TRACKS=$(abspath $(TECH_DIR))/tracks.tcl

.PHONY: eco eco-layout

$(ECO_WORK)/.inputs: FORCE
	$(call stamp,$(RESULTS)/5_2_route.odb $(RESULTS)/5_route.sdc $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v scripts/eco_netlist.py \
		flow/eco_start.tcl flow/eco_load.tcl flow/eco.tcl flow/eco_finish.tcl flow/modes.tcl flow/final_report_post.tcl flow/hold_buffers.tcl \
		flow/stage_report.tcl $(PNR_ECO_NETLIST_TCL) $(TECH_DIR)/*.tcl $(TECH_DIR)/*.txt,$(ECO_HOLD_MARGIN))

$(ECO_WORK)/.done: $(ECO_WORK)/.inputs
	rm -rf $(ECO_FLOW_DIR) $(ECO_WORK)/eco.v $@
	mkdir -p $(ECO_WORK) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START_ODB=$(RESULTS)/5_2_route.odb ECO_START_NETLIST=$(ECO_WORK)/start.v ECO_START_DEF=$(ECO_WORK)/start.def \
	$(PNR_RUN) flow/eco_start.tcl 2>&1 | tee $(ECO_LOGS)/eco_start.log
	python3 scripts/eco_netlist.py --base $(ECO_WORK)/start.v --reference $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v \
		$(addprefix --register ,$(ECO_REGISTERS)) $(foreach port,$(ECO_PORTS),--output-port '$(port)') \
		--out $(ECO_WORK)/eco.v --report $(ECO_WORK)/eco.json 2>&1 | tee $(ECO_LOGS)/eco_netlist.log
	ECO_START_ODB=$(RESULTS)/5_2_route.odb ECO_NETLIST=$(ECO_WORK)/eco.v $(ECO_RUN) flow/eco.tcl \
		2>&1 | tee $(ECO_LOGS)/eco_1_edit.log
	ECO_REGISTERS="$$(python3 -c 'import json, sys; print(" ".join("{" + r["flop"] + "}" for r in json.load(open(sys.argv[1]))["registers"]))' $(ECO_WORK)/eco.json)" \
	$(ECO_RUN) flow/eco_finish.tcl 2>&1 | tee $(ECO_LOGS)/eco_2_finish.log
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds
	touch $@

eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_WORK)/.done

eco: eco-layout
	$(MAKE) --no-print-directory check-clock FLOW_DIR=$(ECO_FLOW_DIR) CHECK_STAGE=6_final

# ECO CHECKS AND VIEWS
# The own checks and the hand-off of the ECO layout, each in folders of its
# own. The scan chains and the technology set-up are those of the base.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_CHECKS = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
	HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TECH=0 HANDOFF_CHAINS=$(RESULTS)/4_scan_chains.json \
	MODEL_CHECK_DIR=$(ECO_DIR)/model_check DESIGN_JSON=$(ECO_SRC)/design.json

.PHONY: eco-eq eco-scan-sim eco-xprop eco-handoff eco-views eco-model

eco-eq: eco-src
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(ECO_RESULTS)/6_final.v SYNTH_DIR=$(ECO_SYNTH_DIR) EQ_RTL=$(ECO_SRC)/rtl \
		EQ_WORK=$(ECO_DIR)/equivalence

eco-scan-sim:
	$(ECO_CHECKS) scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/4_scan_chains.json

eco-xprop: eco-src
	$(ECO_CHECKS) xprop XPROP_NETLIST=$(ECO_RESULTS)/6_final.v

eco-handoff:
	$(ECO_CHECKS) handoff

eco-views:
	$(ECO_CHECKS) handoff-views HANDOFF_VIEWS_DIR=handoff/eco

eco-model:
	$(ECO_CHECKS) check-model

eco-bench: eco-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_SRC)/design.json BENCH_DIR=$(ECO_DIR)/bench

# REVISION 3
# Revision 3 is revision 2 with the patches below applied on top, again to
# copies, and with the shift constraints that time scan_en.
REVISION3_DIR       ?= $(BUILD)/revision3
REVISION3_SRC        = $(REVISION3_DIR)/src
REVISION3_SYNTH_DIR ?= $(REVISION3_DIR)/synth
REVISION3_RTL_FILES  = $(addprefix $(REVISION3_SRC)/,$(RTL_FILES))
REVISION3_PATCHES    = eco/revision3_rtl.patch eco/revision3_tb.patch
REVISION3_SHIFT_SDC  = constraints/rfc_shift.sdc

.PHONY: revision3-src revision3-synth revision3-bench

revision3-src: $(REVISION3_SRC)/.done

$(REVISION3_SRC)/.inputs: FORCE
	$(call stamp,$(RTL_FILES) tb/rfc_tb.sv $(ECO_PATCHES) $(REVISION3_PATCHES),)

$(REVISION3_SRC)/.done: $(REVISION3_SRC)/.inputs design.json
	$(call patched_copies,$(REVISION3_SRC),$(ECO_PATCHES) $(REVISION3_PATCHES))

revision3-synth: revision3-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVISION3_SYNTH_DIR) RTL_FILES="$(REVISION3_RTL_FILES)"

revision3-bench: revision3-src
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(REVISION3_SRC)/design.json BENCH_DIR=$(REVISION3_DIR)/bench

# COMPACT DERIVATIVE
# Revision 3 in the smaller slot of the chip floorplan. It takes the copies
# of revision 3 and their synthesis, and a technology set-up that the same
# script generates into a folder of its own, so that its records stay apart
# from the base's. Only the floorplan's parameters and the flow settings that
# follow from them differ from the base (Crailsheim-RFC specification,
# Compact derivative).
COMPACT_DIR      ?= $(BUILD)/compact
COMPACT_RESULTS   = $(CURDIR)/$(COMPACT_DIR)/flow/results/asap7/$(DESIGN_NAME)/base
COMPACT_SLOT      = 210.0 252.0
COMPACT_CHANNEL   = 10
COMPACT_STRIP     = 25
COMPACT_NORTH     = 16
COMPACT_PLACED    = 0.72
COMPACT_FLOORPLAN = --slot $(COMPACT_SLOT) --channel $(COMPACT_CHANNEL) --east-strip $(COMPACT_STRIP) \
	--north-extend $(COMPACT_NORTH)
COMPACT_RC_LISTED = M7:capacitance
# Two sites of padding on each side of every cell in global placement. The
# band's middle was twice as congested with revision 3 as with revision 2
# (1,120 gcell edges over the adjusted capacity after the global-route repair
# against 499), and its worst paths lost 84 ps to the global routes.
COMPACT_SETTINGS ?= PLACE_DENSITY=0.60 KEEP_PORT_BUFFERS=1 SHIFT_SDC_FILE=$(CURDIR)/$(REVISION3_SHIFT_SDC) \
	CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=2
COMPACT_CHECK_FLOORPLAN = --slot $(COMPACT_SLOT) --start-utilization 0.58 0.62 --placed-utilization $(COMPACT_PLACED) \
	--east-strip $(COMPACT_STRIP) --north-extend $(COMPACT_NORTH)

COMPACT_MAKE = $(MAKE) --no-print-directory TECH_DIR=$(COMPACT_DIR)/tech SYNTH_DIR=$(REVISION3_SYNTH_DIR) \
	FLOORPLAN_DIR=$(COMPACT_DIR)/floorplan FLOW_DIR=$(COMPACT_DIR)/flow RTL_FILES="$(REVISION3_RTL_FILES)" \
	SHIFT_SDC=$(REVISION3_SHIFT_SDC) HANDOFF_SHIFT_VIEWS=1 \
	FLOORPLAN_ARGS="$(COMPACT_FLOORPLAN)" FLOW_SETTINGS="$(COMPACT_SETTINGS)" \
	CHECK_FLOORPLAN_ARGS="$(COMPACT_CHECK_FLOORPLAN)" CHECK_COUNTS_ARGS="--utilization $(COMPACT_PLACED)" \
	CHECKS_DIR=$(COMPACT_DIR)/checks HANDOFF_DIR=$(COMPACT_DIR)/handoff MODEL_CHECK_DIR=$(COMPACT_DIR)/model_check \
	DESIGN_JSON=$(REVISION3_SRC)/design.json EQ_RTL=$(REVISION3_SRC)/rtl EQ_WORK=$(COMPACT_DIR)/equivalence

.PHONY: compact compact-floorplan compact-place compact-cts compact-route compact-checks compact-scan-sim \
	compact-xprop compact-eq compact-rc compact-rc-listed compact-grt compact-margins compact-handoff compact-views compact-model compact-picture

compact-floorplan: revision3-src
	$(COMPACT_MAKE) floorplan

compact-place: revision3-src
	$(COMPACT_MAKE) place
	$(COMPACT_MAKE) check-floorplan CHECK_STAGE=3_place

compact-cts: revision3-src
	$(COMPACT_MAKE) cts

compact-route: revision3-src
	$(COMPACT_MAKE) route

compact: revision3-src
	$(COMPACT_MAKE) gds

# Checks of the floorplan and the counts after placement, as for the base,
# against the derivative's own targets.
compact-checks:
	$(COMPACT_MAKE) check-floorplan CHECK_STAGE=3_place
	$(COMPACT_MAKE) check-counts CHECK_STAGE=3_place

compact-scan-sim:
	$(COMPACT_MAKE) scan-sim SCAN_NETLIST=$(COMPACT_RESULTS)/6_final.v SCAN_CHAINS=$(COMPACT_RESULTS)/4_scan_chains.json

compact-xprop: revision3-src
	$(COMPACT_MAKE) xprop XPROP_NETLIST=$(COMPACT_RESULTS)/6_final.v

compact-eq: revision3-src
	$(COMPACT_MAKE) eq EQ_NETLIST=$(COMPACT_RESULTS)/6_final.v

compact-rc:
	$(COMPACT_MAKE) check-rc RC_LISTED="$(COMPACT_RC_LISTED)" GRT_LISTED=1

compact-rc-listed:
	$(COMPACT_MAKE) check-rc-listed RC_LISTED="$(COMPACT_RC_LISTED)"

compact-grt:
	$(COMPACT_MAKE) check-grt

compact-margins:
	$(COMPACT_MAKE) check-margins GRT_LISTED=1

compact-handoff:
	$(COMPACT_MAKE) handoff

compact-views:
	$(COMPACT_MAKE) handoff-views HANDOFF_VIEWS_DIR=handoff/compact

compact-model:
	$(COMPACT_MAKE) check-model

compact-picture:
	$(COMPACT_MAKE) picture CHECK_STAGE=6_final BUILD=$(COMPACT_DIR)

# SIGN-OFF
signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	TECH_DIR=$(TECH_DIR) HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/signoff.sh

# VERIFICATION
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

eq: $(EQ_NETLIST)
	$(EQ_RUN)

eq-placed:
	$(MAKE) --no-print-directory eq EQ_NETLIST=$(RESULTS)/3_place.v

# The share of cycles in which each bank reads, drains and clocks its macros,
# from the sustained workload on the RTL.
activity:
	$(ACTIVITY_SIMULATOR)
	python3 scripts/bank_activity.py $(ACTIVITY_DIR)/workload.log

bench-sim:
	$(BENCH_PREPARE)
	$(BENCH_SIMULATOR)

bench:
	$(BENCH_PREPARE)
	$(BENCH_SIMULATOR)
	$(BENCH_VERILATOR)

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model/model.mk is missing"
	@exit 1
endif
