# REPAIR ON EXTRACTED ROUTES
# Hold lost up to 9 ps from global to detailed routing, and the SRAM data
# inputs then missed by a picosecond at sign-off. Both modes are therefore
# repaired once more on the extracted routes. The stage sets no dont-use
# list of its own, and without one the repair took the kit's barred delay
# cells.
#
# The port budgets take the mean clock arrival when the constraints are read.
# Read before the routes were extracted, they chose another reference than the
# final report does, and input ports that the repair saw at +10 ps missed hold
# by 5 ps in the final report. The extraction is therefore read first, as in
# the final report.
set_dont_use $::env(DONT_USE_CELLS)
set route_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $route_spef
read_spef $route_spef
source $::env(PROJECT_ROOT)/flow/modes.tcl
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $route_spef
}
source $::env(PNR_ROUTE_POST_TCL)

# ROUTER VIOLATIONS
set violations 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_file] } {
  set file [open $drc_file]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $file
}
puts "5_2_route: router violations $violations"
