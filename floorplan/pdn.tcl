# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $fp_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $fp_rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M8 M9} {
  lassign [dict get $fp_straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# M8 lies on top of M6 straps of its own net, and the two are joined by single
# via stacks on every twentieth M7 track. A joined overlap would put a solid M7 bar
# under every M8 strap and cut every vertical M7 route. The wide power via rule
# leaves a 288 x 32 nm M7 pad, below the 44 nm vertical width of M7, so the
# stacks take the plain M6-M7 rule and its 54 nm tall pad.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch [dict get $fp_cut_pitch M6-M8] \
  -split_cuts [list M7 $fp_stack_pitch] -ongrid M7 -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $fp_cut_pitch M8-M9]

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $fp_macro_master \
  -halo [list $fp_halo $fp_halo $fp_halo $fp_halo]
add_pdn_connect -grid sram -layers {M4 M5}
