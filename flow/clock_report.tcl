# CLOCK SINKS OF CLK
# Every register clock pin and every SRAM clock pin counts as a sink. The
# clock gates are left out, since the registers behind them are counted.
# Arrivals are the latest rising ones at the slow corner, derates included.
set clock_sinks {}
set clock_unclocked {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set cell [get_property [get_property $pin instance] ref_name]
  if { [string match ICG* $cell] } {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] == 0 } {
    lappend clock_unclocked [get_full_name $pin]
    continue
  }
  if { "clk" ni $clocks } {
    continue
  }
  lappend clock_sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise] $cell]
}

set clock_sorted [lsort -real -index 1 $clock_sinks]
set clock_first [lindex $clock_sorted 0]
set clock_last [lindex $clock_sorted end]
set clock_insertion [lindex $clock_last 1]
set clock_skew [expr { $clock_insertion - [lindex $clock_first 1] }]
set sram_arrivals {}
foreach sink $clock_sinks {
  if { [lindex $sink 2] eq "fakeram_256x128" } {
    lappend sram_arrivals [lindex $sink 1]
  }
}

# REPORT
set clock_lines {}
lappend clock_lines [format "clk sinks %d (SRAM clock pins %d), unclocked clock pins %d" \
  [llength $clock_sinks] [llength $sram_arrivals] [llength $clock_unclocked]]
lappend clock_lines [format "insertion %.1f ps at %s" $clock_insertion [lindex $clock_last 0]]
lappend clock_lines [format "earliest  %.1f ps at %s" [lindex $clock_first 1] [lindex $clock_first 0]]
lappend clock_lines [format "skew      %.1f ps" $clock_skew]
if { [llength $sram_arrivals] } {
  lappend clock_lines [format "SRAM clock pins from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
}
foreach pin [lrange $clock_unclocked 0 9] {
  lappend clock_lines "unclocked: $pin"
}
