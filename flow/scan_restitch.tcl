set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/scan_procs.tcl

# CHAINS BY CLOCK BRANCH
# Chains stitched by location alone join flops under different clock gates
# and leaf buffers, and every such shift path sees the whole non-common tree
# path with its derates. Once the tree stands, each chain is stitched again
# so that consecutive flops share a leaf net wherever they can, and a gate
# where they can't. The tree's own clusters keep those flops close.

proc restitch_centroid { units } {
  set x 0
  set y 0
  foreach unit $units {
    incr x [lindex $unit 0]
    incr y [lindex $unit 1]
  }
  return [list [expr { $x / [llength $units] }] [expr { $y / [llength $units] }]]
}

# Orders units inside each leaf, leaves inside each gate, and gates across
# the die. Flops on the ungated root tree form one group per leaf.
proc restitch_order { units } {
  set leaves {}
  set gates {}
  foreach unit $units {
    set leaf [[[lindex $unit 2 0] findITerm CLK] getNet]
    set gate [scan_clock_root $leaf 1]
    if { $gate eq "" } {
      error "scan restitch: no clock gate or port above [[lindex $unit 2 0] getName]"
    }
    set key [$leaf getName]
    if { [dict exists $::scan_clock_chains $gate] } {
      set gate "leaf $key"
    }
    if { ![dict exists $leaves $key] } {
      dict lappend gates $gate $key
    }
    dict lappend leaves $key $unit
  }

  set groups {}
  dict for {gate keys} $gates {
    set leaf_units {}
    foreach key $keys {
      set members [dict get $leaves $key]
      lappend leaf_units [concat [restitch_centroid $members] [list [scan_order $members]]]
    }
    set ordered {}
    foreach leaf_unit [scan_order $leaf_units] {
      lappend ordered {*}[lindex $leaf_unit 2]
    }
    lappend groups [concat [restitch_centroid $ordered] [list $ordered]]
  }
  puts "scan restitch: [dict size $leaves] leaf nets in [dict size $gates] groups"

  set order {}
  foreach group [scan_order $groups] {
    lappend order {*}[lindex $group 2]
  }
  return $order
}

# Cuts the ordered units into parts of equal flop count, to within a pair.
proc restitch_cut { units parts } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set cuts {}
  set part {}
  set count 0
  set index 1
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 2]]
    if { $index < $parts && $count >= round(double($total) * $index / $parts) } {
      lappend cuts $part
      set part {}
      incr index
    }
  }
  lappend cuts $part
  return $cuts
}

set domains [scan_domains $block]
set pairs [scan_pairs $domains]
set chains {}
dict for {clock flops} $domains {
  foreach part [restitch_cut [restitch_order [scan_units $flops $pairs]] [dict get $::scan_clock_chains $clock]] {
    set members {}
    foreach unit $part {
      lappend members {*}[lindex $unit 2]
    }
    dict lappend chains $clock $members
  }
}

# OLD CHAINS
# Scan inputs are taken off their nets. Buffers that placement put on the
# old chain, and that now drive nothing, are removed up to the flop or port
# that fed them. A scan output keeps the port buffer that placement gave it.
set loose {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set input [$inst findITerm SI]
    if { [$input getNet] ne "NULL" } {
      lappend loose [$input getNet]
      $input disconnect
    }
  }
}

set outputs {}
set index 0
foreach clock [dict keys $::scan_clock_chains] {
  foreach flops [dict get $chains $clock] {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    set driver [scan_driver $net]
    if { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
         [llength [$net getITerms]] == 1 } {
      set input [[$driver getInst] findITerm A]
      lappend loose [$input getNet]
      $input disconnect
      dict set outputs $index $input
    } else {
      $scan_out disconnect
      dict set outputs $index $scan_out
    }
    incr index
  }
}

set removed 0
while { [llength $loose] } {
  set next {}
  foreach net [lsort -unique $loose] {
    if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if { ![$driver isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if { $input ne "NULL" } {
      lappend next $input
    }
  }
  set loose $next
}
puts "scan restitch: $removed buffers of the old chains removed"

# STITCH
set index 0
set records {}
foreach clock [dict keys $::scan_clock_chains] {
  foreach flops [dict get $chains $clock] {
    set previous [scan_connect $block $index $flops]
    set names [lmap flop $flops { $flop getName }]
    [dict get $outputs $index] connect $previous
    lappend records [list $index $clock $names]
    puts "scan restitch: chain $index ($clock) [llength $names] flops"
    incr index
  }
}
scan_write_chains $::env(SCAN_CHAINS_TREE_FILE) $records
