set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# UNGATED LEAVES OF THE TREE
# Walks down from the root net through the tree's buffers and inverters,
# never through a clock gate. A leaf is a net that drives register clock pins.
proc clock_leaves { block root } {
  set leaves {}
  set nets [list [$block findNet $root]]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV)} $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        } elseif { [regexp {^(SDF|DFF)} $master] } {
          set registers 1
        }
      }
      if { $registers } {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own, fed from the input of the leaf driver
# nearest its clock pin, so that it is clocked at about the time of that
# leaf's registers. The pin loads as much as a few dozen registers, hence
# the root buffer cell.
set sram_buffer [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
set leaves_of {}
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name root
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  if { ![dict exists $leaves_of $root] } {
    dict set leaves_of $root [clock_leaves $block $root]
  }
  set pin_box [$pin getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root] {
    set driver [net_driver $leaf]
    if { $driver eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "cts: no register leaf of $root for $name"
  }

  set leaf_inst [$best getInst]
  set feed [[$leaf_inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$count"]
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # The buffer stands just outside the macro beside the pin, because a long
  # wire into the pin load was 40 ps slow. Legalization finds it a site.
  set macro_box [$sram getBBox]
  set halo [expr { 2 * $dbu }]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set x [expr { [$macro_box xMin] - $halo - [$sram_buffer getWidth] }]
  } else {
    set x [expr { [$macro_box xMax] + $halo }]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells "sram_clock_buffer_$count"]
  puts [format "cts: %s on %s (leaf %s, %.1f um away)" $name [$net getName] [$leaf_inst getName] \
    [expr { double($best_distance) / $dbu }]]
  incr count
}
global_connect
detailed_placement

# The joined branches load the tree unevenly, so it is evened out again.
source $::env(PNR_CTS_POST_TCL)

# HOLD CLASSES OF THE BUILT TREE
source $::env(PROJECT_ROOT)/flow/modes.tcl
source $::env(STAGE_MARGINS_FILE)
source $::env(PROJECT_ROOT)/flow/hold_classes.tcl
file delete $::env(REPORTS_DIR)/4_hold_classes.rpt
estimate_parasitics -placement
hold_class_report "chains by location" $hold_margin

# SCAN CHAINS BY CLOCK BRANCH
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl

# SCAN INPUT BUFFERS
# Placement buffered the ports while the functional constraints held the
# scan inputs constant, so it passed them by. A scan input that still meets
# logic directly gets its buffer beside the pin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_in* $name] } {
    continue
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { $direct } {
    set box [$bterm getBBox]
    insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]] \
      -buffer_name scan_input_buffer -net_name scan_input
    puts "cts: $name buffered"
  }
}
detailed_placement
estimate_parasitics -placement
hold_class_report "chains by clock branch" $hold_margin

set report_stage 4_1_cts_tree
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# TIMING REPAIR
set ::env(SETUP_SLACK_MARGIN) $setup_margin_cts
set ::env(HOLD_SLACK_MARGIN) $hold_margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_1_cts
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
