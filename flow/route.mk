# CLOCK TREE
# The clock buffers come from the technology set-up. The skew bound leaves
# part of the 80 ps budget to the SRAM branches, which join after the
# build, and to routing.
CLOCK_BUFFERS            = $(CTS_BUF_LIST)
export CLOCK_ROOT_BUFFER = $(lastword $(CLOCK_BUFFERS))
export CLOCK_MAX_SKEW    = 40
export SRAM_CLOCK_GATE   = ICGx8DC_ASAP7_75t_SL
export CTS_ARGS          = -buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER) -tree_buf $(CLOCK_ROOT_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE          = $(PROJECT_ROOT)/constraints/rfc_func.sdc
export SHIFT_SDC_FILE         = $(PROJECT_ROOT)/constraints/release_1.2/rfc_shift.sdc
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/cts_pre.tcl
export SCAN_CHAINS_TREE_FILE  = $(RESULTS_DIR)/4_scan_chains.json
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_post.tcl

# GLOBAL ROUTING
# The stage's own repair runs before any hook can read the constraints on the
# global routes, so it is skipped and the post hook repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_ROOT)/flow/global_route_post.tcl

# DETAILED ROUTING
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/detail_route_post.tcl

# FINISHING
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report_post.tcl
