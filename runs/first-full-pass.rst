First routed layout and whole sign-off runs
===========================================

The layout was taken past placement for the first time: clock trees, hold
repair in both modes, global and detailed routing, fill and GDS. Two whole
sign-off runs were made on routed layouts of the full design.

Layout run ``route-1`` (commit 0bf35e9)
---------------------------------------

``make gds FLOW_DIR=build/route THREADS=8`` from the placed design, about 8.5
minutes after placement. Setup is at SS, hold at FF, clock figures for
``clk`` at SS with derates and every sink, the 16 SRAM clock pins included.

=====================  =========  ===  ====================  ==========  ===================  =============================
stage                  setup WNS  TNS  hold WNS              std cells   insertion / skew     other
=====================  =========  ===  ====================  ==========  ===================  =============================
placed (ideal clocks)  +169.5 ps  0    --                    47,874      --                   utilization 49.8%
tree, before repair    +123.4 ps  0    -41.3 ps              48,373      310.0 / 28.0 ps
tree, after repair     +244.2 ps  0    +9.8 ps (shift +9.8)  56,343      310.1 / 28.2 ps      8,246 hold buffers
global route           +208.4 ps  0    +10.0 ps              59,396      344.1 / 46.2 ps      no overflow on real tracks
detailed route         --         --   --                    --          --                   0 router violations
final, extracted       +231.9 ps  0    +11.7 ps (shift)      61,639      309.0 / 45.7 ps      SLVT 3.2%
=====================  =========  ===  ====================  ==========  ===================  =============================

Global route showed 20 gcell edges one track over the capacity left after the
platform's 25% layer reduction, all with free tracks, so the overflow against
the real tracks is 0. Hold buffers are 13,529 of the 61,639 final cells, most
of them on scan shift paths between neighbouring flops (5,024 endpoints), 558
on input-port registers and 123 on SRAM inputs. The tree uses the SLVT clock
buffers: with the LVT list the insertion was 370 to 400 ps once the SRAM clock
pins joined the register tree, over the 350 ps cap.

Sign-off run ``whole-1`` on an earlier routed layout
----------------------------------------------------

The first whole run read a layout routed before the fixes below. It showed:

- ``routing``: the router flagged M4 spacing between back-to-back banks,
  which stood 0.020 um apart while wide metal needs 0.072 um. The floorplan
  now leaves 0.074 um.
- ``electrical``: eight ``scan_in`` ports met logic with no buffer, since the
  port buffering skips inputs held by case analysis. The flow now buffers
  every ``scan_in``.
- ``slack``: hold in shift mode failed by 40 ps on eight paths from
  ``scan_in`` to the first flop of a chain. The repairs now run in both modes
  with the sign-off constraints.
- ``structure``: ``apb_paddr[1:0]`` are unread by design and are now listed.
- ``crossings``: the shift-mode reset entry matched nothing, because the
  search does not look at shift mode, and was removed.

Sign-off run ``whole-2`` on ``route-1``
---------------------------------------

``signoff run signoff/rfc.toml -j 10 -D flow=... -D synth=...`` on a copy of
``route-1``'s final database, DEF, GDS and synthesized netlist, in 66 min. Its
lines as printed, notes left out and long lines cut. A row that ends in
"remove the row" means that the check passed and its pending row was stale;
the pending list has since been cut to the three open items::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  FAIL  antenna      0 of 1 items passed, 55 s
          fail pending/*: nothing fails under the pending row rfc:antenna: remove the row
  PASS  design       14 of 14 items passed, 90 s
  PASS  size         2 of 2 items passed, 107 s
  FAIL  placement    4 of 5 items passed, 122 s
          fail pending/*: nothing fails under the pending row rfc:placement: remove the row
  FAIL  structure    7 of 8 items passed, 134 s
          fail pending/*: nothing fails under the pending row rfc:structure: remove the row
  PASS  bench        12 of 12 items passed, 136 s
  PASS  coverage     3 of 3 items passed, 162 s
  FAIL  grid         7 of 8 items passed, 210 s
          fail pending/*: nothing fails under the pending row rfc:grid: remove the row
  FAIL  macros       7 of 8 items passed, 315 s
          fail pending/*: nothing fails under the pending row rfc:macros: remove the row
  OPEN  crossings    4 of 5 items passed, 480 s
          fail reset/rst_n: rst_n to u_bank[0].ce_q: stage 1 of 2 (u_bank[0].ce_q) must feed one flip-flop of its own clock and nothing else, and fee...
  FAIL  equiv        6 of 7 items passed, 512 s
          fail pending/*: nothing fails under the pending row rfc:equiv: remove the row
  FAIL  rtl          6 of 7 items passed, 664 s
          fail pending/*: nothing fails under the pending row rfc:rtl: remove the row
  FAIL  lvs          7 of 8 items passed, 943 s
          fail pending/*: nothing fails under the pending row rfc:lvs: remove the row
  FAIL  electrical   13 of 14 items passed, 1132 s
          fail pending/*: nothing fails under the pending row rfc:electrical: remove the row
  FAIL  parasitics   3 of 4 items passed, 1142 s
          fail pending/*: nothing fails under the pending row rfc:parasitics: remove the row
  FAIL  corners      11 of 12 items passed, 1149 s
          fail pending/*: nothing fails under the pending row rfc:corners: remove the row
  FAIL  slack        36 of 37 items passed, 1150 s
          fail pending/*: nothing fails under the pending row rfc:slack: remove the row
  FAIL  gatesim      16 of 17 items passed, 1812 s
          fail pending/*: nothing fails under the pending row rfc:gatesim: remove the row
  FAIL  power        4 of 5 items passed, 2146 s
          fail pending/*: nothing fails under the pending row rfc:power: remove the row
  FAIL  routing      6 of 7 items passed, 2175 s
          fail pending/*: nothing fails under the pending row rfc:routing: remove the row
  FAIL  ir           2 of 3 items passed, 2584 s
          fail pending/*: nothing fails under the pending row rfc:ir: remove the row
  PASS  mutants      2 of 2 items passed, 3285 s
  OPEN  drc          3 of 4 items passed, 3330 s
          fail rule/M7.W.5: 2504 of 'Min. vertical width of M7 : 44nm' at (164.62, 179.78) in rfc, (164.62, 179.81) in rfc, (164.62, 185.56) in rfc a...
  PASS  exceptions   3 of 3 items passed, 3964 s
  FAIL  clocks       16 of 17 items passed, 3966 s
          fail pending/*: nothing fails under the pending row rfc:clocks: remove the row
  PASS  constrained  19 of 19 items passed, 3966 s
  PASS  sdc          23 of 23 items passed, 3969 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rfc: run once with --record, and commit it [open: no whole run has been recorded in runs/signoff...
  figures: bench_issue_rate=1 bench_issue_to_operand_cycles=5 synth_cells=40636 die_area_um2=63066 core_area_um2=61981 cell_area_um2=9565.7 wire_leng...
  SIGNOFF FAIL rfc (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid, routing, antenna, power, ir, lvs, co...

Main figures: setup slack +0.251 ns and hold slack +0.011 ns (worst over
modes and corners), clock latency 268 ps and skew 39 ps at SS as sign-off
measures them, port skew 20 ps, clock slew 46 ps, 61,639 placed cells,
utilization 52.1%, static IR drop 0.95% (6.6 mV), power 117 mW of which the
macros take 101 mW, 2,504 DRC markers of one rule.

Setup and hold slack by mode and corner from its reports, in ns:

=====  ======  ==========  =========  ==========
mode   corner  setup, clk  hold, clk  hold, pclk
=====  ======  ==========  =========  ==========
func   SS      +0.2513     +0.0209    +0.0371
func   FF      +0.3800     +0.0111    +0.0122
shift  SS      +4.5661     +0.0209    +0.0371
shift  FF      +4.7411     +0.0111    +0.0122
=====  ======  ==========  =========  ==========

Diagnosis of the open crossing
------------------------------

Every flop of the core domain is reported as a first synchronizer stage of
``rst_n``. In the netlist the test-mode bypass (``test_mode ? rst_n :
synchronized reset``) was merged into each flop's reset term as an OA222 whose
``rst_n`` input is absorbed by a consensus term::

  Y = (!test_mode | sync) & (test_mode | next) & (!rst_n | next)

With ``test_mode`` at 0 the value does not depend on ``rst_n``, but no input
of the gate is blocked by the constant, so a structural search still finds
the path. ``presetn`` goes through the same RTL and came out clean. The fix is
to keep the bypass multiplexer apart from the flops (a kept cell or net in
synthesis), then synthesize and lay out again.

Not done
--------

- The whole run was not recorded in ``runs/signoff.csv``.
- ``drc`` found 2,504 markers of M7.W.5 (minimum vertical width of M7,
  44 nm), first at (164.62, 179.78). The power grid's M6-to-M8 via stacks,
  which land on M7 without a strap, are the likely source; this is not yet
  confirmed.
- The stage margins of the technology set-up do not hold yet: stage slack
  less its margin is 122 ps off the routed result at placement, 18 ps at the
  tree and 34 ps at global route, against a limit of 25 ps. Global route
  against the extracted result is 23.5 ps, inside the 30 ps limit.
- The pre-route RC has not been correlated with the routed extraction.
