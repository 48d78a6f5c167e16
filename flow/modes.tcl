# SIGN-OFF MODES
# The functional constraints hold the scan inputs constant, so the paths
# from scan_in to the first flop of each chain exist in shift mode alone.
# Both modes are therefore timed, each at the slow and the fast corner. The
# port budgets follow the mean arrival of the built tree, so the files are
# read afresh once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
