# CLOCK MODEL
# The latencies that placement timed are taken off before the tree is built.
source $::env(PROJECT_ROOT)/flow/clock_model.tcl
clock_model_unset $clock_model_latency

set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each bank clocks its two macros through a clock gate of its own. The tree
# builder would give the gates a tree of their own, clocked well ahead of the
# registers, so each gate leaves the clock net for the build, its macros'
# clock pins leave the gated net, and both join the register tree afterwards.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set ::sram_gates {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    error "cts: [$inst getName] has no clock pin on a net"
  }
  set driver [net_driver [$pin getNet]]
  if { $driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
    error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
  }
  dict lappend ::sram_gates [[$driver getInst] getName] [$inst getName]
}
set ::sram_clock_pins {}
dict for {gate srams} $::sram_gates {
  set gate_inst [$block findInst $gate]
  set clock_pin [$gate_inst findITerm CLK]
  if { [$clock_pin getNet] eq "NULL" } {
    error "cts: clock gate $gate has no clock"
  }
  set root [[$clock_pin getNet] getName]
  $clock_pin disconnect
  foreach name $srams {
    [[$block findInst $name] findITerm clk] disconnect
  }
  lappend ::sram_clock_pins [list $gate $root $srams]
}
puts "cts: [llength $::sram_clock_pins] SRAM clock gates with [llength [concat {*}[dict values $::sram_gates]]] SRAM clock pins taken off the clock net"

# CLOCK WIRES
# Trunks are kept to M6 and M7, whose resistance is lowest, and the tree
# builder prices them there. Other clock wires are estimated as M5 and M6.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layers {M6 M5}

# TREE BUILDER SETTINGS
source $::env(PNR_CTS_PRE_TCL)
