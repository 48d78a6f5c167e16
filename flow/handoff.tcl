foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# ABSTRACT
if { [info exists ::env(HANDOFF_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# CONSTRAINTS
# The port budgets name the register clock pin nearest the mean arrival of
# the built tree, so the extraction is read before the constraints.
if { [info exists ::env(HANDOFF_SDC)] } {
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
}

if { [info exists ::env(HANDOFF_SDC_OUT)] } {
  write_sdc $::env(HANDOFF_SDC_OUT)
}

# TIMING VIEW
if { [info exists ::env(HANDOFF_LIBERTY)] } {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIBERTY)
}
