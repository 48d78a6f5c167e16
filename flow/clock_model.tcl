# CLOCK MODEL BEFORE THE TREE
# Under ideal clocks every clock pin is timed at the clock's edge. The tree
# balances the registers, but it clocks each clock gate earlier than the
# registers behind it, by the gate's delay and the gated part of the tree,
# and each bank's SRAM gate is fed at the input of a leaf driver, so that the
# macro clock pins come a little after the registers. On layout margin-1 (SS,
# extracted, against the mean arrival of the registers): the gates of the RTL
# 103 to 168 ps earlier (mean 125), the SRAM gates 30 to 50 ps earlier (mean
# 41), the SRAM clock pins 14 to 40 ps later (mean 27). Placement and its
# repair timed the gate enables and the SRAM paths without this: the enable
# of u_wbb.g_group[0].u_wdata_gate had 425.8 ps after placement and was the
# worst routed endpoint at 187.8 ps.
#
# These latencies are set on the pins before the tree, the registers behind
# each gate held at the edge itself, and all are taken off again for the tree
# build (flow/cts_pre.tcl); the tree stage reads the constraints afresh with
# propagated clocks.
set clock_model_latency [dict create rtl_gate -125 sram_gate -41 sram_pin 27]

# {pin latency} pairs: each clock gate's clock pin, and the clock pins behind
# it (SRAM clock pins, or registers at the edge).
proc clock_model_pins { latency } {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match ICG* $master] } {
      continue
    }
    set gclk [$inst findITerm GCLK]
    if { $gclk eq "NULL" || [$gclk getNet] eq "NULL" } {
      error "clock model: clock gate [$inst getName] drives no net"
    }
    set loads {}
    set sram 0
    foreach iterm [[$gclk getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend loads [$iterm getInst] [[$iterm getMTerm] getName]
      if { [[$iterm getInst] isBlock] } {
        set sram 1
      }
    }
    set name [$inst getName]
    lappend pairs [list "$name/CLK" [dict get $latency [expr { $sram ? "sram_gate" : "rtl_gate" }]]]
    foreach { load pin } $loads {
      if { [$load isBlock] } {
        set value [dict get $latency sram_pin]
      } elseif { [string match ICG* [[$load getMaster] getName]] } {
        error "clock model: clock gate $name drives another clock gate"
      } else {
        set value 0
      }
      lappend pairs [list "[$load getName]/$pin" $value]
    }
  }
  if { ![llength $pairs] } {
    error "clock model: no clock gate found"
  }
  return $pairs
}

proc clock_model_set { latency } {
  set gates 0
  foreach pair [clock_model_pins $latency] {
    lassign $pair name value
    set_clock_latency $value [get_pins $name]
    if { [string match */CLK $name] && $value != 0 } {
      incr gates
    }
  }
  puts "clock model: latencies set on the clock pins of $gates clock gates and the pins behind them"
}

proc clock_model_unset { latency } {
  set pins {}
  foreach pair [clock_model_pins $latency] {
    lappend pins [get_pins [lindex $pair 0]]
  }
  unset_clock_latency $pins
  puts "clock model: latencies taken off [llength $pins] clock pins for the tree"
}
