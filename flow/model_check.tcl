foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
foreach lef $::env(MODEL_LEFS) {
  read_lef $lef
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)
if { $::env(MODEL_SPEF) ne "" } {
  read_spef $::env(MODEL_SPEF)
}

# PORT DELAYS OF THE WRAPPER
# The port delays count from a register clock pin inside the block, which
# the wrapper does not have. Each delay of the wrapper is therefore moved by
# the latency that the flat timing gives that pin. An input is launched by
# its late latency for setup and its early one for hold, and an output is
# captured the other way round.
if { $::env(MODEL_LATENCY) ne "" } {
  set latency {}
  set file [open $::env(MODEL_LATENCY)]
  while { [gets $file line] >= 0 } {
    if { [lindex $line 0] eq "latency" } {
      dict set latency [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
  }
  close $file

  proc shifted_delay {command sign late_side arguments} {
    global latency
    set clock ""
    set sides {}
    set options {}
    set positional {}
    for { set index 0 } { $index < [llength $arguments] } { incr index } {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock {
          incr index
          set clock [lindex $arguments $index]
          lappend options -clock $clock
        }
        -reference_pin {
          error "model check: the wrapper has no pin to serve as reference"
        }
        -max - -min {
          lappend sides $word
        }
        default {
          if { [string match -* $word] } {
            lappend options $word
          } else {
            lappend positional $word
          }
        }
      }
    }
    if { ![llength $sides] } {
      set sides {-max -min}
    }
    lassign $positional delay objects
    foreach side $sides {
      set moved $delay
      if { $clock ne "" } {
        set name [get_name [get_clocks $clock]]
        if { ![dict exists $latency $name] } {
          error "model check: no flat latency of $name"
        }
        lassign [dict get $latency $name] early late
        set moved [expr { $delay + $sign * ($side eq $late_side ? $late : $early) }]
      }
      model_$command {*}$options $side $moved $objects
    }
  }

  rename set_input_delay model_set_input_delay
  rename set_output_delay model_set_output_delay
  proc set_input_delay {args} {
    shifted_delay set_input_delay 1 -max $args
  }
  proc set_output_delay {args} {
    shifted_delay set_output_delay -1 -min $args
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

set out [open $::env(MODEL_OUT) w]

# REFERENCE PIN LATENCY
# Only the flat design has registers, so only there does the constraints'
# reference pin exist.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if { $at >= 0 } {
    set pin [lindex $words $at+1]
    puts $out [format "latency %s %.3f %.3f %s" $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# PORT SLACK
# Setup at the slow corner and hold at the fast one, as the worst slack of
# any path through each port. Clock ports carry no data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if { $::env(MODEL_SIDE) ne "" } {
  set property [expr { $::env(MODEL_SIDE) eq "setup" ? "slack_max" : "slack_min" }]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports } {
      continue
    }
    set slack [get_property $port $property]
    if { $slack eq "" || abs($slack) > 1e20 } {
      set slack inf
    } else {
      set slack [format %.3f $slack]
    }
    puts $out "port $name [get_property $port direction] $slack"
  }
}

# CLOCK INSERTION
# Earliest and latest arrival of clk over every register and SRAM clock pin
# of the flat design, with the derates of the constraints and without. The
# view carries the insertion as clock tree paths on its clock pin, read at
# the arrival and slew of that pin without derates.
proc clock_window {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $earliest eq "" || $early < $earliest } {
      set earliest $early
    }
    if { $latest eq "" || $late > $latest } {
      set latest $late
    }
  }
  return [format "%.3f %.3f" $earliest $latest]
}

if { $::env(MODEL_SPEF) ne "" } {
  source $::env(MODEL_CLOCK_REPORT)
  set sinks [get_pins [lmap sink $clock_sinks { lindex $sink 0 }]]
  puts $out "insertion clk [clock_window $sinks] [llength $sinks]"
  unset_timing_derate
  puts $out "insertion_nominal clk [clock_window $sinks] [llength $sinks]"
} else {
  unset_timing_derate
  set pin [get_pins u_$::env(MODEL_CELL)/clk]
  puts $out [format "clock_pin clk %s %.3f %.3f" [clock_window $pin] \
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
}
close $out
puts "model check: wrote $::env(MODEL_OUT)"
