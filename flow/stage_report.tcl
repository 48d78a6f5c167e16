set block [ord::get_db_block]

# CELLS
# The scan flops and clock gates are on the dont-use list so that repair
# adds none, and are not counted against it.
set cells 0
set slvt 0
set buffers 0
set barred 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  incr cells
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $master] && ![regexp {^(SDF|ICG)} $master] } {
      incr barred
      break
    }
  }
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
  if { [string match BUF* $master] } {
    incr buffers
  }
}

# TIMING
# Setup is judged at the slow corner and hold at the fast one.
set stage_lines {}
lappend stage_lines [format "setup WNS %.1f ps, TNS %.1f ps (slow)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
lappend stage_lines [format "hold WNS %.1f ps, TNS %.1f ps (fast); hold WNS %.1f ps (slow)" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] [worst_slack -min -corner slow]]
lappend stage_lines [format "shift hold WNS %.1f ps (fast), %.1f ps (slow)" \
  [worst_slack -min -corner shift_fast] [worst_slack -min -corner shift_slow]]
lappend stage_lines [format "standard cells %d (buffers %d, SLVT %.1f%%, dont-use %d)" \
  $cells $buffers [expr { 100.0 * $slvt / max(1, $cells) }] $barred]
source $::env(PROJECT_ROOT)/flow/clock_report.tcl
lappend stage_lines {*}$clock_lines

set report [open $::env(REPORTS_DIR)/stage_$report_stage.rpt w]
foreach line $stage_lines {
  puts "$report_stage: $line"
  puts $report $line
}
close $report
