source $::env(STAGE_MARGINS_FILE)

# SETUP REPAIR AT PLACEMENT
# Hold is left to the clock tree stage, where the clocks are propagated.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place -repair_tns 100 -verbose
report_worst_slack -max
report_tns
