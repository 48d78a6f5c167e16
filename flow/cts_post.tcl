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

# SRAM CLOCK GATES
# Each bank's gate takes the place of the buffer that release 1.0 had at each
# macro clock pin. It is fed from the input of the leaf driver nearest to it,
# so that the macros are clocked at about the time of that leaf's registers,
# and it stands midway between the two clock pins, which it drives directly.
# The two pins load as much as a hundred registers, so the RTL's gate is
# turned into the strongest gate of the kit. net_driver and the list of gates
# come from cts_pre.tcl.
set gate_master [$db findMaster $::env(SRAM_CLOCK_GATE)]
set leaves_of {}
foreach entry $::sram_clock_pins {
  lassign $entry gate root srams
  set gate_inst [$block findInst $gate]
  if { ![dict exists $leaves_of $root] } {
    dict set leaves_of $root [clock_leaves $block $root]
  }
  set pins {}
  foreach name $srams {
    set pin [[$block findInst $name] findITerm clk]
    set pin_box [$pin getBBox]
    lappend pins [list $pin [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
      [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  }
  set mid_x [expr { round([tcl::mathop::+ {*}[lmap p $pins { lindex $p 1 }]] / double([llength $pins])) }]
  set mid_y [expr { round([tcl::mathop::+ {*}[lmap p $pins { lindex $p 2 }]] / double([llength $pins])) }]

  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root] {
    set driver [net_driver $leaf]
    if { $driver eq "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { abs($x - $mid_x) + abs($y - $mid_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "cts: no register leaf of $root for $gate"
  }

  set leaf_inst [$best getInst]
  $gate_inst swapMaster $gate_master
  [$gate_inst findITerm CLK] connect [[$leaf_inst findITerm A] getNet]
  set gated [[$gate_inst findITerm GCLK] getNet]
  $gated setSigType CLOCK
  foreach entry $pins {
    [lindex $entry 0] connect $gated
  }
  $gate_inst setLocation [expr { $mid_x - [$gate_master getWidth] / 2 }] $mid_y
  $gate_inst setPlacementStatus PLACED
  set_dont_touch [get_cells $gate]
  puts [format "cts: %s (%s) fed beside leaf %s, %.1f um away, drives %s" $gate [$gate_master getName] \
    [$leaf_inst getName] [expr { double($best_distance) / $dbu }] [join $srams ", "]]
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

# DESIGN RULES AFTER THE RESTITCH
# The chains stitched by clock branch bring new scan wires onto the outputs
# of functional flops. On layout margin-1 the tree stage found slews of up to
# 640 ps on them (u_wbb.tag_q[39] QN took 300 ps), which the global-route
# stage's design repair only mended later; the tree stage's own timing was
# 150 ps off on those paths. They are mended here.
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
hold_class_report "chains by clock branch" $hold_margin

set report_stage 4_1_cts_tree
source $::env(PROJECT_ROOT)/flow/stage_report.tcl

# TIMING REPAIR
# Only paths under the margin are repaired for setup; the others keep the
# cells that placement gave them (the options are the router's own).
set ::env(SETUP_SLACK_MARGIN) $setup_margin_cts
set ::env(HOLD_SLACK_MARGIN) $hold_margin
source $::env(PNR_REPAIR_TCL)
repair_timing_helper {*}$::repair_tree_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_1_cts
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
