# SRAM MACROS
set block [ord::get_db_block]
set placed 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $fp_macro_master } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {u_bank\\?[\[_](\d+)\\?[\]_]} $name -> bank] ||
       ![regexp {(?:^|[^A-Za-z])(low|high)(?:[^A-Za-z]|$)} $name -> half] } {
    utl::error FLW 9101 "Cannot tell the bank and half of macro $name."
  }
  lassign [dict get $fp_macros [list $bank $half]] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  incr placed
}

if { $placed != [dict size $fp_macros] } {
  utl::error FLW 9102 "Placed $placed macros of [dict size $fp_macros]."
}
