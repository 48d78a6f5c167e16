# PINS IN THE WRITTEN ORDER
set block [ord::get_db_block]
set placed 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $fp_pins $name] } {
    utl::error FLW 9111 "Port $name has no place in the pin order."
  }
  lassign [dict get $fp_pins $name] layer x y edge
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set width [ord::dbu_to_microns $width]
  set half [expr { $fp_pin_length / 2 }]
  switch $edge {
    west  { set size [list $fp_pin_length $width]; set x [expr { $x + $half }] }
    east  { set size [list $fp_pin_length $width]; set x [expr { $x - $half }] }
    north { set size [list $width $fp_pin_length]; set y [expr { $y - $half }] }
    south { set size [list $width $fp_pin_length]; set y [expr { $y + $half }] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr placed
}

if { $placed != [dict size $fp_pins] } {
  utl::error FLW 9112 "Placed $placed pins of [dict size $fp_pins]."
}
