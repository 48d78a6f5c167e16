estimate_parasitics -global_routing

set report_stage 5_1_grt
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# CONGESTION
# The last incremental route writes the gcell edges that are still over
# their adjusted capacity.
set edges 0
set congestion_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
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
