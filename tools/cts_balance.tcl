repair_clock_tree -max_skew $::env(CLOCK_MAX_SKEW) -no_timing
