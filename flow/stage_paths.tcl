# WORST ROUTED ENDPOINTS THROUGH THE STAGES
# Times the endpoints of STAGE_PATHS_ENDPOINTS (one pin or port a line) on the
# database of one stage, at the slow corner in functional mode, as that stage
# saw them: ideal clocks and placement wire estimates after placement,
# propagated clocks after the tree, global-route estimates after global
# routing, and the extracted routes at the end. The constraints are read after
# the parasitics, so the port budgets take the reference of those parasitics;
# STAGE_PATHS_SDC_FIRST=1 reads them before, as the global-route stage does.
# Writes the full path to each endpoint into STAGE_PATHS_REPORT.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_PATHS_ODB)

set kind $::env(STAGE_PATHS_KIND)
set ::clock_tree_built [expr { $kind ne "place" }]
set sdc_first [expr { [info exists ::env(STAGE_PATHS_SDC_FIRST)] && $::env(STAGE_PATHS_SDC_FIRST) }]
if { $sdc_first } {
  read_sdc $::env(FUNC_SDC_FILE)
}

switch $kind {
  place {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
  cts {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layers {M6 M5}
    estimate_parasitics -placement
  }
  grt {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layers {M6 M5}
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
    read_guides $::env(STAGE_PATHS_GUIDES)
    estimate_parasitics -global_routing
  }
  routed {
    read_spef $::env(STAGE_PATHS_SPEF)
  }
  default {
    error "stage paths: unknown stage kind $kind"
  }
}
if { !$sdc_first } {
  read_sdc $::env(FUNC_SDC_FILE)
}
if { $kind eq "routed" } {
  read_spef -corner slow $::env(STAGE_PATHS_SPEF)
}

puts [format "stage paths: %s worst setup slack %.1f ps (slow)" $kind [worst_slack -max -corner slow]]

# The routed stage chooses the endpoints when STAGE_PATHS_WORST gives a count.
if { [info exists ::env(STAGE_PATHS_WORST)] } {
  set ranked {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $::env(STAGE_PATHS_WORST) \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend ranked [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
  set file [open $::env(STAGE_PATHS_ENDPOINTS) w]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr { $::env(STAGE_PATHS_WORST) - 1 }]] {
    puts $file [lindex $entry 1]
  }
  close $file
}

set file [open $::env(STAGE_PATHS_ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file

set report [open $::env(STAGE_PATHS_REPORT) w]
puts $report [format "stage %s worst setup slack %.2f" $kind [worst_slack -max -corner slow]]
foreach name $endpoints {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  if { [llength $pins] != 1 } {
    error "stage paths: endpoint $name not found on $kind"
  }
  puts $report "=== endpoint $name"
  with_output_to_variable text {
    report_checks -to $pins -path_delay max -corner slow -format full_clock_expanded -digits 2 -fields {input_pins}
  }
  puts $report $text
}
close $report
