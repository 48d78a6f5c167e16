# REPAIR ON GLOBAL ROUTES
# The port budgets take the mean clock arrival when the constraints are read.
# Read at the start of the stage, before any wire was estimated, they took a
# register that the global routes clock 18 ps after the mean at the fast
# corner (gate-6), and the hold repair then buffered the operand outputs for
# the difference (347 buffers). The stage's own repair is therefore skipped,
# and the repair runs here on constraints read once the global routes are
# estimated, as the route repair does on its extraction. The steps are the
# stage's own: design rules, placement legalized and routes mended, timing,
# again, antennas.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/modes.tcl
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
source $::env(PNR_REPAIR_TCL)
repair_timing_helper {*}$::repair_global_route_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

if { !$::env(SKIP_ANTENNA_REPAIR) && [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)]
     && $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ne "" } {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
}
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set report_stage 5_1_grt
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# CONGESTION
# The last incremental route, after the timing repair, writes the gcell edges
# that are still over their adjusted capacity.
set edges 0
set congestion_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
if { [file exists $congestion_file] } {
  set file [open $congestion_file]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr edges
    }
  }
  close $file
}
puts "5_1_grt: gcell edges over the adjusted capacity $edges"
set report [open $::env(REPORTS_DIR)/stage_5_1_grt.rpt a]
puts $report "gcell edges over the adjusted capacity $edges"
close $report
