foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The writers put the tool and its version into the first line. That line
# is left out of every view, so that a view written again from the same
# layout equals the committed one.
proc write_view {path command} {
  {*}$command $path.full
  set in [open $path.full]
  set out [open $path w]
  while { [gets $in line] >= 0 } {
    if { ![string match $::env(HANDOFF_STAMP_LINE) $line] } {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $path.full
}

# ABSTRACT
if { [info exists ::env(HANDOFF_LEF)] } {
  write_view $::env(HANDOFF_LEF) {write_abstract_lef -bloat_occupied_layers}
}

# CONSTRAINTS
# The port budgets name the register clock pin nearest the mean arrival of
# the built tree, so the extraction is read before the constraints.
if { [info exists ::env(HANDOFF_SDC)] } {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1

  # A timing model writer may count the clock port's driving cell into every
  # arc, so the timing views are written without the input driving cells.
  # The command is skipped while the constraints are read, and the chip's
  # own drivers take its place.
  if { [info exists ::env(HANDOFF_LIBERTY)] } {
    rename set_driving_cell handoff_set_driving_cell
    proc set_driving_cell {args} {}
  }
  read_sdc $::env(HANDOFF_SDC)
}

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_view $::env(HANDOFF_SDC_OUT) {write_sdc -no_timestamp}
}

# TIMING VIEW
if { [info exists ::env(HANDOFF_LIBERTY)] } {
  write_view $::env(HANDOFF_LIBERTY) \
    [list write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME)]
}
