# REPAIR MARGINS
source $::env(STAGE_MARGINS_FILE)
set ::env(SETUP_SLACK_MARGIN) $setup_margin_grt
set ::env(HOLD_SLACK_MARGIN) $hold_margin

# CLOCK LAYERS
set_routing_layers -clock M6-M7
