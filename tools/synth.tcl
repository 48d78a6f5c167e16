set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The LVT views come first, so flops and clock buffers are LVT and the
# first file sets the time unit (ps). The SRAM view comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set dont_use {}
foreach line [split [read [open $::env(DONT_USE_FILE)]] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    lappend dont_use $line
  }
}
set_dont_use $dont_use
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# REGISTERS
# Registers stay as written, constant or equal ones too, so the RTL check
# can pair every flop with its source register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set params {}
if { [info exists ::env(ENTRIES)] && $::env(ENTRIES) ne "" } {
  lappend params -parameter ENTRIES=$::env(ENTRIES)
}
read_rtl -top $::env(DESIGN_NAME) -include rtl {*}$params {*}$::env(RTL_FILES)
link_design

# Clock gates that are always open in a build would be dropped otherwise.
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset terms of the test-mode bypass stay apart. Merged into one gate or
# into each register's reset, they let the raw reset pin reach the registers
# structurally in function mode.
set_dont_touch [get_nets {rst_core_test rst_core_func rst_port_func rst_core_n rst_port_n}]
set_dont_touch [get_nets {rst_apb_test rst_apb_func rst_pport_func rst_apb_n rst_pport_n}]

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# BUILD
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt

write_netlist $out/$::env(DESIGN_NAME).v
