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
write ports, a fill port and a victim port, and a four-entry write-back buffer.
An APB register set on its own clock gives counters and a flush.

![placed layout](runs/layout_placed_small.png)

The specification is in `doc/` (`doc/specification.rst`, `doc/interface.rst`,
`doc/design_review.rst`, `doc/integration.rst`).

Targets and results
-------------------

Figures come from the runs in `runs/`: `ci-dry-2` (placement, commit
0644b6c), `fn4` (function checks, commit 4fb5f05), `route-1` (routed layout,
commit 0bf35e9) and `whole-2` (the whole sign-off run on `route-1`).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns | setup WNS +251 ps, hold WNS +11 ps at FF, both modes | whole-2 |
| placed WNS at SS | within 62 ps after placement | +226.7 ps, TNS 0 | ci-dry-2 |
| issue rate of the sustained workload | 1.0 | 1.000000 | fn4 |
| issue to operands without a bank conflict | at most 8 cycles | 5 | fn4 |
| placed instances (standard cells after placement and repair) | about 50,000 | 49,213 at `ENTRIES` = 12 (61,639 after the tree, hold repair and routing) | ci-dry-2, route-1 |
| outline | 48% starting utilization, about 1.2:1 | 48.0% at the floorplan, 229.45 x 274.86 um, 1.198:1 (provisional) | ci-dry-2 |
| SLVT share of cells | at most 25% | 4.0% placed, 3.2% routed | ci-dry-2, route-1 |
| core clock insertion, skew over every sink | 350 ps, 80 ps | 309.0 ps, 45.7 ps with the SRAM clock pins (own check); sign-off: latency 268 ps, skew 39 ps over registers | route-1, whole-2 |
| static IR drop | 3% per rail | 0.95% (6.6 mV) | whole-2 |
| pre-route RC against extraction, M2 to M7 | within 5% | R equal, C within 1.7% on the layout it was fitted to; not yet re-run with the fitted values | route-1 |
| setup WNS at global route against extraction | within 30 ps | 23.5 ps | route-1 |
| stage slack less margin against routed result | within 25 ps | 122 ps at placement, 18 ps at the tree, 34 ps at global route: not met | route-1 |
| testbench coverage | 90% of lines and branches | 100% lines, 99.0% branches | fn4 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | fn4 |

Status
------

The design is **not signed off**. The first whole `signoff run` on a routed
layout (`whole-2`, `runs/first-full-pass.rst`) passed every check but
`crossings` and `drc`, which stay open, and `record`, which needs a recorded
run.

Closed:

- specification, interface and plan-review table in `doc/`, the Murphi models
  and the Python reference model in `model/`
- the full RTL at `ENTRIES` = 12, with its testbench passing in Verilator and in
  the simulator, the throughput and latency goals met on the workload
- constraints for both modes, the technology set-up generator, the floorplan
  generator and its check, scan insertion with 17 chains
- synthesis, placement with repair at 1.25 ns, clock trees, hold repair,
  routing with no router violation, fill and GDS (`make gds`)
- CI: the sign-off checks lock, design, bench and mutants, the flow through
  detailed placement with its checks, equivalence of the placed netlist with the
  RTL, the early sign-off on the placed DEF, the floorplan, count, scan shift
  and four-state checks

Open (the sign-off items among them stand in `signoff/pending`):

- `crossings`: synthesis merged the test-mode reset bypass into each flop's
  reset term, so `rst_n` structurally reaches every core flop; the bypass must
  be kept apart (`runs/first-full-pass.rst` has the diagnosis)
- `drc`: 2,504 markers of one rule (M7.W.5, minimum vertical width of M7),
  most likely at the grid's M6-to-M8 via stacks; and the record of a whole run
- the stage margins of the technology set-up, and the RC correlation on a
  layout built with the fitted values
- hold buffers are 22% of the routed cells, most on scan shift paths
- four mutants survive the draw although the bars are met (`runs/function.rst`)
- the Murphi pipeline model checks the plan's buffer and ready rules, and the
  RTL's own variants of them are covered only by assertions and the testbench
- `make signoff`, the hand-off views, RTL freeze and the final outline

Building and checking
---------------------

The project needs the sign-off command `signoff` (version 1.6d was used),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator, and
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Everything that
names those tools stands in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks (the test command; `.ci/run` installs what is missing and runs it) |
| `make bench` | every testbench run in the simulator and in Verilator |
| `make synth` | synthesis to `build/synth/rfc.v` |
| `make place` | floorplan, scan insertion, placement with repair, the flow checks |
| `make cts`, `make route`, `make gds` | clock trees and hold repair, routing and fill, the final GDS and DEF |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/rfc.toml` | the whole sign-off, on the layout of `build/flow` (`-D flow=FOLDER` for another) |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Open items of the sign-off stand in `signoff/pending`, and run records in
`runs/`.
