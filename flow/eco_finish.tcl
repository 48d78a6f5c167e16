# DESIGN
set eco_database $::env(ECO_OUT_DIR)/eco_routed.odb
source $::env(PROJECT_ROOT)/flow/eco_load.tcl
source $::env(STAGE_MARGINS_FILE)

# NEW PATHS
# The new paths end at the D pins of the changed registers, which the
# netlist edit names, and run through the cells that the change added.
set ends {}
foreach register $::env(ECO_REGISTERS) {
  lappend ends [get_pins [string map {[ \\[ ] \\]} $register]/D]
}
set new_cells {}
foreach inst [$block getInsts] {
  if { [string match eco* [$inst getName]] } {
    lappend new_cells [$inst getName]
  }
}

# The modes are set up once, and each later round only reads the new
# extraction, since setting them up again adds scenes.
proc extract_and_time { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(ECO_OUT_DIR)/eco_check.spef
  write_spef $spef
  read_spef $spef
  if { ![info exists ::eco_modes] } {
    source $::env(PROJECT_ROOT)/flow/modes.tcl
    set ::eco_modes 1
  }
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $spef
  }
}

# Worst setup and hold slack of the paths to or through a pin, over both
# modes at both corners.
proc path_slacks { label option pin } {
  set worst_setup 1e9
  set worst_hold 1e9
  set line "eco: $label [get_full_name $pin]"
  foreach scene {slow fast shift_slow shift_fast} {
    set paths_max [find_timing_paths $option $pin -path_delay max -corner $scene]
    set paths_min [find_timing_paths $option $pin -path_delay min -corner $scene]
    set setup [expr { [llength $paths_max] ? [get_property [lindex $paths_max 0] slack] : 1e9 }]
    set hold [expr { [llength $paths_min] ? [get_property [lindex $paths_min 0] slack] : 1e9 }]
    append line [format " %s setup %.1f hold %.1f" $scene $setup $hold]
    set worst_setup [expr { min($worst_setup, $setup) }]
    set worst_hold [expr { min($worst_hold, $hold) }]
  }
  puts $line
  return [list $worst_setup $worst_hold]
}

proc legalize_new_cells { block } {
  set locked {}
  foreach inst [$block getInsts] {
    if { ![string match eco* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# HOLD ON THE NEW PATHS
# A changed register whose new path misses hold by the set-up's margin gets a
# hold buffer in front of its D pin, next to the pin, routed as the edit was,
# one a round. A setup miss on a new path stops the stage, because mending it
# would change start cells.
set hold_target [expr { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ?
  $::env(ECO_HOLD_MARGIN) : $hold_margin }]
set hold_buffers 0
for { set round 0 } { $round <= 8 } { incr round } {
  extract_and_time
  set worst_setup 1e9
  set worst_hold 1e9
  set short {}
  foreach end $ends {
    lassign [path_slacks "end" -to $end] setup hold
    set worst_setup [expr { min($worst_setup, $setup) }]
    set worst_hold [expr { min($worst_hold, $hold) }]
    if { $hold < $hold_target } {
      lappend short $end
    }
  }
  foreach name $new_cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lassign [path_slacks "through" -through $pin] setup hold
      set worst_setup [expr { min($worst_setup, $setup) }]
    }
  }
  puts [format "eco: round %d, new paths setup %.1f ps, hold %.1f ps against %.1f ps, %d hold buffers" \
    $round $worst_setup $worst_hold $hold_target $hold_buffers]
  if { $worst_setup < 0 } {
    error "eco: a new path misses setup"
  }
  if { [llength $short] == 0 } {
    break
  }
  if { $round == 8 } {
    error "eco: hold of the new paths not met after 8 rounds"
  }

  global_route -start_incremental
  foreach end $short {
    set inst [[$block findITerm [get_full_name $end]] getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $end -buffer_name eco_hold \
      -net_name eco_hold_net -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
    incr hold_buffers
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if { [string match eco* [$inst getName]] } {
      lappend new_cells [$inst getName]
    }
  }
  legalize_new_cells $block
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS_DIR)/eco_hold_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_OUT_DIR)/5_route.odb
