source $::env(PROJECT_ROOT)/flow/modes.tcl

# PARASITICS BY SCENE
# The extraction is read for each scene on its own, so that hold at the
# fast corner is not timed with the annotation of another.
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set report_stage 6_final
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# HOLD BUFFERS
source $::env(PROJECT_ROOT)/flow/hold_buffers.tcl
set report [open $::env(REPORTS_DIR)/6_hold_buffers.rpt w]
puts $report [join $hold_lines "\n"]
close $report
