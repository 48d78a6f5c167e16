include = "signoff/rfc.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/rfc.v"
def = "$flow/results/asap7/rfc/base/6_final.def"
gds = "$flow/results/asap7/rfc/base/6_final.gds"

# SRAM MACRO
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cdc_req", "u_cdc.cdc_ack", "u_cdc.cdc_core_reset"]
reason = "handshake request, acknowledge and core-in-reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cdc_cmd", "u_cdc.cdc_rdata"]
reason = "command and snapshot are held by the four-phase handshake and loaded only after the synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the APB slave decodes paddr[11:2] and ignores the byte offset"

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
