source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

set report_stage 2_1_floorplan
source $::env(PROJECT_ROOT)/flow/report_units.tcl
