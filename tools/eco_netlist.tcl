# The layout tool's own netlist change: registers, macros and ports take the
# signals of the edited netlist, cells that still serve stay, and new cells
# get a place near their pins.
update_netlist $::env(ECO_NETLIST)
