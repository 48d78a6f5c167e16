define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(TRIAGE_ODB)

# MODES AND PARASITICS
# The extraction is read before the constraints as well, as in the final
# report, because the port budgets take the mean clock arrival when the
# constraints are read. The worst slacks then match the stage report.
read_spef $::env(TRIAGE_SPEF)
source $::env(PROJECT_ROOT)/flow/modes.tcl
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(TRIAGE_SPEF)
}

# PATH REPORTS
# Input pins are listed so that wire and cell delays show apart.
file mkdir $::env(TRIAGE_DIR)
foreach {scene delay} {slow max shift_slow max fast min shift_fast min} {
  report_checks -path_delay $delay -scenes $scene -group_path_count $::env(TRIAGE_PATH_COUNT) \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {input_pins slew capacitance fanout} > $::env(TRIAGE_DIR)/${scene}_$delay.rpt
  puts [format "triage: %s %s worst slack %.1f ps" $scene $delay [worst_slack -$delay -scene $scene]]
}
