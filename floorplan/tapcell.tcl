# TAPS AND ENDCAPS
set tap_name $::env(TAP_CELL_NAME)

tapcell \
  -distance $fp_tap_distance \
  -tapcell_master $tap_name \
  -endcap_master $tap_name \
  -halo_width_x $fp_halo \
  -halo_width_y $fp_halo

# ROW PIECES WITHOUT A TAP
# Rows shorter than about 14 um beside a macro can come out of tapcell with no
# tap at all. Give each such piece taps from its west end at the tap distance.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_name]
set tap_width [$tap_master getWidth]
set step [ord::microns_to_dbu $fp_tap_distance]

set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set left [$box xMin]
  set right [$box xMax]
  set tapped 0
  if { [dict exists $taps $y] } {
    foreach x [dict get $taps $y] {
      if { $x >= $left && $x < $right } {
        set tapped 1
        break
      }
    }
  }
  if { $tapped } {
    continue
  }
  for { set x $left } { $x + $tap_width <= $right } { incr x $step } {
    set inst [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 9121 "Added $added taps to row pieces that tapcell left without one."
