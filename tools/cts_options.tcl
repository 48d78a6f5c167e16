# The slew aim is for register clock pins at the slow corner, where 60 ps
# keeps the typical corner well inside its limit.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -max_skew $::env(CLOCK_MAX_SKEW) -max_slew 60"
