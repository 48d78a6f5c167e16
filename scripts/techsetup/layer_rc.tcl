foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# One process corner, as sign-off extracts it. Unmerged segments keep one resistor and one capacitor per
# wire shape, so that each can be charged to its layer and to its drawn length, line ends included.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -max_res 0 -no_merge_via_res

# PER-LAYER SUMS
set prefix [expr {[info exists ::env(NET_PREFIX)] ? $::env(NET_PREFIX) : ""}]
array set length {}
array set resistance {}
array set capacitance {}
array set segments {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {$prefix ne "" && ![string match "${prefix}*" [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach rseg [$net getRSegs] {
        set shape [$wire getShape [$rseg getShapeId]]
        if {![$shape isSegment]} continue
        set layer [[$shape getTechLayer] getName]
        set drawn [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        if {![info exists length($layer)]} {
            set length($layer) 0.0
            set resistance($layer) 0.0
            set capacitance($layer) 0.0
            set segments($layer) 0
        }
        set length($layer) [expr {$length($layer) + $drawn}]
        set resistance($layer) [expr {$resistance($layer) + [$rseg getResistance 0]}]
        set capacitance($layer) [expr {$capacitance($layer) + [$rseg getCapacitance 0 1.0]}]
        incr segments($layer)
    }
}

set stream [open $::env(OUT_CSV) w]
puts $stream "layer,segments,length_um,resistance_ohm,capacitance_ff"
foreach layer [lsort [array names length]] {
    puts $stream "$layer,$segments($layer),$length($layer),$resistance($layer),$capacitance($layer)"
}
close $stream
