include = ["signoff/rfc.limits.toml", "signoff/rfc_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/rfc.v"
def = "$flow/results/asap7/rfc/base/6_final.def"
gds = "$flow/results/asap7/rfc/base/6_final.gds"

# MODES
# The shift constraints of releases 1.2 to 1.4, with which this layout is built.
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1.2/rfc_shift.sdc"]

# HAND-OFF VIEWS
# make handoff-views copies the views that chip integration reads into handoff/.
[[rebuilt]]
committed = "handoff/rfc.lef"
built = "build/handoff/rfc.lef"

[[rebuilt]]
committed = "handoff/rfc_slow.lib"
built = "build/handoff/rfc_slow.lib"

[[rebuilt]]
committed = "handoff/rfc_fast.lib"
built = "build/handoff/rfc_fast.lib"

[[rebuilt]]
committed = "handoff/rfc_func.sdc"
built = "build/handoff/rfc_func.sdc"

[[rebuilt]]
committed = "handoff/rfc_shift.sdc"
built = "build/handoff/rfc_shift.sdc"

[[rebuilt]]
committed = "handoff/rfc_pins.txt"
built = "build/handoff/rfc_pins.txt"

# PLANTED REVIEW FAULTS
[[fault]]
patch = "tests/faults/r01_result_write_in_r1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r02_fill_ignores_results.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r03_dirty_victim_per_requester.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r04_hits_pinned_to_crossbar.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r05_no_skid_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r06_drain_before_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r07_forward_held_counted_free.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r08_snapshot_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r15_lane_results_unbounded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r16_four_buffer_entries.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r17_ports_reset_with_logic.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_reset_edge.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_enable_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_closed_for_drains.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_test_enable_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/macros_on_core_clock.patch"
fails = "bench"
