# The stage has just read the kit's wire values, so ours are read again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report_stage 3_5_place_dp
source $::env(PROJECT_ROOT)/flow/report_units.tcl

# TIMING BY UNIT
proc unit_of { pin } {
  set name [string map {\\ ""} [get_full_name $pin]]
  set slash [string last / $name]
  if { $slash < 0 } {
    return port
  }
  set inst [string range $name 0 [expr { $slash - 1 }]]
  if { [string first . $inst] < 0 } {
    return top
  }
  return [regsub {\[[0-9]+\]$} [lindex [split $inst .] 0] {[*]}]
}

set worst {}
set count {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
    dict set worst $key $slack
  }
  dict incr count $key
}

set rows {}
dict for {key slack} $worst {
  lappend rows [list $key $slack [dict get $count $key]]
}
set report [open $::env(REPORTS_DIR)/3_5_paths_by_unit.rpt w]
puts $report [format "%-36s %10s %8s" "start unit -> end unit" "worst ps" "paths"]
foreach row [lsort -real -index 1 $rows] {
  puts $report [format "%-36s %10.1f %8d" {*}$row]
}
close $report

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_5_worst_paths.rpt
report_worst_slack -max
report_tns

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
