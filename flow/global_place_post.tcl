set report_stage 3_3_place_gp
source $::env(PROJECT_ROOT)/flow/report_units.tcl

report_worst_slack -max
report_tns

# Only the router itself reads its database, so other tools take
# the DEF and the netlist.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
