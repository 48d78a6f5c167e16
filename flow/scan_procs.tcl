# SCAN CHAIN HELPERS
# Chains 0 to 15 hold the clk flops and chain 16 the pclk flops.
set ::scan_clock_chains {clk 16 pclk 1}
set ::scan_first_stage_pattern {\.meta(\[[0-9]+\])?\$}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net back through clock gates, buffers and inverters to its
# port, or only up to the first clock gate when asked.
proc scan_clock_root { net { stop_at_gate 0 } } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { $stop_at_gate && [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits units {x y flops} into parts of nearly equal flop count by
# cutting the longer side of their bounding box at the weighted median.
proc scan_split { units parts } {
  if { $parts == 1 } {
    return [list $units]
  }
  set xs {}
  set ys {}
  set total 0
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
    incr total [llength [lindex $unit 2]]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $units]

  set low_parts [expr { $parts / 2 }]
  set target [expr { double($total) * $low_parts / $parts }]
  set count 0
  set cut 0
  foreach unit $sorted {
    if { $count + [llength [lindex $unit 2]] / 2.0 > $target } {
      break
    }
    incr count [llength [lindex $unit 2]]
    incr cut
  }
  set low [lrange $sorted 0 [expr { $cut - 1 }]]
  set high [lrange $sorted $cut end]
  return [concat [scan_split $low $low_parts] [scan_split $high [expr { $parts - $low_parts }]]]
}

# Orders units in horizontal strips, alternating direction, from the south.
proc scan_order { units } {
  set xs {}
  set ys {}
  foreach unit $units {
    lappend xs [lindex $unit 0]
    lappend ys [lindex $unit 1]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr { max(1.0, double([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0)) }]
  set strip [expr { max(1, int(2.0 * sqrt($area / [llength $units]))) }]

  set keyed {}
  foreach unit $units {
    set row [expr { ([lindex $unit 1] - $y0) / $strip }]
    set x [lindex $unit 0]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Returns the second stage of a synchronizer, the flop named q beside meta
# that the first stage reaches within a few gates (the stage reset sits
# between them).
proc scan_next_stage { flop } {
  set name [string map {\\ ""} [$flop getName]]
  regexp {^(.*\.)meta(\[[0-9]+\])?\$} $name -> prefix index
  set wanted "${prefix}q$index\$"
  set nets [list [[$flop findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next_nets {}
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match SDFH* [[$inst getMaster] getName]] } {
          if { [[$iterm getMTerm] getName] eq "D" &&
               [string first $wanted [string map {\\ ""} [$inst getName]]] == 0 } {
            return $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# Scan flops by the clock port at the root of their tree.
proc scan_domains { block } {
  set domains {}
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set root [expr { $clock_net eq "NULL" ? "" : [scan_clock_root $clock_net] }]
    if { ![dict exists $::scan_clock_chains $root] } {
      error "scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# A synchronizer's first stage is always followed by its own second stage,
# so no chain ends on it and its output feeds only that flop. Returns the
# second stage of each first stage, by name.
proc scan_pairs { domains } {
  set pairs {}
  dict for {clock flops} $domains {
    foreach flop $flops {
      if { [regexp $::scan_first_stage_pattern [string map {\\ ""} [$flop getName]]] } {
        set next [scan_next_stage $flop]
        if { $next eq "" } {
          error "scan: no second stage behind [$flop getName]"
        }
        dict set pairs [$flop getName] $next
      }
    }
  }
  return $pairs
}

# Units of one domain: a flop, or a first stage with its second stage.
proc scan_units { flops pairs } {
  set second_stages {}
  dict for {first second} $pairs {
    dict set second_stages [$second getName] 1
  }
  set units {}
  foreach flop $flops {
    if { [dict exists $second_stages [$flop getName]] } {
      continue
    }
    set members [list $flop]
    if { [dict exists $pairs [$flop getName]] } {
      lappend members [dict get $pairs [$flop getName]]
    }
    lappend units [concat [scan_center $flop] [list $members]]
  }
  return $units
}

# Connects the flops in order from the net of scan_in[index], and returns
# the net of the last one's output.
proc scan_connect { block index flops } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" } {
    error "scan: no port scan_in\[$index\]"
  }
  set previous [$scan_in getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set last [string map {\\ ""} [[lindex $flops end] getName]]
  if { [regexp $::scan_first_stage_pattern $last] } {
    error "scan: chain $index ends on the first stage $last"
  }
  return $previous
}

proc scan_write_chains { path records } {
  set file [open $path w]
  puts $file "\{\n  \"inverting\": true,\n  \"chains\": \["
  set separator ""
  foreach record $records {
    lassign $record index clock names
    puts -nonewline $file "$separator    \{\"index\": $index, \"clock\": \"$clock\", "
    puts -nonewline $file "\"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", "
    puts -nonewline $file "\"length\": [llength $names], \"flops\": \["
    puts -nonewline $file [join [lmap name $names { string cat \" [string map {\\ \\\\ \" \\\"} $name] \" }] ", "]
    puts -nonewline $file "\]\}"
    set separator ",\n"
  }
  puts $file "\n  \]\n\}"
  close $file
  puts "scan stitch: [llength $records] chains written to $path"
}
