source $::env(STAGE_MARGINS_FILE)
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
