# HOLD ENDPOINTS BY CLASS
# Lists every endpoint whose hold slack at the fast corner, in either mode,
# lies below the repair margin, sorted into classes. For shift paths it also
# reports whether launch and capture flop share a leaf net and a clock gate,
# and the clock path below their common tree node. The launch side is timed
# early and the capture side late, so the derates (0.95 and 1.05) cost the
# check 5% of that non-common path on each side.

proc hold_db_inst { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "" || $iterm eq "NULL" } {
    return ""
  }
  return [$iterm getInst]
}

proc hold_db_pin_name { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "" || $iterm eq "NULL" } {
    return ""
  }
  return [[$iterm getMTerm] getName]
}

# Drivers of a clock pin's net up the tree, through buffers, inverters
# and clock gates, to the clock port.
proc hold_clock_chain { iterm } {
  set chain {}
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend chain [list port [$bterm getName]]
        return $chain
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    lappend chain [list [expr { [string match ICG* [[$inst getMaster] getName]] ? "gate" : "buffer" }] \
      "[$inst getName]/[[$driver getMTerm] getName]"]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

proc hold_chain_gate { chain } {
  foreach node $chain {
    if { [lindex $node 0] ne "buffer" } {
      return [lindex $node 1]
    }
  }
  return ""
}

proc hold_early_arrival { node } {
  lassign $node kind name
  set pin [expr { $kind eq "port" ? [get_ports $name] : [sta::find_pin $name] }]
  return [get_property $pin arrival_min_rise]
}

proc hold_class { start end } {
  set end_inst [hold_db_inst $end]
  set start_inst [hold_db_inst $start]
  if { $end_inst eq "" } {
    return "output port"
  }
  if { [$end_inst isBlock] } {
    return "SRAM input"
  }
  if { [regexp {\.meta(\[[0-9]+\])?\$} [$end_inst getName]] } {
    return "crossing"
  }
  if { $start_inst eq "" } {
    return "input port"
  }
  if { [hold_db_pin_name $end] eq "SI" } {
    return "shift path"
  }
  if { [$start_inst isBlock] } {
    return "SRAM output"
  }
  if { [string match ICG* [[$end_inst getMaster] getName]] } {
    return "clock gate enable"
  }
  return "functional register to register"
}

proc hold_class_report { label margin } {
  set classes {"shift path" "functional register to register" "input port" "SRAM input" "SRAM output"
               "crossing" "clock gate enable" "output port"}
  set worst {}
  set shift {}
  foreach scene {fast shift_fast} {
    foreach path_end [find_timing_paths -path_delay min -corner $scene -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set end [get_property $path_end endpoint]
      set key [get_full_name $end]
      set slack [get_property $path_end slack]
      if { [dict exists $worst $key] && [lindex [dict get $worst $key] 1] <= $slack } {
        continue
      }
      set start [get_property $path_end startpoint]
      set class [hold_class $start $end]
      dict set worst $key [list $class $slack]
      if { $class eq "shift path" } {
        set launch_pin [[hold_db_inst $start] findITerm CLK]
        set capture_pin [[hold_db_inst $end] findITerm CLK]
        set launch_chain [hold_clock_chain $launch_pin]
        set capture_chain [hold_clock_chain $capture_pin]
        set common ""
        foreach node $launch_chain {
          if { [lsearch -exact $capture_chain $node] >= 0 } {
            set common $node
            break
          }
        }
        set launch [get_property [sta::find_pin "[[$launch_pin getInst] getName]/CLK"] arrival_min_rise]
        set capture [expr { 1e12 * [$path_end target_clk_delay] }]
        set common_early [hold_early_arrival $common]
        set common_late [expr { $common_early - 1e12 * [$path_end crpr] }]
        set uncommon [expr { ($launch - $common_early) / 0.95 + ($capture - $common_late) / 1.05 }]
        set same_leaf [expr { [$launch_pin getNet] eq [$capture_pin getNet] }]
        set same_gate [expr { [hold_chain_gate $launch_chain] eq [hold_chain_gate $capture_chain] }]
        dict set shift $key [list $same_leaf $same_gate $uncommon $slack]
      }
    }
  }

  set counts {}
  set slacks {}
  foreach class $classes {
    dict set counts $class 0
    dict set slacks $class ""
  }
  dict for {key entry} $worst {
    lassign $entry class slack
    dict incr counts $class
    set previous [dict get $slacks $class]
    if { $previous eq "" || $slack < $previous } {
      dict set slacks $class $slack
    }
  }

  set lines [list "hold classes ($label): endpoints below the $margin ps margin at the fast corner, either mode"]
  foreach class $classes {
    set slack [dict get $slacks $class]
    lappend lines [format "  %-34s %6d  worst %s" $class [dict get $counts $class] \
      [expr { $slack eq "" ? "-" : [format "%.1f ps" $slack] }]]
  }
  lappend lines [format "  %-34s %6d" total [dict size $worst]]

  # SHIFT PATHS BY TREE BRANCH
  set groups {"same leaf" {} "same gate, other leaf" {} "other gate" {}}
  dict for {key entry} $shift {
    lassign $entry same_leaf same_gate uncommon slack
    set group [expr { $same_leaf ? "same leaf" : ($same_gate ? "same gate, other leaf" : "other gate") }]
    dict lappend groups $group [list $uncommon $slack]
  }
  set total [dict size $shift]
  lappend lines "  shift paths by branch (share, mean non-common clock path, mean derate on it, worst slack)"
  dict for {group entries} $groups {
    set count [llength $entries]
    if { $count == 0 } {
      lappend lines [format "    %-24s %6d" $group 0]
      continue
    }
    set sum 0.0
    set low ""
    foreach entry $entries {
      lassign $entry uncommon slack
      set sum [expr { $sum + $uncommon }]
      if { $low eq "" || $slack < $low } {
        set low $slack
      }
    }
    set mean [expr { $sum / $count }]
    lappend lines [format "    %-24s %6d  %5.1f%%  %6.1f ps  %5.1f ps  %6.1f ps" $group $count \
      [expr { 100.0 * $count / max(1, $total) }] $mean [expr { 0.05 * $mean }] $low]
  }

  set report [open $::env(REPORTS_DIR)/4_hold_classes.rpt a]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}
