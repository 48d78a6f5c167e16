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

![routed layout](runs/layout_final_small.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`).

The RTL is frozen at commit 114b357, with `ENTRIES` = 12 and the outline fixed
from that netlist. Later RTL changes need a reason from a report, a review or
a failing test; none has been made since.

Targets and results
-------------------

Figures come from the layout `closure-3` and the recorded run `record-1` on
it (`make signoff RECORD=1` from a clean checkout of commit e3bd4dc, which
rebuilt `closure-3` bit for bit; `runs/closure.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | setup WNS +207.4 ps at SS, hold WNS +8.6 ps at FF, in both modes and at three corners | record-1 |
| issue rate of the sustained workload | 1.0 | 1.000000 | record-1 |
| issue to operands without a bank conflict | at most 8 cycles | 5 | record-1 |
| placed instances (standard cells after placement and repair) | about 50,000 | 50,109 (54,003 after the trees, hold repair and routing) | closure-3 |
| outline | 48% starting utilization, about 1.2:1, die area at most 65,800 um2 | core 232.146 x 278.64 um, die 234.306 x 280.80 um (65,793 um2), 1.198:1 | closure-3, record-1 |
| SLVT share of cells | at most 25% | 1.6% placed, 3.2% routed | closure-3 |
| core clock insertion, skew over every sink | 350 ps, 80 ps | 302.3 ps, 51.4 ps with the SRAM clock pins (own check); sign-off: latency 259 ps, skew 44 ps over registers | closure-3, record-1 |
| static IR drop | 3% per rail | 1.02% (7.2 mV) | record-1 |
| pre-route RC against extraction, M2 to M7 | within 5% | R equal, C within 0.9% (M7) | closure-3 |
| setup WNS at global route against extraction | within 30 ps | -23.5 ps (159.6 against 183.1 ps) | closure-3 |
| stage slack less margin against the routed result | within 25 ps | -4.4 ps placement, +10.1 ps tree, -23.5 ps global route | closure-3 |
| testbench coverage | 90% of lines and branches | 100% lines, 99.1% branches | record-1 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | record-1 |
| review findings planted as faults | every finding with a fix in the RTL | 12 of 12 caught | record-1 |

Status
------

The block is **signed off**. `record-1` rebuilt the layout from a clean
checkout, passed every own check of `make signoff` (scan shift through all 17
chains, the four-state reset, the counts, the SLVT share, the clock check, the
RC correlation, the stage margins, the hand-off views and the timing model
check), and ended in SIGNOFF PASS with 30 checks passed, `frozen`, `antenna`
and `levels` not applicable and `record` written (78 min at 12 cores).
`signoff/pending` lists nothing.

The scan chains are stitched again once the clock tree stands, so that
consecutive flops share a leaf net or a clock gate. That took the hold
buffers from 14,189 in `final-3` to 3,796, and those on shift paths from 9,895
to 28 (`runs/closure.rst`).

Closed:

- specification, interface, the plan review, the second review (R15 to R17)
  the review findings planted as faults and the review of the write-back
  buffer as built (R18 to R20), in `doc/`; the Murphi models, the pipeline
  model with three buffer entries, two drains a cycle and the lane count, and
  the Python reference model in `model/`
- the RTL, frozen, with its testbench of twelve runs passing in Verilator and
  in the simulator
- constraints for both modes, the technology set-up with its fitted RC and
  stage margins, the floorplan and power grid generators, scan with 17 chains
  stitched again after the tree
- synthesis, placement, clock trees, hold repair in both modes, routing, fill
  and GDS (`make gds`)
- the hand-off views in `handoff/`, rebuilt equal by `make handoff`, and the
  timing model check against flat timing (`make check-model`)
- the timing triage (`make triage`)
- `make signoff`: the clean rebuild, the own checks, the hand-off and the
  whole sign-off run
- CI: the sign-off checks lock, design, bench, coverage and mutants, the flow
  through detailed placement with its checks, equivalence of the placed
  netlist with the RTL, the early sign-off on the placed DEF, the floorplan,
  count, scan shift and four-state checks

Open:

- the mutant at `rtl/rfc_arb.sv:54` survives: it forces an idle read of bank
  5, which reloads a read register that nothing uses before the next real
  read, so no port shows it
- the timing views leave out the exceptions that a timing model cannot carry,
  and the SRAM's figures rest on a typical-only view, so power, IR drop and
  the paths through the macros are estimates
- the sign-off configuration adds the 4 mW per macro of the requirements on
  top of the SRAM view's own 2.3 mW, so its power figure counts the macros
  twice (`doc/integration.rst`, Power)

Release 1.0
-----------

Release 1.0 is commit 16d9c22, which hands the block to chip integration.
Its figures come from the layout `closure-3` and the recorded run `record-1`
at commit e3bd4dc. `make signoff RELEASE=1` from a clean checkout of 16d9c22
with an empty build folder (`release-1`, 79 min) rebuilt `closure-3` bit for
bit, passed every own check, wrote the views equal to the committed ones, and
ended in SIGNOFF PASS under the release bars, with 31 checks passed and
`record` within 2% on all 17 figures (`runs/release.rst`). What is closed and
what is open is listed under Status above; nothing of the sign-off is open.
The review of the write-back buffer as built (R18 to R20) and the extended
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

The sign-off run holds the committed views equal to those just built
(`rebuilt`). The integration notes (`doc/integration.rst`) say how the chip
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
| `make signoff` | a clean build to GDS, the own checks, the hand-off views and the whole sign-off run (`RECORD=1` records the run, `RELEASE=1` applies the release bars, `SIGNOFF_JOBS` sets its cores) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis to `build/synth/rfc.v` |
| `make place` | floorplan, scan insertion, placement with repair, the flow checks |
| `make cts`, `make route`, `make gds` | clock trees and hold repair, routing and fill, the final GDS and DEF |
| `make check-rc`, `make check-margins` | pre-route RC and global-route WNS, and the stage margins, against the extraction of the final layout |
| `make handoff` | GDS, netlist, SPEF, LEF, slow and fast Liberty, both modes' SDC, pin order and the technology set-up in `build/handoff` |
| `make handoff-views` | the hand-off, and a copy of the views that integration reads in `handoff/` (committed) |
| `make check-model` | the timing views in a wrapper against flat timing of the netlist, per port group, and the clock insertion |
| `make triage` | the worst setup paths at SS and hold paths at FF by path class and unit pair, from the flow and from a sign-off run |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/rfc.toml` | the whole sign-off, on the layout of `build/flow` (`-D flow=FOLDER` for another) |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Open items of the sign-off stand in `signoff/pending`, and run records in
`runs/`.
