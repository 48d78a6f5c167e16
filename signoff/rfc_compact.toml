include = ["signoff/rfc-compact.limits.toml", "signoff/rfc_common.toml"]
name = "rfc-compact"
design = "build/eco/src/design.json"

# REVISION 2 IN THE COMPACT OUTLINE
# The function is that of the patched copies, which make eco-src writes, and
# the reference netlist is their synthesis, from which the derivative's layout
# starts.
[files]
synth = "build/eco/synth/rfc.v"
def = "build/compact/flow/results/asap7/rfc/base/6_final.def"
gds = "build/compact/flow/results/asap7/rfc/base/6_final.gds"

# HAND-OFF VIEWS
# make compact-views copies the views that chip integration reads into handoff/compact/.
[[rebuilt]]
committed = "handoff/compact/rfc.lef"
built = "build/compact/handoff/rfc.lef"

[[rebuilt]]
committed = "handoff/compact/rfc_slow.lib"
built = "build/compact/handoff/rfc_slow.lib"

[[rebuilt]]
committed = "handoff/compact/rfc_fast.lib"
built = "build/compact/handoff/rfc_fast.lib"

[[rebuilt]]
committed = "handoff/compact/rfc_func.sdc"
built = "build/compact/handoff/rfc_func.sdc"

[[rebuilt]]
committed = "handoff/compact/rfc_shift.sdc"
built = "build/compact/handoff/rfc_shift.sdc"

[[rebuilt]]
committed = "handoff/compact/rfc_pins.txt"
built = "build/compact/handoff/rfc_pins.txt"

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
