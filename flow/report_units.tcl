set block [ord::get_db_block]

# UNIT OF EACH CELL
# Flops and clock gates carry their unit in their name. Synthesis and
# repair name other cells freely, so each of those goes to the unit of the
# first named cell found in its fanout cone. Cells that only drive ports
# stay with the top level.
set unit_of {}
set queue {}
set cells 0
set macros 0
set cell_area 0
set macro_area 0
set vt_counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set area [expr { double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
  if { [$inst isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  dict incr vt_counts [regsub {^.*_ASAP7_75t_} $master ""]
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^(u_[a-z_]+)(\[[0-9]+\])?\.} $name -> unit index] } {
    dict set unit_of $inst [expr { $index eq "" ? $unit : "$unit\[*\]" }]
    lappend queue $inst
  }
}

while { [llength $queue] } {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if { [$driver isOutputSignal] && ![dict exists $unit_of $source] && ![$source isBlock] } {
          dict set unit_of $source $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  dict incr counts [expr { [dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "top" }]
}

# REPORT
set report [open $::env(REPORTS_DIR)/units_$report_stage.rpt w]
foreach channel [list stdout $report] {
  puts $channel "Standard cells by unit at $report_stage (taps, fill and decap left out)"
  foreach unit [lsort [dict keys $counts]] {
    puts $channel [format "  %-16s %7d" $unit [dict get $counts $unit]]
  }
  puts $channel [format "  %-16s %7d" total $cells]
  puts $channel [format "  %-16s %7d" macros $macros]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  puts $channel [format "  cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] [expr { $core_area / $dbu / $dbu }] \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
  dict for {vt count} $vt_counts {
    puts $channel [format "  Vt %-13s %7d  %5.1f%%" $vt $count [expr { 100.0 * $count / max(1, $cells) }]]
  }
}
close $report
