set failures {}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# Each mode's SDC is read into a session of its own, so one mode's case
# analysis and exceptions never hide the other's.
set ::clock_tree_built 0
utl::redirectStringBegin
set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if { $read_error } {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|does nothing|matches nothing|no objects} $line] } {
    lappend failures "sdc: [string trim $line]"
  }
}

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a set_max_delay bounds (the first stage of a reset
# synchronizer) has no clock check, so check_setup lists it. It passes when
# a timed path to it exists.
if { $::env(CHECK_UNCONSTRAINED) } {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set setup_log [utl::redirectStringEnd]
  puts $setup_log
  set listing ""
  foreach line [split $setup_log "\n"] {
    if { [regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb what] } {
      set listing $what
    } elseif { $listing ne "" && [regexp {^\s+(\S+)$} $line -> name] } {
      if { $listing eq "unconstrained endpoints" && [llength [get_ports -quiet $name]] == 0 &&
           [llength [find_timing_paths -to [get_pins $name] -path_delay max]] > 0 } {
        puts "check: $name is bounded by a path delay only"
        continue
      }
      lappend failures "timing: $listing: $name"
    }
  }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro: $name is not fixed"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro: $name at ($x $y) is off the manufacturing grid"
  }
  if { ([$box xMin] - [$core xMin]) % $site_width } {
    lappend failures "macro: $name starts between two site columns"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

if { $::env(CHECK_LEGAL) } {
  if { [catch { check_placement -verbose } message] } {
    lappend failures "placement: $message"
  }
}

# VT MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL $master] } {
    incr slvt
  }
}
set slvt_share [expr { 100.0 * $slvt / max(1, $cells) }]
puts [format "check: %d of %d cells are SLVT (%.1f%%)" $slvt $cells $slvt_share]
if { $slvt_share > $::env(CHECK_SLVT_PERCENT) } {
  lappend failures [format "cells: SLVT share %.1f%% exceeds %s%%" $slvt_share $::env(CHECK_SLVT_PERCENT)]
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    set stage_option [expr { $::env(CHECK_LEGAL) ? "" : "-floorplanning" }]
    if { [catch { check_power_grid -net [$net getName] {*}$stage_option } message] } {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

# VERDICT
set report [open $::env(CHECK_REPORT) w]
foreach failure $failures {
  puts $report $failure
}
close $report
if { [llength $failures] } {
  puts "check: [llength $failures] failures, see $::env(CHECK_REPORT)"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "check: passed"
