source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# The clock model stands until the tree is built; the stage's constraints
# carry it to placement.
source $::env(PROJECT_ROOT)/flow/clock_model.tcl
clock_model_set $clock_model_latency

set report_stage 2_1_floorplan
source $::env(PROJECT_ROOT)/flow/report_units.tcl
