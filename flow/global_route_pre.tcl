# REPAIR MARGINS
source $::env(STAGE_MARGINS_FILE)
# The stage's margin is negative, because global routes estimate long nets
# slower than they route. The repair still aims at 0, since below 0 it ends
# early and leaves paths as they are.
set ::env(SETUP_SLACK_MARGIN) [expr { max(0, $setup_margin_grt) }]
set ::env(HOLD_SLACK_MARGIN) $hold_margin

# CLOCK LAYERS
set_routing_layers -clock M6-M7
