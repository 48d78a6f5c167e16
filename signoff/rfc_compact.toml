include = ["signoff/rfc-compact.limits.toml", "signoff/rfc_common.toml"]
name = "rfc-compact"
design = "build/revision3/src/design.json"

# REVISION 3 IN THE COMPACT OUTLINE
# The function is that of the copies of revision 3, which make revision3-src
# writes, and the reference netlist is their synthesis, from which the
# derivative's layout starts.
[files]
synth = "build/revision3/synth/rfc.v"
def = "build/compact/flow/results/asap7/rfc/base/6_final.def"
gds = "build/compact/flow/results/asap7/rfc/base/6_final.gds"

# MODES
# Shift mode times scan_en against clk.
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

# SCAN ENABLE
# Revision 3 times scan_en against clk in shift mode with the budget of the
# scan ports (Crailsheim-RFC integration notes, Scan).
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# CROSSINGS IN SHIFT MODE
# Shift mode times scan_en, so the paths from the reset pins through the
# synchronous resets and the scan muxes' data inputs are searched there too.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode high the raw reset pins reach every flop past the synchronizers, and the tester holds them steady through a shift and its capture"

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
committed = "handoff/compact/rfc_shift_slow.lib"
built = "build/compact/handoff/rfc_shift_slow.lib"

[[rebuilt]]
committed = "handoff/compact/rfc_shift_fast.lib"
built = "build/compact/handoff/rfc_shift_fast.lib"

[[rebuilt]]
committed = "handoff/compact/rfc_pins.txt"
built = "build/compact/handoff/rfc_pins.txt"

# PLANTED REVIEW FAULTS
# Each patch goes into the base RTL, and make applies the patches of revisions 2 and 3 on top.
[[fault]]
patch = "tests/faults/r01_result_write_in_r1.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r02_fill_ignores_results.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r03_dirty_victim_per_requester.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r04_hits_pinned_to_crossbar.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r05_no_skid_register.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r06_drain_before_data.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r07_forward_held_counted_free.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r08_snapshot_reset.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_lanes_unbounded.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r16_four_buffer_entries.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/r17_ports_reset_with_logic.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/apb_reset_edge.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_enable_early.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_closed_for_drains.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_test_enable_high.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/macros_on_core_clock.patch"
build = "make revision3-src"
fails = "bench"

# A PATCH NOT APPLIED
[[fault]]
patch = "tests/faults/eco_stalls_old_event.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_id_revision_2.patch"
build = "make revision3-src"
fails = "bench"

# REVISION 3
[[fault]]
patch = "tests/faults/revision3_lanes_counted_from_acceptance.patch"
build = "make revision3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/revision3_turn_from_last_edge.patch"
build = "make revision3-src"
fails = "bench"
