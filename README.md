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

The RTL is frozen at commit 114b357, with `ENTRIES` = 12 (49,231 standard
cells after placement) and the outline fixed from that netlist. Later RTL
changes need a reason from a report, a review or a failing test.

Targets and results
-------------------

Figures come from the layout `final-3` and the whole sign-off run `whole-4` on
it, both at commit 358d647, which has the frozen RTL (`runs/freeze.rst`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | setup WNS +182 ps at SS, hold WNS +6.8 ps at FF, in both modes and at three corners | whole-4 |
| issue rate of the sustained workload | 1.0 | 1.000000 | whole-4 |
| issue to operands without a bank conflict | at most 8 cycles | 5 | whole-4 |
| placed instances (standard cells after placement and repair) | about 50,000 | 49,231 (63,802 after the trees, hold repair and routing) | final-3 |
| outline | 48% starting utilization, about 1.2:1 | 48.0% of the frozen netlist with scan; core 232.146 x 278.64 um, die 234.306 x 280.80 um (65,793 um2), 1.198:1 | final-3 |
| SLVT share of cells | at most 25% | 1.6% placed, 2.8% routed | final-3 |
| core clock insertion, skew over every sink | 350 ps, 80 ps | 304.3 ps, 47.1 ps with the SRAM clock pins (own check); sign-off: latency 265 ps, skew 41 ps over registers | final-3, whole-4 |
| static IR drop | 3% per rail | 1.04% (7.3 mV) | whole-4 |
| pre-route RC against extraction, M2 to M7 | within 5% | R equal, C within 2.2% (M6) | final-3 |
| setup WNS at global route against extraction | within 30 ps | +0.7 ps (173.4 against 172.7 ps) | final-3 |
| stage slack less margin against the routed result | within 25 ps | +5.8 ps placement, +21.2 ps tree, +0.7 ps global route | final-3 |
| testbench coverage | 90% of lines and branches | 100% lines, 99.1% branches | whole-4 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | whole-4 |

Status
------

The block is **signed off**: the whole `signoff run` on the routed layout
`final-3` (`whole-4`, 65 min at 12 cores, `runs/freeze.rst`) ended in
SIGNOFF PASS, with 28 checks passed and `frozen`, `antenna`, `rebuilt`,
`levels`, `faults` and `record` not applicable (the run wrote
`runs/signoff.csv`). `signoff/pending` lists nothing. The own checks of
`make signoff` passed on the same layout: scan shift through all 17 chains,
the four-state reset, the counts, the clock check, the RC correlation, the
global route against extraction and the stage margins. `make signoff` from a
clean checkout of commit b1d7da0 with an empty build folder (`signoff-1`, 78
min) rebuilt `final-3` bit for bit (the same final DEF), gave SIGNOFF PASS
with 29 checks passed, `record` among them, and ended "signoff: 10 passed, 0
failed" with the hand-off views written.

Closed:

- specification, interface, the plan review and the second review (R15 to
  R17) in `doc/`, the Murphi models and the Python reference model in `model/`
- the RTL, frozen, with its testbench of eleven runs passing in Verilator and
  in the simulator
- constraints for both modes, the technology set-up with its fitted RC and
  stage margins, the floorplan and power grid generators, scan with 17 chains
- synthesis, placement, clock trees, hold repair in both modes, routing, fill
  and GDS (`make gds`), and the hand-off views (`make handoff`)
- `make signoff`: the clean rebuild, the whole sign-off run and the own
  checks (scan shift, four-state reset, counts, SLVT share, clock insertion and
  skew, RC correlation, global route against extraction, stage margins)
- CI: the sign-off checks lock, design, bench, coverage and mutants, the flow
  through detailed placement with its checks, equivalence of the placed
  netlist with the RTL, the early sign-off on the placed DEF, the floorplan,
  count, scan shift and four-state checks

Open:

- four mutants of the draw survive although the bars are met
  (`rtl/rfc_wbb.sv:126`, `rtl/rfc_tag.sv:870`, `rtl/rfc_arb.sv:54`,
  `rtl/rfc_tag.sv:979`); they need better tests
- the assertion that the APB port closes before the APB logic is reset has
  not been seen to fail, since no bench run completes an access at that edge
- hold buffers are about a quarter of the routed cells, most of them on scan
  shift paths between neighbouring flops, and hold at FF is only +6.8 ps
- the Murphi pipeline model checks the plan's buffer and ready rules with two
  buffer entries; the RTL's own variants (six entries, two drains a cycle, the
  lane count) are covered by assertions and the testbench only
- the timing views of the hand-off leave out the exceptions that the timer
  cannot carry into a model, and the SRAM figures in them rest on a
  typical-only view

Building and checking
---------------------

The project needs the sign-off command `signoff` (version 1.6d was used),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
ImageMagick for the small picture, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step. Everything that names those tools stands in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command; `.ci/run` installs what is missing and runs it) |
| `make signoff` | a clean build to GDS, the whole sign-off run, the own checks and the hand-off views (`RECORD=1` records the run, `SIGNOFF_JOBS` sets its cores) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis to `build/synth/rfc.v` |
| `make place` | floorplan, scan insertion, placement with repair, the flow checks |
| `make cts`, `make route`, `make gds` | clock trees and hold repair, routing and fill, the final GDS and DEF |
| `make check-rc`, `make check-margins` | pre-route RC and global-route WNS, and the stage margins, against the extraction of the final layout |
| `make handoff` | GDS, netlist, SPEF, LEF, slow and fast Liberty, both modes' SDC, pin order and the technology set-up in `build/handoff` |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/rfc.toml` | the whole sign-off, on the layout of `build/flow` (`-D flow=FOLDER` for another) |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Open items of the sign-off stand in `signoff/pending`, and run records in
`runs/`.
