SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr

# SYNTHESIS
# LVT comes first, so flops, clock gates and clock buffers are LVT and the
# units are those of the LVT files. The SRAM view must come last.
SYNTH_VT        ?= LVT
SYNTH_LIB_FILES  = $(foreach vt,$(SYNTH_VT),$(call slow_libs,$(vt))) $(SRAM_LIB)
SYNTH_LEF_FILES  = $(TECH_LEF) $(foreach vt,$(SYNTH_VT),$(call cell_lef,$(vt))) $(SRAM_LEF)

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/.inputs
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_LEFS="$(SYNTH_LEF_FILES)" \
	DONT_USE_FILE=$(SYNTH_DONT_USE) RTL_FILES="$(RTL_FILES)" ENTRIES=$(ENTRIES) \
	SDC_FILE=$(FUNC_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# PLACE AND ROUTE
# The flow runs every stage with this executable, and the flow checks and
# reports run in it too, since only it reads the databases that it writes.
PNR_RUN = $(PNR_EXE) -exit -threads $(THREADS)

# Every file that the layout tool writes starts with a line naming the tool
# and its version. The hand-off views leave it out, so that they rebuild
# equal.
PNR_STAMP_LINE = *generated-by:*

# The tree builder's skew bound and slew aim, the balancing after the SRAM
# branches join the tree, the repair on extracted routes and the scope of the
# repairs after placement are options and commands of the router's own.
export PNR_CTS_PRE_TCL    = $(CURDIR)/tools/cts_options.tcl
export PNR_CTS_POST_TCL   = $(CURDIR)/tools/cts_balance.tcl
export PNR_ROUTE_POST_TCL = $(CURDIR)/tools/route_repair.tcl
export PNR_REPAIR_TCL     = $(CURDIR)/tools/repair_options.tcl

# The functional ECO takes its edited netlist on with the router's own netlist
# change, which keeps the cells that still serve.
export PNR_ECO_NETLIST_TCL = $(CURDIR)/tools/eco_netlist.tcl

# PLACEMENT DRAWS
# PLACE_DRAW=N places with another seed of the placer, for the spread of the
# stage losses over several layouts of one flow. Unset, the placer's own seed.
ifneq ($(PLACE_DRAW),)
export GLOBAL_PLACEMENT_ARGS = -random_seed $(PLACE_DRAW)
endif

# EQUIVALENCE
EQ_NETLIST ?= $(SYNTH_DIR)/$(DESIGN_NAME).v
EQ_RTL  ?= rtl
EQ_WORK ?= $(BUILD)/eqcheck
EQ_RUN = python3 tools/eqcheck/prove.py $(EQ_NETLIST) --stages $(SYNTH_DIR)/stages --rtl $(EQ_RTL) --work $(EQ_WORK) \
	--threads 4 $(if $(ENTRIES),--entries $(ENTRIES))

# TESTBENCH
# The runs are those of the design description, each with the core clock
# period appended as the sign-off runs them. Each simulator builds the
# bench once. A run passes only if its last line is BENCH PASS, since a run
# can end with status 0 after an error message. Verilator's own report after
# $finish (lines that begin with a dash) does not count.
BENCH_DIR   ?= $(BUILD)/bench
DESIGN_JSON ?= design.json
BENCH_TOP   = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
	print(" ".join(design["files"] + ["sim/fakeram_256x128.sv", "sim/ICGx1_ASAP7_75t_L.sv"] + design["bench"]["files"]))')

define BENCH_PREPARE
mkdir -p $(BENCH_DIR)
printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
python3 -c 'import json; [print(run, "+period_ns=1.25") for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	> $(BENCH_DIR)/runs.txt
endef

define BENCH_SIMULATOR
rm -rf $(BENCH_DIR)/poppy
poppy batch --plain -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --lanes $(BENCH_DIR)/runs.txt \
	--out $(BENCH_DIR)/poppy -j 4 --timeout 300 > $(BENCH_DIR)/poppy.log 2>&1 || true
failed=0; row=0; \
while read -r arguments; do \
	last="$$(tail -n 1 $(BENCH_DIR)/poppy/rows/$$row/stdout 2>/dev/null)"; \
	status="$$(awk -v row=$$row '$$1 == row { print $$NF }' $(BENCH_DIR)/poppy/records.txt 2>/dev/null)"; \
	echo "poppy $$arguments: $$status, $$last"; \
	[ "$$status" = "status=0" ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	row=$$((row + 1)); \
done < $(BENCH_DIR)/runs.txt; \
[ $$failed -eq 0 ]
endef

define BENCH_VERILATOR
verilator --binary --timing -Wno-fatal -j $(THREADS) --output-split-cfuncs 1000 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	-o $(BENCH_TOP) -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator_build.log 2>&1
failed=0; row=0; \
while read -r arguments; do \
	log=$(BENCH_DIR)/verilator_$$row.log; \
	$(BENCH_DIR)/verilator/$(BENCH_TOP) $$arguments > $$log 2>&1 < /dev/null; status=$$?; \
	last="$$(grep -v '^- ' $$log | tail -n 1)"; \
	echo "verilator $$arguments: status=$$status, $$last"; \
	[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || failed=1; \
	row=$$((row + 1)); \
done < $(BENCH_DIR)/runs.txt; \
[ $$failed -eq 0 ]
endef

# BANK ACTIVITY
# The sustained workload in the simulator with the bank activity monitor
# bound into every bank (make activity).
ACTIVITY_DIR = $(BUILD)/activity

define ACTIVITY_SIMULATOR
mkdir -p $(ACTIVITY_DIR)
printf '%s\n' $(abspath $(BENCH_FILES) tests/activity/bank_activity.sv) > $(ACTIVITY_DIR)/files.f
poppy sim -f $(ACTIVITY_DIR)/files.f --top $(BENCH_TOP) +test=workload +period_ns=1.25 \
	> $(ACTIVITY_DIR)/workload.log 2>&1
endef

# TOOL CHECK
# CI stops at once when one of the tools that it runs is missing.
TOOL_COMMANDS = signoff $(SYNTH_EXE) $(PNR_EXE) poppy eqcheck verilator openroad
tools-present:
	@for command in $(TOOL_COMMANDS); do \
		command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
