# DESIGN
set eco_database $::env(ECO_START_ODB)
source $::env(PROJECT_ROOT)/flow/eco_load.tcl

# START PLACEMENT
# Every cell of the start database keeps its place and status. They are
# locked while the new cells are legalized and given their status back after.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $pins]
}

# NETLIST CHANGE
# The routes stay as they are. Global routing is opened incrementally before
# the change, so that it reroutes only the nets whose pins change.
global_route -start_incremental
source $::env(PNR_ECO_NETLIST_TCL)

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend added $inst
  }
}
set removed {}
foreach name [dict keys $start_cells] {
  if { [$block findInst $name] eq "NULL" } {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# NEW CELLS
# The netlist change leaves new cells near one of their pins only. Each goes
# to the median of the cells that it connects to, found twice so that new
# cells that drive one another follow each other, and is then legalized to
# the nearest free site with every start cell locked.
proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

for { set round 0 } { $round < 2 } { incr round } {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        if { [[$other getInst] getName] ne [$inst getName] } {
          set box [[$other getInst] getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if { $found } {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    $inst setLocation [median $xs] [median $ys]
    $inst setPlacementStatus PLACED
  }
}

foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 0]
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $pins] } {
    lappend changed $name
  }
}
puts "eco: [llength $changed] nets with other pins: [lsort $changed]"

# START CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_cells $name] } {
    lassign [dict get $start_cells $name] status location master
    if { $location ne [$inst getLocation] || $master ne [[$inst getMaster] getName] } {
      incr moved
      puts "eco: start cell $name moved or resized"
    }
  }
}
puts "eco: $moved start cells moved or resized"
if { $moved > 0 } {
  error "eco: start cells were moved or resized"
}

write_db $::env(ECO_OUT_DIR)/eco_routed.odb
