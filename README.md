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

Figures come from run `ci-dry-2` (commit 0644b6c, placement) and run `fn4`
(commit 4fb5f05, function checks); `runs/` has both. Before the clock tree the
clocks are ideal, so every timing figure below is a placement estimate.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 38 ps uncertainty | 1.25 ns, WNS within 62 ps after placement | +226.7 ps after placement, TNS 0 | ci-dry-2 |
| issue rate of the sustained workload | 1.0 | 1.000000 | fn4 |
| issue to operands without a bank conflict | at most 8 cycles | 5 | fn4 |
| placed instances (standard cells after repair) | about 50,000 | 49,213 at `ENTRIES` = 12 | ci-dry-2 |
| outline | 48% starting utilization, about 1.2:1 | 48.0% at the floorplan, 229.45 x 274.86 um, 1.198:1 (provisional) | ci-dry-2 |
| SLVT share of cells | at most 25% | 4.0% | ci-dry-2 |
| core clock insertion, skew | 350 ps, 80 ps | no clock tree yet | -- |
| static IR drop | 3% per rail | 0.61% by hand estimate, not measured | -- |
| pre-route RC against extraction, M2 to M7 | within 5% | not yet correlated on a routed run | -- |
| setup WNS at global route against extraction | within 30 ps | no routed run yet | -- |
| stage slack less margin against routed result | within 25 ps | no routed run yet | -- |
| testbench coverage | 90% of lines and branches | 100% lines, 99.0% branches | fn4 |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | fn4 |


Status
------

The design is **not signed off**. No whole `signoff run` has been made,
because the flow stops after detailed placement.

Closed:

- specification, interface and plan-review table in `doc/`, the Murphi models
  and the Python reference model in `model/`
- the full RTL at `ENTRIES` = 12, with its testbench passing in Verilator and in
  the simulator, the throughput and latency goals met on the workload
- constraints for both modes, the technology set-up generator, the floorplan
  generator and its check, scan insertion with 17 chains
- synthesis and placement with repair at 1.25 ns, positive placed slack at SS
- CI: the sign-off checks lock, design, bench and mutants, the flow through
  detailed placement with its checks, equivalence of the placed netlist with the
  RTL, the early sign-off on the placed DEF, the floorplan, count, scan shift
  and four-state checks

Open (the sign-off items among them stand in `signoff/pending`):

- clock trees, hold repair, routing, antennas, fill and GDS, and with them every
  layout, timing and deck check of the whole sign-off run
- the clock insertion and skew script, the RC correlation and the stage-margin
  records, which need a routed run
- four mutants survive the draw although the bars are met (`runs/function.rst`)
- the Murphi pipeline model follows the plan's buffer rules, while the RTL
  retires a buffer entry instead of overwriting it in place and drains two
  entries a cycle; the specification lists each difference
- the RTL is not frozen, and the outline stays provisional until it is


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
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/rfc.toml` | the whole sign-off (needs a routed layout) |

`build/` is a scratch folder; every result is rebuilt from the committed files.
Open items of the sign-off stand in `signoff/pending`, and run records in
`runs/`.
