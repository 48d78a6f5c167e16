foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
if { $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

source $::env(PROJECT_ROOT)/flow/clock_report.tcl
puts [join $clock_lines "\n"]

# LIMITS
set failures {}
if { $clock_insertion > $::env(CHECK_INSERTION_PS) } {
  lappend failures [format "insertion %.1f ps exceeds %s ps" $clock_insertion $::env(CHECK_INSERTION_PS)]
}
if { $clock_skew > $::env(CHECK_SKEW_PS) } {
  lappend failures [format "skew %.1f ps exceeds %s ps" $clock_skew $::env(CHECK_SKEW_PS)]
}
set macros [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] { $inst isBlock }] 1]]
if { [llength $sram_arrivals] != $macros } {
  lappend failures "[llength $sram_arrivals] of $macros SRAM clock pins are clocked by clk"
}
if { $sram_gated_pins != $macros } {
  lappend failures "$sram_gated_pins of $macros SRAM clock pins are behind a clock gate"
}
if { [llength $gate_setup] != [llength $sram_gates] || [llength $gate_hold] != [llength $sram_gates] } {
  lappend failures "[llength $gate_setup] setup and [llength $gate_hold] hold checks on [llength $sram_gates] SRAM gate enables"
} elseif { [llength $sram_gates] && ([tcl::mathfunc::min {*}$gate_setup] < 0 || [tcl::mathfunc::min {*}$gate_hold] < 0) } {
  lappend failures "an SRAM gate enable misses its setup or hold check"
}
if { [llength $clock_unclocked] } {
  lappend failures "[llength $clock_unclocked] register or SRAM clock pins have no clock"
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join $clock_lines "\n"]
foreach failure $failures {
  puts $report "FAILED $failure"
}
close $report
if { [llength $failures] } {
  foreach failure $failures {
    puts "clock check: FAILED $failure"
  }
  exit 1
}
puts "clock check: passed"
