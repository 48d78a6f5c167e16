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

# SRAM CLOCK GATES
# Each SRAM clock pin must be behind a clock gate, whose enable is checked
# against the rising edge at the gate's clock pin. The worst slack of each
# gate's enable is taken over the corners loaded.
set sram_gates {}
set sram_gated_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set gate ""
  set net [[$inst findITerm clk] getNet]
  while { $net ne "NULL" && $gate eq "" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set gate [$driver getName]
    } elseif { [regexp {^(BUF|INV)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if { $gate ne "" } {
    incr sram_gated_pins
    if { $gate ni $sram_gates } {
      lappend sram_gates $gate
    }
  }
}
set gate_setup {}
set gate_hold {}
foreach gate $sram_gates {
  set pin [get_pins "$gate/ENA"]
  foreach {delay slacks} {max gate_setup min gate_hold} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    if { [llength $paths] } {
      lappend $slacks [get_property [lindex $paths 0] slack]
    }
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
lappend clock_lines [format "SRAM clock gates %d, SRAM clock pins behind them %d" [llength $sram_gates] $sram_gated_pins]
if { [llength $gate_setup] } {
  lappend clock_lines [format "SRAM gate enables: setup slack %.1f to %.1f ps, hold slack %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$gate_setup] [tcl::mathfunc::max {*}$gate_setup] \
    [tcl::mathfunc::min {*}$gate_hold] [tcl::mathfunc::max {*}$gate_hold]]
}
foreach pin [lrange $clock_unclocked 0 9] {
  lappend clock_lines "unclocked: $pin"
}
