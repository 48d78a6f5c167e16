set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "scan swap: no net scan_en"
}

# FLOPS WITHOUT A SCAN TWIN
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_} $master] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|DHL|DLL|SDFL)} $master] } {
    error "scan swap: [$inst getName] ($master) has no scan twin"
  }
}

# SWAP TO SDFH
# The flop is rebuilt under its own name, because the scan master has more
# pins and dbInst swapMaster refuses that.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin eq "NULL" } {
    error "scan swap: no master SDFHx${drive}_ASAP7_75t_$vt"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
