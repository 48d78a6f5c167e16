export DESIGN_NAME     = rfc
export DESIGN_NICKNAME = rfc
export PLATFORM        = asap7

# SYNTHESIS
export VERILOG_FILES       = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/rfc_func.sdc

# LIBRARIES
# Timing is closed at SS and hold is met at FF. The SRAM has a typical view
# only, so the same file stands in both corners.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SRAM_LIB        = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# TECHNOLOGY SET-UP
# The generated file gives the clock, hold, filler and tap cells. Tracks and
# the dont-use list go on the command line, as the platform overwrites them.
include $(TECH_DIR)/techsetup.mk
export LAYER_PARASITICS_FILE = $(TECH_DIR)/rc.tcl
export STAGE_MARGINS_FILE    = $(TECH_DIR)/margins.tcl

# FLOORPLAN
# The generated file sets the outline, the macro, pin, tap and grid scripts
# and the halos.
include $(FLOORPLAN_DIR)/floorplan.mk
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan_post.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export SKIP_REPORT_METRICS           = 1
export SCAN_CHAINS_FILE              = $(RESULTS_DIR)/scan_chains.json
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/global_place_post.tcl
export POST_RESIZE_TCL               = $(PROJECT_ROOT)/flow/resize_post.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/detail_place_post.tcl

# CLOCK TREE, ROUTING AND FINISHING
include $(PROJECT_ROOT)/flow/route.mk
