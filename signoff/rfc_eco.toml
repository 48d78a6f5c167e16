include = ["signoff/rfc.limits.toml", "signoff/rfc_common.toml"]
name = "rfc-eco"
design = "build/eco/src/design.json"

# PATCHED COPIES
# make eco-src applies the patches in eco/ to copies of the RTL and the
# testbench, and writes their design description. The reference netlist is
# the patched RTL synthesized alone.
[files]
synth = "build/eco/synth/rfc.v"
def = "build/eco/flow/results/asap7/rfc/base/6_final.def"
gds = "build/eco/flow/results/asap7/rfc/base/6_final.gds"

# FROZEN LAYOUT
# The start is the routed database of release 1.2 before filler cells, as
# DEF. The netlist change removes the gates of the old STALLS event and of the
# old read data of ID bits 1:0 where no other path uses them.
[frozen]
start = "build/eco/work/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_049211_", "_049212_", "_049221_", "_073378_"]
reason = "gates of the old STALLS event and ID read data that the functional ECO replaces"

# TARGETS OF THE ECO
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# MODES
# The shift constraints of releases 1.2 to 1.4, with which this layout is built.
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1.2/rfc_shift.sdc"]

# HAND-OFF VIEWS
# make eco-views copies the views that chip integration reads into handoff/eco/.
[[rebuilt]]
committed = "handoff/eco/rfc.lef"
built = "build/eco/handoff/rfc.lef"

[[rebuilt]]
committed = "handoff/eco/rfc_slow.lib"
built = "build/eco/handoff/rfc_slow.lib"

[[rebuilt]]
committed = "handoff/eco/rfc_fast.lib"
built = "build/eco/handoff/rfc_fast.lib"

[[rebuilt]]
committed = "handoff/eco/rfc_func.sdc"
built = "build/eco/handoff/rfc_func.sdc"

[[rebuilt]]
committed = "handoff/eco/rfc_shift.sdc"
built = "build/eco/handoff/rfc_shift.sdc"

[[rebuilt]]
committed = "handoff/eco/rfc_pins.txt"
built = "build/eco/handoff/rfc_pins.txt"

# PLANTED REVIEW FAULTS
# Each patch goes into the base RTL, and make applies the ECO patches on top.
[[fault]]
patch = "tests/faults/r01_result_write_in_r1.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r02_fill_ignores_results.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r03_dirty_victim_per_requester.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r04_hits_pinned_to_crossbar.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r05_no_skid_register.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r06_drain_before_data.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r07_forward_held_counted_free.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r08_snapshot_reset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r15_lane_results_unbounded.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r16_four_buffer_entries.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r17_ports_reset_with_logic.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_reset_edge.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_enable_early.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_closed_for_drains.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_test_enable_high.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/macros_on_core_clock.patch"
build = "make eco-src"
fails = "bench"

# ECO NOT APPLIED
[[fault]]
patch = "tests/faults/eco_stalls_old_event.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_id_revision_1.patch"
build = "make eco-src"
fails = "bench"
