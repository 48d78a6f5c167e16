# REPAIR ON EXTRACTED ROUTES
# Hold lost up to 9 ps from global to detailed routing, and the SRAM data
# inputs then missed by a picosecond at sign-off. Both modes are therefore
# repaired once more on the extracted routes. The stage sets no dont-use
# list of its own, and without one the repair took the kit's barred delay
# cells.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_ROOT)/flow/modes.tcl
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
