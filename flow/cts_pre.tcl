set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the net for the build
# and join the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "cts: [$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# CLOCK WIRES
# Trunks are kept to M6 and M7, whose resistance is lowest, and the tree
# builder prices them there. Other clock wires are estimated as M5 and M6.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layers {M6 M5}

# TREE BUILDER SETTINGS
source $::env(PNR_CTS_PRE_TCL)
