# HOLD BUFFERS BY CLASS
# Hold repair names its buffers hold<N>. Each one is counted once, by the
# sink that its chain of hold buffers ends on, and by the driver at the
# head of that chain for paths into registers.
set block [ord::get_db_block]

proc hold_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc hold_is_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# The first sink past the chain of hold buffers that starts at inst.
proc hold_end { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set next ""
    set net [[$inst findITerm Y] getNet]
    foreach sink [hold_sinks $net] {
      if { [string match "*dbBTerm*" $sink] } {
        return $sink
      }
      if { [hold_is_buffer [$sink getInst]] } {
        set next [$sink getInst]
      } else {
        return $sink
      }
    }
    if { $next eq "" } {
      return ""
    }
    set inst $next
  }
  return ""
}

proc hold_head { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { ![hold_is_buffer $driver] && ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      return [expr { [$driver isBlock] ? "sram" : "cell" }]
    }
    set inst $driver
  }
  return ""
}

set hold_classes {"shift path" "functional register to register" "input port" "SRAM input" "SRAM output"
                  "crossing" "clock gate enable" "output port" "unknown"}
set hold_counts {}
foreach class $hold_classes {
  dict set hold_counts $class 0
}
foreach inst [$block getInsts] {
  if { ![hold_is_buffer $inst] } {
    continue
  }
  set sink [hold_end $inst]
  set class unknown
  if { $sink ne "" && [string match "*dbBTerm*" $sink] } {
    set class "output port"
  } elseif { $sink ne "" } {
    set sink_inst [$sink getInst]
    set head [hold_head $inst]
    if { [$sink_inst isBlock] } {
      set class "SRAM input"
    } elseif { [regexp {\.meta(\[[0-9]+\])?\$} [$sink_inst getName]] } {
      set class crossing
    } elseif { $head eq "port" } {
      set class "input port"
    } elseif { [[$sink getMTerm] getName] eq "SI" } {
      set class "shift path"
    } elseif { $head eq "sram" } {
      set class "SRAM output"
    } elseif { [string match ICG* [[$sink_inst getMaster] getName]] } {
      set class "clock gate enable"
    } elseif { $head eq "cell" } {
      set class "functional register to register"
    }
  }
  dict incr hold_counts $class
}

set hold_lines [list "hold buffers by class"]
set hold_total 0
foreach class $hold_classes {
  lappend hold_lines [format "  %-34s %6d" $class [dict get $hold_counts $class]]
  incr hold_total [dict get $hold_counts $class]
}
lappend hold_lines [format "  %-34s %6d" total $hold_total]
puts [join $hold_lines "\n"]
