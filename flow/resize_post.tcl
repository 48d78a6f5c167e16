source $::env(STAGE_MARGINS_FILE)

# PORT BUFFERS
# The setup repair below may remove the buffer between a port and its logic,
# which sign-off requires (it took the one of lres_valid on compact-1). With
# KEEP_PORT_BUFFERS at 1 the buffers on port nets are held through every
# later repair. The base leaves it unset, since its layout is frozen. The
# scan ports are left free, because the chains are stitched again at the
# tree stage through their buffers.
if { [info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) } {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [string match scan_* [$bterm getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  utl::info FLW 9131 "Held $held buffers on port nets."
}

# SETUP REPAIR AT PLACEMENT
# Hold is left to the clock tree stage, where the clocks are propagated.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place -repair_tns 100 -verbose
report_worst_slack -max
report_tns
