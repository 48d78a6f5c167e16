Crailsheim-RFC
==============

Crailsheim-RFC is the operand register cache and banked vector register file
of a GPU shader core, built flat as level `rfc` on ASAP7 for 800 MHz. It takes
one instruction per cycle from the warp scheduler and delivers its three
256-bit source operands to the execution lanes five cycles later, hit or miss,
unless the instruction's own misses meet in one bank. The 2,048 vector
registers (32 warps by 64) live in eight single-ported banks of two
`fakeram_256x128` macros each. In front of them sits a fully associative cache
of `ENTRIES` = 12 entries in flops with three operand read ports, two result
write ports, a fill port and a victim port, and a six-entry write-back buffer.
An APB register set on its own clock gives counters and a flush.

![routed layout of revision 3 in the compact outline](runs/layout_revision3_small.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`).

The RTL was frozen at commit 114b357, with `ENTRIES` = 12 and the outline
fixed from that netlist. Release 1.1 changes it once, with the power report
of release 1.0 as its reason: each bank's two SRAM macros are now clocked
through a clock gate that opens only at the edges at which the bank reads or
drains (commit 72180b0, `runs/power.rst`). Release 1.2 changes only the
flow and the technology set-up, so that the stage margins hold again
(`runs/margins.rst`). Release 1.3 is revision 2 of the block, a functional
ECO on the routed layout of release 1.2: `STALLS` counts the issue cycles
that the block refused, and `ID` reads 0x52460C02 (`runs/eco.rst`). The RTL
of release 1.2 stays frozen, and the change is a pair of patches in `eco/`
that `make` applies to copies. Release 1.4 adds the compact derivative
`rfc-compact`, revision 2 laid out afresh for a smaller slot of the chip
floorplan, a die of 209.952 x 251.91 um (52,889 um2, 19.6% under the base),
with the base's constraints, scan and technology set-up (`runs/compact.rst`).
Release 1.5 is revision 3, laid out afresh in that outline: the result port
turn is decided from the valids at the pins and the hold for the lanes counts
refused lane results, so that issue runs at one instruction per cycle on lane
and load traffic whose misses fall on distinct banks, its shift constraints
time `scan_en`, and `ID` reads 0x52460C03 (`runs/revision3.rst`). Revision 3
is again a pair of patches in `eco/`, applied on top of revision 2's. The
layouts of releases 1.2 to 1.4 keep their RTL, constraints and flow.

Targets and results
-------------------

The base outline holds revision 2. Its figures come from the layout `eco-1`
of release 1.3, the functional ECO on `margin-11` of release 1.2, and its
recorded sign-off `record-4`
(`runs/eco.rst`). `make eco` gives the same final DEF of `eco-1` from commit
cf97e85 on, and `release-4` rebuilt it bit for bit from the release commit
8d00437. The ECO redoes no stage of the flow, so the stage margins
and the correlation are those of `margin-11` and `record-3`
(`runs/margins.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | setup WNS +143.5 ps at SS, hold WNS +8.1 ps at FF, in both modes and at three corners | record-4 |
| power of the sustained workload (goal) | at most 100 mW | 88.80 mW (release 1.0: 117.27 mW) | record-4 |
| issue rate of the sustained workload, `ISSUED / (ISSUED + STALLS)` in the testbench's workload run, which issues in every cycle | 1.0 | 1.000000 | record-4 |
| issue to operands without a bank conflict | at most 8 cycles | 5 | record-4 |
| placed instances (standard cells after placement and repair) | about 50,000 | 49,465 (53,571 after the trees, hold repair, routing and the ECO) | margin-11, eco-1 |
| outline | 48% starting utilization, about 1.2:1, die area at most 65,800 um2 | core 232.146 x 278.64 um, die 234.306 x 280.80 um (65,793 um2), 1.198:1, unchanged | record-4 |
| SLVT share of cells | at most 25% | 3.5% placed, 4.2% routed | margin-11, eco-1 |
| core clock insertion, skew over every sink | 350 ps, 80 ps | 327.9 ps, 51.4 ps with the SRAM clock pins (own check); sign-off: latency 285 ps, skew 43 ps over registers | eco-1, record-4 |
| static IR drop | 3% per rail | 0.85% (5.92 mV) | record-4 |
| pre-route RC against extraction, M2 to M7 | within 5% | R equal, C within 3.6% (M5) | margin-11 |
| setup WNS at global route against extraction | within 30 ps | -26.6 ps (92.2 against 118.8 ps) | margin-11 |
| stage slack less margin against the routed result | within 25 ps | -5.5 ps placement, +1.0 ps tree, -6.6 ps global route | margin-11 |
| ECO: cells added, removed, resized, moved; nets rerouted | 8, 6, 0, 0; 60 (set from the plan) | 5, 4, 0, 0; 26, with ports, pins, pin order, outline, clock tree and placement frozen | record-4 |
| testbench coverage | 90% of lines and branches | 100% lines, 99.1% branches | record-4 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | record-4 |
| review findings planted as faults | every finding with a fix in the RTL | 18 of 18 caught (12 of release 1.0, 4 on the SRAM clock gates, 2 that drop an ECO patch) | record-4 |

The compact derivative (`rfc-compact`) has the targets of the base, and its
die must fit the slot of 210.0 x 252.0 um. From release 1.5 it holds
revision 3. Its figures come from the layout `compact-5` and its recorded
sign-off `record-7` at commit bec147d (`runs/revision3.rst`); the figures of
revision 2 in this outline (`compact-2`, `record-6`) stand in
`runs/compact.rst`.

| target | limit | revision 3, compact derivative | run |
|---|---|---|---|
| die in the slot | 210.0 x 252.0 um, at most 52,920 um2 | 209.952 x 251.91 um (52,889 um2), core 207.792 x 249.75 um, 1.200:1 | compact-5 |
| starting utilization | about 60% (the slot's) | 59.8%, placed 60.9% (at most 72%) | compact-5 |
| setup WNS at SS, hold WNS at FF, both modes, three corners | 0 | +145.7 ps, +12.2 ps (flow: +127.1 ps, +12.5 ps) | record-7 |
| issue rate, `ISSUED / (ISSUED + STALLS)`, on lane streams whose results come 10 to 17 edges after the operands, and on loads and multiply-adds in phase (load returns 5 to 9 edges after) | 1.0 | 1.000000 in each (revision 2: 0.616 to 0.843, and 0.970 to 0.985) | test `lanes`, record-7 |
| idle issue cycles of a scheduler that waits for its load returns, warps staggered | | 0 in 6,000 (revision 2: 736 in 6,736) | test `lanes`, record-7 |
| issue rate of the sustained workload, as above | 1.0 | 1.000000 | record-7 |
| power of the sustained workload (goal) | at most 100 mW | 93.39 mW | record-7 |
| static IR drop | 3% per rail | 1.04% (7.30 mV) | record-7 |
| clock latency, skew, port skew (sign-off) | | 289.9 ps, 51.2 ps, 30.0 ps (shift mode, where `scan_en` makes every register a port register; 29.0 ps functional) | record-7 |
| `scan_en` in shift mode against `clk`, 5 ns and 0 ns budget | 0 | setup +3,158.9 ps at SS, hold +36.9 ps at FF | compact-5 |
| DRC, router violations | 0 | 0, 0 | record-7 |
| testbench coverage, mutants caught, planted faults | 90%; 26 of 30, 14 of 20; all | 100% lines, 99.1% branches; 30 of 30, 19 of 20; 20 of 20 | record-7 |
| placed instances | about 50,000 | 50,496 (57,211 after the trees, hold repair and routing) | compact-5 |
| SLVT share of cells | at most 25% | 5.5% placed, 6.1% routed | compact-5 |
| core clock insertion, skew over every sink (own check) | 350 ps, 80 ps | 334.2 ps, 56.1 ps | compact-5 |
| pre-route RC against extraction, M2 to M7 | within 5% | R equal, C of M7 +6.1% (**fails**, listed in `signoff/pending`), others within 4.9% | compact-5 |
| setup WNS at global route against extraction | within 30 ps | -36.0 ps (91.1 against 127.1 ps, **fails**, listed in `signoff/pending`) | compact-5 |
| stage slack less margin against the routed result | within 25 ps | -9.9 ps placement, -22.8 ps tree, -16.0 ps global route | compact-5 |
| hand-off views against flat timing | within 10 ps | 9.2 ps (functional mode; the shift-mode views are not checked) | compact-5 |

Status
------

The block is **signed off** by the sign-off command at its three configurations.
Release 1.2 (`rfc`) ended in SIGNOFF PASS in `record-3` and `release-3`, with
all eleven own checks of `make signoff`, the stage margins among them. The
ECO of release 1.3 (`rfc-eco`) ended in SIGNOFF PASS in `record-4`, with 31
checks passed, its frozen table and its targets among them, and under the
release bars in `release-4`. The clean run of both from the release commit
is recorded in the Release 1.3 section. The compact derivative
(`rfc-compact`) holds revision 3 from release 1.5 and ended in SIGNOFF PASS
in `record-7` with 30 checks passed. Of its own checks, two correlation
figures of the technology set-up miss: the M7 capacitance (+6.1% against 5%)
and the global-route WNS (36.0 ps under the routed one, against 30 ps). Each
stands in `signoff/pending` (`compact-m7-capacitance`,
`compact-grt-correlation`) with its own step, and the set-up, fitted on the
base's layouts, is not refitted for the derivative. The derivative is
therefore signed off by the sign-off command but not by every own check.

Closed:

- specification, interface, the plan review, the second review (R15 to R17),
  the review of the write-back buffer as built (R18 to R20, R18 closed by an
  interface rule on the lanes and the load unit at a core reset), the review
  of the SRAM clock gates (R21 to R23), the review of the ECO plan (R24 to
  R29) and the review of the compact derivative's plan (R30 to R37, none in
  the RTL), with the RTL findings planted as faults, in `doc/`; the Murphi
  models,
  the pipeline model and the Python reference model in `model/`
- the RTL with the SRAM clock gates and their assertions, and the testbench
  of twelve runs (locked) passing in Verilator and in the simulator; the bank
  activity of the workload (`make activity`)
- revision 2 as patches in `eco/` (`STALLS` counts refused issue cycles, `ID`
  0x52460C02), the patched testbench passing on the patched copies and
  failing on the RTL of release 1.2 (`make eco-bench`)
- revision 3 as patches on top of revision 2's (the result port turn from the
  pins, the debt of refused lane results, `ID` 0x52460C03), its bench passing
  its 12 runs in both simulators and failing on revision 2 in test `lanes`
  (`make revision3-bench`), four planted faults of revision 3, and the review
  R38 to R40
- shift constraints that time `scan_en` against `clk` for revision 3, with
  timing views of shift mode; the layouts of releases 1.2 to 1.4 keep their
  shift constraints in `constraints/release_1.2/`
- constraints for both modes, the technology set-up with stage margins fitted
  over twelve layouts, the floorplan and power grid generators, scan with 17
  chains stitched again after the tree
- synthesis, placement with a clock model of the tree to come, clock trees
  with the SRAM gates in place of the macro clock buffers and a repair that
  keeps placement's sizing, a global-route repair on constraints read on its
  own wires, hold repair in both modes with the route repair reading the
  constraints on the extracted routes, routing, fill and GDS (`make gds`);
  no hold buffer on an output port
- the functional ECO on the routed database (`make eco`): the patched RTL
  synthesized alone, the changed cones copied into the routed netlist and
  taken on by the router, new cells next to their pins with every start cell
  locked, incremental routing, new paths timed, fill and GDS; its equivalence
  with the patched RTL (`make eco-eq`) and its own checks
- the hand-off views in `handoff/` (release 1.2) and `handoff/eco/`
  (revision 2), rebuilt equal by `make handoff` and `make eco-handoff`, and
  the timing model check against flat timing on both
- the compact derivative (`make compact`): the floorplan script, the
  floorplan and count checks taking the slot, channel, strip and pin reach as
  parameters with the base's values as defaults; the derivative's layout from
  the synthesis of revision 3 with padding in global placement, its own
  checks, the set-up's records on it with each listed figure judged in a step
  of its own, and its views in `handoff/compact/`
- `make signoff`: the clean rebuild, the own checks, the hand-off and the
  whole sign-off run of the base, then the ECO and the compact derivative,
  each with its checks, hand-off and sign-off run
- CI: the sign-off checks lock, design, bench, coverage and mutants, those
  of lock, design and bench on the ECO's patched copies, those of lock,
  design and bench of revision 3, the compact derivative's flow through
  detailed placement with the floorplan check and its early sign-off, the
  flow through detailed placement with its
  checks, equivalence of the placed netlist with the RTL, the early sign-off
  on the placed DEF, the floorplan, count, scan shift and four-state checks

Open:

- the technology set-up on the compact derivative: on `compact-5` its M7
  capacitance lies 6.1% over the extraction and its global-route WNS 36.0 ps
  under the routed one, against 5% and 30 ps; the global routes put the worst
  path on a crossbar select net that routes 156 ps faster. On the three
  layouts of revision 3 the figures moved with the padding (M4 from -8.3% to
  -4.2%, M7 from +4.1% to +6.6%, the global-route figure from -3.8 to -36.0
  ps). The set-up is not refitted for the derivative, and the flow notes (The
  set-up on the second floorplan) say what its next revision would fit
- the lanes' queue bound of revision 3 depends on the lanes' delay (`P + 18`
  results, 21 for lanes of three edges), where revisions 1 and 2 bound it by
  16 at the cost of issue; revisions 1 and 2, and so the base layouts and
  `compact-2`, keep the old hold and leave `scan_en` untimed
- the shift-mode timing views are not compared with flat timing, and the
  Murphi pipeline model follows the turn order and the lane count of
  revision 2
- the base's flow can lose a port buffer in the placement repair, as
  `compact-1` did on `lres_valid`; the derivative holds its port buffers
  (`KEEP_PORT_BUFFERS`), while the frozen base keeps its flow, whose layout
  has every port buffer
- the stage margins and the global-route correlation hold on `margin-11`, but
  not on every layout of its flow: the placement losses spread over 55 ps, 5
  ps more than one margin can cover, and the global-route figure lay up to
  38.6 ps under the routed one, against 30 ps, on two of nine layouts
  (`margin-10`, and `margin-12` with the placer's second seed). On `margin-11`
  it lies 26.6 ps under (`doc/flow.rst`, Correlation and margin records)
- during the placement stages the timer drops the crossing exceptions after
  the scan swap, because the constraints name the flops as synthesis wrote
  them and the swap replaces those instances; the tree stage reads the
  constraints again, and sign-off times them (`runs/margins.rst`, Not
  checked)
- routed setup is lower than in release 1.1 (+143.5 ps at sign-off against
  +204.7 ps), because the tree stage no longer resizes what placement sized
- the mutant at `rtl/rfc_arb.sv:54` survives: it forces an idle read of bank
  5, which reloads a read register that nothing uses before the next real
  read, so no port shows it
- R26 of the review: an unknown `iss_valid` after a reset makes `STALLS`
  unknown in a four-state simulation; the interface forbids it, and no test
  drives it
- the timing views leave out the exceptions that a timing model cannot carry,
  and the SRAM's figures rest on a typical-only view, so power, IR drop and
  the paths through the macros are estimates
- the sign-off configuration adds the 4 mW per macro of the requirements on
  top of the SRAM view's own 0.59 mW, so its power figure counts the macros
  twice (`doc/integration.rst`, Power)

Release 1.5
-----------

Release 1.5 is revision 3 of the block in the compact outline. Revision 2
held issue while 15 lane results were outstanding, counted from acceptance,
so a lane stream whose results came ten or more edges after the operands
ran at 0.843 to 0.616 although every result was taken at once, and its
result port turn, decided from the last edge, lost a result slot at each
change between lane and load traffic (6,000 instructions in 6,092 offered
cycles in phase, 736 idle cycles for a scheduler waiting for its loads). Its
constraints timed no path from `scan_en`. The run record is
`runs/revision3.rst` (the streams and their causes, the timing of `scan_en`,
the layouts `compact-3` to `compact-5`, the split correlation step,
`record-7`).

What changed from release 1.4:

- RTL of revision 3 in `eco/revision3_rtl.patch` (applied after revision 2's
  patches): the turn from the valids at the pins, a debt of refused lane
  results in place of the count, issue held while it is 8 or more, `ID`
  0x52460C03; the bench in `eco/revision3_tb.patch`, with the lane streams
  and phased streams inside test `lanes` and the checks of the new turn, the
  debt and the queue bound of `P + 18`; `make revision3-src`,
  `revision3-synth`, `revision3-bench`
- `constraints/rfc_shift.sdc` times `scan_en` against `clk` (5 ns, 0 ns);
  the base and the ECO read `constraints/release_1.2/rfc_shift.sdc`, so `make`
  still rebuilds `margin-11` and `eco-1` bit for bit; `constraints/rfc_flow.sdc`,
  which nothing read, is removed
- the compact derivative is built from revision 3 with two sites of padding
  in global placement, the band's congestion after the global-route repair
  having doubled with revision 3's netlist (`compact-3`: 1,120 gcell edges
  over the adjusted capacity, setup +44.5 ps, stage margins missed;
  `compact-5`: 167 edges, +127.1 ps); its hand-off adds timing views of
  shift mode
- `signoff/rfc_compact.toml`: revision 3's copies and synthesis, its shift
  constraints, a port budget and a shift-mode crossing entry that timing
  `scan_en` needs, and four planted faults of revision 3 in place of the two
  that its patches supersede
- `make check-rc-listed` and `check-grt` and `scripts/techsetup.py --listed`,
  so that each figure listed in `signoff/pending` is judged in a step of its
  own and every other figure of the correlation fails as usual
- documents: the interface and specification for revision 3 (turn, debt,
  bound, `ID`) and with the reset, turn, token, victim order, test-mode,
  APB and stopped-clock rules stated as the block does them, the review
  R38 to R40, the integration notes (Compact derivative, Modes and
  exceptions, Scan, Known limitations) and the flow notes

| target | limit | release 1.4 (`compact-2`, `record-6`) | release 1.5 (`compact-5`, `record-7`) |
|---|---|---|---|
| issue rate on lane streams, results 10 to 17 edges after the operands | 1.0 | 0.843 to 0.616 | 1.000000 |
| issue rate in phase, load returns 5 to 9 edges after | 1.0 | 0.985 to 0.970 | 1.000000 |
| `scan_en` timed in shift mode | | no | setup +3,158.9 ps, hold +36.9 ps |
| setup WNS at SS, hold WNS at FF | 0 | +169.0 ps, +5.7 ps | +145.7 ps, +12.2 ps |
| power of the sustained workload | at most 100 mW | 89.01 mW | 93.39 mW |
| static IR drop | 3% | 0.79% | 1.04% |
| routed cells, hold buffers | | 54,894, 4,837 | 57,211, 6,181 |
| set-up correlation misses listed | | M4 capacitance -6.9% | M7 capacitance +6.1%, global-route WNS -36.0 ps |
| planted faults caught | all | 18 of 18 | 20 of 20 |

`record-7` is the whole sign-off of `rfc-compact` on `compact-5`, recorded
at bec147d: SIGNOFF PASS with 30 checks passed. A clean checkout of 40a0093
with an empty build folder gave `compact-5` bit for bit (`make compact`,
final DEF `85b8cc7b348f...`), and `make gds` gave `margin-11` bit for bit
with the shift constraints of release 1.2 read from their new place. CI in a
fresh clone with an empty home folder: `ci: 13 passed, 0 failed` at b95150c.

Release 1.5 is commit bec147d; later commits change only documents and run
records. `SIGNOFF_JOBS=12 RELEASE=1 make signoff THREADS=8` from a clean
checkout of it with an empty build folder (`release-7`, about 165 min)
rebuilt `margin-11`, `eco-1` and `compact-5` bit for bit, passed every own
check and hand-off step of the three levels but the derivative's two listed
figures, and ended in SIGNOFF PASS under the release bars at `rfc` (31 checks
passed, faults 16 of 16), `rfc-eco` (32, faults 18 of 18) and `rfc-compact`
(31, faults 20 of 20), with `record` equal on every figure of each level: `signoff:
31 passed, 0 failed, 2 failed and listed in signoff/pending`.

Release 1.4
-----------

Release 1.4 adds the compact derivative, revision 2 in the slot of 210.0 x
252.0 um that the chip floorplan offers, 19.6% under the die of release 1.2,
about 0.26 mm2 over the 20 copies. The RTL, testbench, constraints, set-up
and scripts of the base and the ECO stay as they were, and `make` still
rebuilds `margin-11` and `eco-1` bit for bit. The run record is
`runs/compact.rst` (the plan and its review, the layouts `compact-1` and
`compact-2`, the sign-off failure of `compact-1` and its fix, the set-up on
the second floorplan).

What changed from release 1.3:

- `floorplan/floorplan.py` takes the slot, the bank channel, the least strip
  and the north pins' reach as parameters; the floorplan and count checks
  take the derivative's targets; the base's values stay the defaults
- `make compact` and its checks and views (`COMPACT_*` in the Makefile), with
  the set-up generated into `build/compact/tech`, equal to the base's
- `KEEP_PORT_BUFFERS`, a flow setting of the derivative that holds the
  buffers on port nets through the repairs (`compact-1` lost the one of
  `lres_valid` and failed sign-off's port buffer check)
- `signoff/rfc_compact.toml` (`rfc-compact`): the locked limits with the
  slot's die area, the patched copies, the derivative's layout, its views in
  `handoff/compact/` and the faults of `rfc-eco`
- `make signoff` builds, checks, hands off and signs off the derivative after
  the ECO, counts a miss listed in `signoff/pending` apart, and records only
  the levels that `RECORD` names; CI adds the derivative's lock and design
  checks and its flow through detailed placement with the floorplan check
- documents: the plan in the specification (Compact derivative), the review
  R30 to R37, the integration notes (Compact derivative) and the flow notes
  (Derivative outlines, The set-up on the second floorplan)

Release 1.4 is commit 10f67f4. `SIGNOFF_JOBS=12 RELEASE=1 make signoff
THREADS=8` from a clean checkout of it with an empty build folder
(`release-6`, 254 min, of which the first 95 shared the machine with a CI run
and the rebuilds of the earlier releases) rebuilt `margin-11`, `eco-1` and
`compact-2` bit for bit, passed every own check and hand-off step of the
three levels but the derivative's listed M4 capacitance, and ended in
SIGNOFF PASS under the release bars at `rfc` (31 checks passed, faults 16 of
16), `rfc-eco` (32, faults 18 of 18) and `rfc-compact` (31, faults 18 of 18),
with `record` equal on all 17 figures of each level: `signoff: 30 passed, 0
failed, 1 failed and listed in signoff/pending` (`runs/compact.rst`, Release
run (release-6)). The derivative's record is `record-6`. The candidate
34f44f2 had gone through the same run before (`release-5`, 108 min), in
which the sign-off command refused to write the derivative's record in a
release run; `make signoff` now refuses `RELEASE=1` with `RECORD` before it
builds.

The sign-off copies the project, build folder included, for each planted
fault, so the run needs about 40 GB free: free space fell by 39 GB at its
lowest in `release-5`, and from 119 GB to 80 GB at the lowest reading in
`release-6`. CI in a fresh clone with an empty home folder: `ci: 12 passed,
0 failed` at 10f67f4 (27 min beside the release run; 17 min alone at
34f44f2); the derivative adds its lock and design checks and its flow
through detailed placement with the floorplan check, about 4 minutes. Later
commits change only documents and run records.

Releases 1.0 (commit 16d9c22), 1.1 (99060a5), 1.2 (d5fcbfd) and 1.3
(8d00437) were each built again from their own commit with an empty build
folder beside `release-6`: each gave the final DEF of its release
(`closure-3`, `gate-6`, `margin-11`, and `margin-11` with `eco-1`), and
`make handoff` wrote views equal to those committed in that release
(`runs/compact.rst`, Earlier releases rebuilt). No sign-off ran on them.

Release 1.3
-----------

Release 1.3 is commit 8d00437, revision 2 of the block, made as a functional ECO on the
routed database of release 1.2, so that the layout was not opened again. The
RTL, constraints, flow scripts, set-up, floorplan and outline of release 1.2
stay frozen, and `make` still rebuilds `margin-11` bit for bit. The run
record is `runs/eco.rst` (the plan and its review, the patched testbench on
the old RTL, the edit, the new paths, `record-4`, base against ECO).

What changed from release 1.2:

- `STALLS` counts the `clk` cycles with `iss_valid` at 1 and `iss_ready` at
  0, the issue cycles that the block refused, exactly as `ISSUED` counts
  handshakes; `ID` bits 7:0 read 0x02 (0x52460C02). Patches `eco/rtl.patch`
  and `eco/tb.patch`, applied by `make eco-src` to copies
- `make eco`: the ECO stage on `5_2_route.odb` of `margin-11`, with five
  cells added and four removed, no start cell moved, 26 nets rerouted, no
  hold buffer added; equivalence with the patched RTL proved
- `signoff/rfc_eco.toml` (`rfc-eco`): the locked limits, a `[frozen]` table
  against the start, the ECO's targets, its views in `handoff/eco/`, and two
  more planted faults that each drop one ECO patch
- documents: the revisions in the interface (Counters, Revisions,
  Handshakes), the review R24 to R29, the integration notes (Revision 2) and
  the ECO flow for the next change (`doc/flow.rst`, Functional ECO)

| target | limit | release 1.2 (`record-3`) | release 1.3 (`record-4`) |
|---|---|---|---|
| setup WNS at SS, hold WNS at FF | 0 | +143.5 ps, +8.1 ps | +143.5 ps, +8.1 ps |
| new paths, setup at SS and hold at FF | 0 | | +296.0 ps, +43.0 ps |
| power of the sustained workload | at most 100 mW | 89.21 mW | 88.80 mW |
| static IR drop | 3% | 0.85% | 0.85% |
| insertion, skew over every sink (own check) | 350 ps, 80 ps | 327.9 ps, 51.4 ps | 327.9 ps, 51.4 ps |
| routed cells, hold buffers | | 53,570, 3,663 | 53,571, 3,663 |
| cells added, removed, moved; nets rerouted | 8, 6, 0; 60 | | 5, 4, 0; 26 |
| planted faults caught | all | 16 of 16 | 18 of 18 |

`make signoff RELEASE=1` from a clean checkout of 8d00437 with an empty build
folder (`release-4`, 119 min) rebuilt `margin-11` and `eco-1` bit for bit,
passed every own check and hand-off step of both, and ended in SIGNOFF PASS
for `rfc-eco` under the release bars (32 checks passed, `record` within 2% on
all 17 figures). The base's sign-off run in it failed only its fault check,
because the disk filled while the sign-off copied the project for the
planted faults (`signoff: 19 passed, 1 failed`). Repeated on the same build
with space freed (`release-4b`, 61 min), it ended in SIGNOFF PASS under the
release bars with 31 checks passed, faults 16 of 16 and `record` within 2%
on all 17 figures (`runs/eco.rst`, Release run). The sign-off needs about 25 GB free beyond the build folder for those
copies. CI in a fresh clone with an empty home folder: `ci: 10 passed, 0
failed` at e3613fa, the last commit before the release that changed more
than documents and run records (18 min), and at d6a8065, the release record
(20 min). Later commits change only this README and the run record.

Releases 1.0 (commit 16d9c22), 1.1 (99060a5) and 1.2 (d5fcbfd) stay
buildable from their commits (`git worktree add ../rfc-1.2 d5fcbfd`, then
`make signoff` there with an empty `build/`); none was rebuilt for release
1.3.

Release 1.2
-----------

Release 1.2 is commit d5fcbfd. It changes only the flow and
the technology set-up, so that the stage margins hold again on the final
layout. The RTL, the testbench, the outline, the floorplan and the macro
places are those of release 1.1. The run record is `runs/margins.rst` (the
worst paths of `gate-6` stage by stage, the placement repair of `clean-1`, the
operand output hold buffers, twelve layouts, the refit, `record-3`).

What changed from release 1.1:

- global-route stage: its repair runs on constraints read after the global
  routes are estimated; the reference register chosen before any wire was
  estimated lay 18 ps late at FF, and the hold repair padded `opnd_data` for it
  (347 hold buffers in `gate-6`, none now)
- clock model before the tree: latencies on the clock gates and SRAM clock
  pins as the tree gives them, so that placement times the gate enables
- tree stage: design rules mended after the chains are stitched again, and a
  timing repair that changes only paths under the margin
- technology set-up: stage margins of 72, 14 and -20 ps (5, 10 and 0 before),
  each the middle of its loss over the layouts of the fit
- `make stage-paths`, which times the worst routed endpoints at every stage
- the hand-off views of `margin-11` (abstract and pin order unchanged)

| target | limit | release 1.1 (`record-2`) | release 1.2 (`record-3`) |
|---|---|---|---|
| stage margins, placement, tree, global route | within 25 ps | +75.5, +33.9, -9.4 ps (fail) | -5.5, +1.0, -6.6 ps |
| setup WNS at global route against extraction | within 30 ps | -9.4 ps | -26.6 ps |
| power of the sustained workload | at most 100 mW | 89.35 mW | 89.21 mW |
| setup WNS at SS, hold WNS at FF | 0 | +204.7 ps, +7.5 ps | +143.5 ps, +8.1 ps |
| insertion, skew over every sink (own check) | 350 ps, 80 ps | 317.5 ps, 51.8 ps | 327.9 ps, 51.4 ps |
| static IR drop | 3% | 0.58% | 0.85% |
| SLVT share, placed and routed | 25% | 2.3%, 3.3% | 3.5%, 4.2% |
| routed cells, hold buffers, on outputs | | 54,528, 4,346, 347 | 53,570, 3,663, 0 |
| planted faults caught | all | 16 of 16 | 16 of 16 |

`make signoff RELEASE=1` from a clean checkout of d5fcbfd with an empty build
folder (`release-3`, 62 min) rebuilt `margin-11` bit for bit, passed all
eleven own checks, wrote the views equal to the committed ones, and ended in
SIGNOFF PASS under the release bars, with 31 checks passed and `record`
within 2% on all 17 figures (`runs/margins.rst`). CI in a fresh clone:
`ci: 9 passed, 0 failed`. Later commits change only documents, run records
and the log excerpts in `tools/logs/`.

Releases 1.0 (commit 16d9c22) and 1.1 (commit 99060a5) stay buildable from
their commits (`git worktree add ../rfc-1.1 99060a5`, then `make signoff`
there with an empty `build/`); neither was rebuilt for release 1.2. Their
sign-off ran under the limits of their time.

Release 1.1
-----------

Release 1.1 is commit 99060a5. It gates the clocks of the SRAM
macros by bank, which takes the power of the sustained workload from
117.27 mW to 89.35 mW, below the goal of 100 mW that the limits now set. The
run records are `runs/power.rst` (bank activity, layouts, clock tree, hold
buffers, margins, power by part, `record-2` and `release-2`).

What changed from release 1.0:

- RTL: a clock gate per bank in front of its two macros, enabled by the
  bank's enable register, test enable on `scan_en`, and three assertions on
  the gate's enable and on the macro clock pins; four planted faults
- layout: each gate replaces the two macro clock buffers, sized up to
  `ICGx8DC` in the clock tree stage; the route repair reads the constraints
  after extraction; the own clock check requires every SRAM clock pin behind
  a gate and times the gate enables
- documents: the plan and its review (R21 to R23), R18 closed in the
  interface, the integration notes (power, current, clock, scan, limitations)
- the hand-off views of `gate-6`

| target | limit | release 1.0 (`record-1`) | release 1.1 (`record-2`) |
|---|---|---|---|
| power of the sustained workload | at most 100 mW (goal from 1.1) | 117.27 mW | 89.35 mW |
| setup WNS at SS, hold WNS at FF | 0 | +207.4 ps, +8.6 ps | +204.7 ps, +7.5 ps |
| insertion, skew over every sink (own check) | 350 ps, 80 ps | 302.3 ps, 51.4 ps | 317.5 ps, 51.8 ps |
| static IR drop | 3% | 1.02% | 0.58% |
| routed cells, hold buffers | | 54,003, 3,796 | 54,528, 4,346 |
| stage margins, placement and tree | within 25 ps | -4.4 ps, +10.1 ps | +75.5 ps, +33.9 ps (fail) |
| planted faults caught | all | 12 of 12 | 16 of 16 |

`make signoff RELEASE=1` from a clean checkout of 99060a5 with an empty build
folder (`release-2`, 65 min) rebuilt `gate-6` bit for bit and ended in
SIGNOFF PASS under the release bars, with 31 checks passed and `record`
within 2% on all 17 figures; of the own checks, the stage margins failed as
in `record-2` (`runs/power.rst`). CI in a fresh clone of 99060a5: `ci: 9
passed, 0 failed`. Later commits change only documents and run records.

Release 1.0
-----------

Release 1.0 is commit 16d9c22, which handed the block to chip integration.
It still builds from that commit (`git worktree add ../rfc-1.0 16d9c22`, then
`make signoff` there with an empty `build/`); its sign-off ran under the
limits of that time, which had no power goal.
Its figures come from the layout `closure-3` and the recorded run `record-1`
at commit e3bd4dc. `make signoff RELEASE=1` from a clean checkout of 16d9c22
with an empty build folder (`release-1`, 79 min) rebuilt `closure-3` bit for
bit, passed every own check, wrote the views equal to the committed ones, and
ended in SIGNOFF PASS under the release bars, with 31 checks passed and
`record` within 2% on all 17 figures (`runs/release.rst`). What is closed and
what was open is listed in that commit's README. The review of the write-back buffer as built (R18 to R20) and the extended
pipeline model landed after the release commit; they change no RTL,
constraint or layout script. R18 was closed later by an interface rule: the
lanes and the load unit take `rst_n` with the block and drop every result owed
at the reset.

| view | file | made by |
|---|---|---|
| abstract | `handoff/rfc.lef` (committed) | `make handoff-views`, from the routed database |
| timing view, SS | `handoff/rfc_slow.lib` (committed) | `make handoff-views`, SS libraries alone, from the netlist and extraction |
| timing view, FF | `handoff/rfc_fast.lib` (committed) | `make handoff-views`, FF libraries alone |
| constraints, functional and shift | `handoff/rfc_func.sdc`, `handoff/rfc_shift.sdc` (committed) | `make handoff-views`, written from the constraints on the routed layout |
| pin order | `handoff/rfc_pins.txt` (committed) | `make handoff-views`, from the final DEF |
| layout | `build/handoff/rfc.gds` | `make handoff`, the merged GDS of `make gds` |
| netlist | `build/handoff/rfc.v` | `make handoff`, the routed netlist |
| extraction | `build/handoff/rfc.spef` | `make handoff`, the extraction of the routed layout |
| scan chains | `build/handoff/rfc_scan_chains.json` | `make handoff`, the chain list written after the tree |
| technology set-up | `build/handoff/tech/` | `make handoff`, with the correlation and margin records |

The views of revision 2 stand in `handoff/eco/` (`make eco-views`) and those
of the compact derivative in `handoff/compact/` (`make compact-views`), which
adds `rfc_shift_slow.lib` and `rfc_shift_fast.lib`, the timing views of shift
mode that carry the arcs of `scan_en`. The sign-off run holds the committed
views equal to those just built (`rebuilt`). The integration notes (`doc/integration.rst`) say how the chip
places, powers, clocks, tests and times the twenty copies, and list the known
limitations; the flow note (`doc/flow.rst`) gives the set-up that the next
blocks inherit.

Building and checking
---------------------

The project needs the sign-off command `signoff` (version 1.6d was used),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
ImageMagick for the small picture, the Rumur model checker for `make model`
(the Debian package `rumur`), and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step. Everything that names those tools stands in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command; `.ci/run` installs what is missing and runs it) |
| `make signoff` | a clean build to GDS, the own checks, the hand-off views and the whole sign-off run, then the same for the ECO and for the compact derivative (`RECORD=1` records the runs, `RELEASE=1` applies the release bars, `SIGNOFF_JOBS` sets their cores) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make activity` | the share of cycles in which each bank reads, drains and clocks its macros, from the workload on the RTL |
| `make synth` | synthesis to `build/synth/rfc.v` |
| `make place` | floorplan, scan insertion, placement with repair, the flow checks |
| `make cts`, `make route`, `make gds` | clock trees and hold repair, routing and fill, the final GDS and DEF |
| `make check-rc`, `make check-margins` | pre-route RC and global-route WNS, and the stage margins, against the extraction of the final layout (`RC_LISTED` and `GRT_LISTED=1` leave listed figures to `check-rc-listed` and `check-grt`) |
| `make stage-paths` | the worst routed endpoints timed again at every stage, each slack split into its clock and data parts |
| `make handoff` | GDS, netlist, SPEF, LEF, slow and fast Liberty, both modes' SDC, pin order and the technology set-up in `build/handoff` |
| `make handoff-views` | the hand-off, and a copy of the views that integration reads in `handoff/` (committed) |
| `make eco-src`, `make eco-bench` | the ECO patches applied to copies in `build/eco/src`, and the patched testbench on them in both simulators |
| `make eco` | the reference synthesis of the patched RTL and the ECO stage on the routed database of `build/flow`, with the clock check |
| `make eco-eq`, `eco-scan-sim`, `eco-xprop` | equivalence of the ECO netlist with the patched RTL, scan shift and four-state checks on it |
| `make eco-handoff`, `eco-views`, `eco-model` | the hand-off views of the ECO layout, their copy in `handoff/eco/`, and the timing model check on them |
| `make compact` | the compact derivative from the synthesis of revision 3 to GDS in `build/compact`, with the clock check (`compact-floorplan`, `compact-place`, `compact-cts`, `compact-route` stop at a stage) |
| `make revision3-src`, `revision3-synth`, `revision3-bench` | the patches of revisions 2 and 3 applied to copies in `build/revision3/src`, their synthesis, and the bench of revision 3 in both simulators |
| `make compact-checks`, `compact-rc`, `compact-margins` | the floorplan, outline, scan and count targets of the derivative, and the set-up's correlation and margin records on its layout, but the figures listed in `signoff/pending` |
| `make compact-rc-listed`, `compact-grt` | the derivative's listed correlation figures, each alone (M7 capacitance, global-route WNS) |
| `make compact-eq`, `compact-scan-sim`, `compact-xprop` | equivalence of the derivative's netlist with the patched RTL, scan shift and four-state checks on it |
| `make compact-handoff`, `compact-views`, `compact-model` | the derivative's hand-off views, their copy in `handoff/compact/`, and the timing model check on them |
| `make check-model` | the timing views in a wrapper against flat timing of the netlist, per port group, and the clock insertion |
| `make triage` | the worst setup paths at SS and hold paths at FF by path class and unit pair, from the flow and from a sign-off run |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/rfc.toml` | the whole sign-off, on the layout of `build/flow` (`-D flow=FOLDER` for another) |
| `signoff run signoff/rfc_eco.toml` | the whole sign-off of the ECO, on the layout of `build/eco/flow` |
| `signoff run signoff/rfc_compact.toml` | the whole sign-off of the compact derivative, on the layout of `build/compact/flow` |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Open items of the sign-off stand in `signoff/pending`, and run records in
`runs/`.
