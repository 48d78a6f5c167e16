set block [ord::get_db_block]

source $::env(PROJECT_ROOT)/flow/scan_procs.tcl

# FIRST PLACEMENT
# With every pin placed in the floorplan, the flow skips this placement, so
# the flops get their first locations here.
set placed 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced] } {
    incr placed
  }
}
if { $placed == 0 } {
  global_placement -density $::env(PLACE_DENSITY)
}

# FLOPS BY CLOCK
set domains [scan_domains $block]
set pairs [scan_pairs $domains]

# CHAINS BY LOCATION
set chains {}
dict for {clock flops} $domains {
  set units [scan_units $flops $pairs]
  set parts {}
  foreach part [scan_split $units [dict get $::scan_clock_chains $clock]] {
    set xs {}
    foreach unit $part {
      lappend xs [lindex $unit 0]
    }
    lappend parts [list [expr { [tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] }] $part]
  }
  foreach part [lsort -integer -index 0 $parts] {
    set order {}
    foreach unit [scan_order [lindex $part 1]] {
      lappend order {*}[lindex $unit 2]
    }
    dict lappend chains $clock $order
  }
}

# STITCH
set index 0
set records {}
foreach clock [dict keys $::scan_clock_chains] {
  foreach order [dict get $chains $clock] {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if { $scan_out eq "NULL" } {
      error "scan stitch: no port scan_out\[$index\]"
    }
    set previous [scan_connect $block $index $order]
    set names [lmap flop $order { $flop getName }]

    # The RTL ties every scan output low, and that tie cell is removed.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if { $tie_net ne "NULL" } {
      set tie [scan_driver $tie_net]
      if { $tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]] } {
        error "scan stitch: scan_out\[$index\] is not driven by a tie cell"
      }
      if { [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    $scan_out connect $previous

    lappend records [list $index $clock $names]
    puts "scan stitch: chain $index ($clock) [llength $names] flops"
    incr index
  }
}

# CHAIN DESCRIPTION
scan_write_chains $::env(SCAN_CHAINS_FILE) $records
