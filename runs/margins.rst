Release 1.2: stage margins
==========================

Release 1.1 signed off, but on its layout ``gate-6`` the placement and tree
estimates lay 75.5 and 33.9 ps above the routed result, against 25 ps, so the
technology set-up's stage margins did not hold. Release 1.2 changes only the
flow and the set-up. The RTL is that of commit 72180b0, the testbench is
locked, and the outline, floorplan and macro places are those of release 1.1.

Worst routed paths of gate-6, stage by stage
--------------------------------------------

``make stage-paths`` takes the 20 worst routed endpoints at SS and times each
again on the database of every stage, as that stage saw it (the generator is
``flow/stage_paths.tcl`` with ``scripts/stage_paths.py``). The clock part is
the capture clock arrival less the launch clock arrival, with the
reconvergence credit. The data part is clock to output, cells and wires.
``stage_paths_gate-6.csv`` holds the 20 rows, and their means are::

    stage    slack   clock    data   same startpoint as routed
    place    292.3     0.0   894.8    3/20
    cts      254.3   -15.8   925.9    9/20
    grt      181.9   -23.1   993.6   20/20
    routed   191.5   -19.4   987.5   20/20

All 20 start at ``u_tag.tag_q`` and 19 end at ``u_wbb.tag_q``, through 27
cells. On the worst of them the tree clocks the capture register 39.8 ps
before the launch register (293.2 against 253.4 ps with the derates). Of
that, 19.7 ps are the derates on the tree path that both share, which the
reconvergence credit gives back, 11.5 ps the derates on the 106 to 126 ps of
tree after the two part, and 8.6 ps real skew (the launch branch ends in a
``BUFx5`` leaf driver, the capture branch in a ``BUFx8``). The data part grows by 31 ps at
the tree stage and by 68 ps at global routing. Compared cell by cell, the
worst path grows by 61.5 ps at global routing, and five cells that the repair
resized although no path failed take 42.6 ps of it (``INVx2`` to ``INVx1``,
``AO32x2`` SLVT to ``AO32x1`` LVT, ``AO33x2``, ``AND2x2`` and ``AO221x1`` SLVT
to LVT). The rest is wire, which global routes estimate slower than it routes
(the 20 paths gain 6 ps again at extraction). The router's
repair sizes every cell for slack and area before detailed routing, and where
no path misses it mostly sizes down and swaps to LVT (Tools, Notes).

Placement's own worst endpoints are others. Its 20 worst end mostly at the
write data registers of ``u_wbb`` and lose only 35 ps on average to the routed
result (277.5 to 242.4 ps), because the later repairs gave back little on
them. The routed worst path had 288.4 ps after placement, 20 ps more than
placement's worst, and lost 100 ps.

The placement repair of clean-1
-------------------------------

The refitted margin of 80 ps did not make the placement repair act on
something that ``gate-6`` had left alone. The 268.6 ps of ``gate-6`` is the
repair's own result. The repair starts from the global placement, which had
99.8 ps (87.1 ps in the repair's own view, which takes wires a little worse).
With a margin of 5 ps no path missed, and the repair took its passes for slack
and area. With 80 ps, paths under the margin plus the repair's allowance for
wires (1 to 1.5 % of the period on a placement) counted as failing, and the
repair went another way. Its table of passes, from the placement log of each
layout (Tools, Notes: the log excerpts):

.. csv-table::
   :header: pass, gate-6 (margin 5 ps), clean-1 (margin 80 ps)

   start, 87.1 ps, 87.1 ps
   first sizing, "67.8 ps, no cell changed", "214.3 ps, 3,994 cells resized"
   first buffering, "128.3 ps, 1,003 buffers removed", "212.3 ps, taken back"
   last pass, "243.1 ps after eight passes", "217.3 ps after the third"
   after the hold repair, 268.3 ps, 220.8 ps

``clean-1`` never removed the 1,003 buffers that ``gate-6`` removed in its
first buffering pass, nor reached the later passes that gave ``gate-6``
another 115 ps, so it ended 48.8 ps lower. The placement figure is thus what
the repair reaches, and the margin changes the way it goes.

Hold buffers on the operand outputs
-----------------------------------

The port budgets count from a reference register that is chosen when the
constraints are read, as the one nearest the mean clock arrival. The
global-route stage read them in its first hook, before any wire was estimated,
and so chose ``u_bank[1].rdata[150]``. On the global routes that register is
clocked 17.8 ps after the mean at FF (216.0 against 198.2 ps) and 22.9 ps after
it at SS. The output hold checks start from the reference, so the hold repair
padded ``opnd_data0`` to ``opnd_data2`` for the difference (347 buffers). On
the global-route database of ``gate-6``, the worst ``opnd_data`` hold slack
is 23.3 ps against that reference and 40.8 ps against the one chosen on the
global routes.

The stage's own repair runs before any hook could read the constraints
again, so it is now skipped (``SKIP_INCREMENTAL_REPAIR``), and the post hook
repairs with the stage's steps on constraints read after the global routes are
estimated (commit efd336a), as the route repair does on its extraction. No
layout since has a hold buffer on an output. More buffers now end on input
ports (1,543 on ``gate-6``, 1,826 on ``margin-11``), which the late reference
had judged easier by the same amount. The operand output budgets are
unchanged.

Attempts
--------

Each attempt was built to GDS and timed at every stage (table below).
``margin-1`` keeps the placement of ``gate-6``, and ``margin-2`` to
``margin-4`` share one placement.

1. ``margin-1``: the global-route repair on its own parasitics, and the
   repairs after the tree and after global routing limited to failing paths,
   so that they keep placement's cells. The output hold buffers went, but the
   tree stage read 39.0 ps. Its worst endpoint was a clock gate enable behind
   a flop whose output took 300 ps: the chains stitched again by clock branch
   bring long scan wires onto functional outputs (slews up to 756 ps), which
   only the global-route stage's design repair had mended. The worst routed
   endpoint was the enable of ``u_wbb.g_group[0].u_wdata_gate`` (187.8 ps,
   clock part -148.2 ps), at 425.8 ps after placement with ideal clocks.
2. ``margin-2``: design rules mended right after the restitch, and a clock
   model before the tree (``flow/clock_model.tcl``). On ``margin-1`` the tree
   clocked the RTL's gates 103 to 168 ps before the registers' mean arrival
   (mean 125), the SRAM gates 30 to 50 ps before it (mean 41) and the SRAM
   clock pins 14 to 40 ps after it (mean 27). These latencies are set on the
   pins from the floorplan on, with the registers behind each gate held at
   the edge, and are taken off before the tree is built. The tree stage then
   came within 12.6 ps of the routed result, but global routing read 52.0 ps
   below it: kept from resizing, the stage left the long nets that global
   routes estimate slow as they were. On the worst routed path the wires took
   34.9 ps on placement estimates, 84.9 ps on global routes and 59.1 ps routed,
   most of it on two nets of 40 and 65 pins whose capacitance global routes
   and extraction agree on to 5 %. ``margin-3`` swapped the limit for a ban
   on sizing down and on threshold swaps and gave the same layout bit for bit.
3. ``margin-4``: the global-route repair sizes every cell again, which
   upsizes the drivers of those nets (global route -14.1 ps). The tree stage
   keeps its limit.

``margin-5`` to ``margin-10`` are the flow of ``margin-4`` with trial margins
(placement and tree 77 and 19, 73 and 17, 82 and 16 ps), each with the
placer's own seed and with seed 2 (``PLACE_DRAW=2``), to see how far the
losses spread. ``margin-11`` and ``margin-12`` are the refit below, with each
seed. Slacks are setup WNS at SS in ps, placement after detailed placement:

.. csv-table::
   :header: layout, change, margins, placement, tree, global route, routed, place - routed, tree - routed, grt - routed, hold buffers

   gate-6, release 1.1, 5/10/0, 268.6, 232.0, 178.7, 188.1, 80.5, 43.9, -9.4, "4,346"
   margin-1, global-route constraints; repairs after placement on failing paths only, 5/10/0, 268.6, 39.0, 151.3, 187.8, 80.8, -148.8, -36.5, "4,521"
   margin-2, clock model; design rules after the restitch, 5/10/0, 187.9, 131.4, 66.8, 118.8, 69.1, 12.6, -52.0, "4,211"
   margin-3, no sizing down or threshold swap in place of the limit, 5/10/0, 187.9, 131.4, 66.8, 118.8, 69.1, 12.6, -52.0, "4,211"
   margin-4, global-route repair sizes every cell, 5/10/0, 187.9, 131.4, 92.0, 106.1, 81.8, 25.3, -14.1, "4,217"
   margin-5, trial margins, 77/19/0, 184.9, 148.1, 120.3, 120.8, 64.1, 27.3, -0.5, "4,482"
   margin-6, seed 2, 77/19/0, 235.5, 170.1, 140.8, 163.7, 71.8, 6.4, -22.9, "4,362"
   margin-7, trial margins, 73/17/0, 181.3, 119.2, 92.5, 113.8, 67.5, 5.4, -21.3, "5,363"
   margin-8, seed 2, 73/17/0, 273.1, 193.2, 146.7, 173.5, 99.6, 19.7, -26.8, "3,368"
   margin-9, trial margins, 82/16/0, 194.6, 151.4, 123.7, 150.0, 44.6, 1.4, -26.3, "3,812"
   margin-10, seed 2, 82/16/0, 258.3, 189.8, 135.8, 174.4, 83.9, 15.4, -38.6, "5,200"
   margin-11, refit (release 1.2), 72/14/-20, 185.3, 133.8, 92.2, 118.8, 66.5, 15.0, -26.6, "3,663"
   margin-12, refit, seed 2, 72/14/-20, 267.7, 170.3, 140.1, 174.3, 93.4, -4.0, -34.2, "5,455"

Refit
-----

Each margin is the middle of the range of losses over ``margin-2`` and
``margin-4`` to ``margin-10``, the layouts with the clock model and the fixed
tree stage (``margin-3`` equals ``margin-2``, and ``margin-1`` read its tree
stage on unmended slews):

- placement: 44.6 to 99.6 ps, so 72 ps
- tree: 1.4 to 27.3 ps, so 14 ps
- global route: -38.6 to -0.5 ps over ``margin-4`` to ``margin-10``, the
  flow whose global-route repair sizes every cell, so -20 ps

Global routes estimate the long nets slower than they route, so that stage
gains slack at extraction and its margin is negative. The repair after global
routing still aims at 0, because a negative repair margin ends the repair
early and gives nothing back (``flow/global_route_pre.tcl``). The placement
losses spread over 55 ps, more than the 50 ps that one margin can cover with
the 25 ps bound, so the refit holds most layouts but not every one. With 72 ps,
``margin-8`` misses by 2.6 ps and ``margin-9`` by 2.4 ps. The tree and
global-route margins hold all of them, but ``margin-10`` misses the 30 ps
that the global-route figure may lie from the routed one without a margin.

The refit was then built with both seeds. ``margin-11``, the placer's own
seed, is the layout of release 1.2:

.. csv-table::
   :header: figure, limit, margin-11, margin-12 (seed 2)

   "placement, WNS less 72 ps against routed", within 25 ps, -5.5, +21.4
   "tree, WNS less 14 ps against routed", within 25 ps, +1.0, -18.0
   "global route, WNS plus 20 ps against routed", within 25 ps, -6.6, -14.2
   "global route against routed, no margin", within 30 ps, -26.6, "-34.2, fails"

On ``margin-11`` the 20 worst routed endpoints run from ``u_tag.touch_q[54]``
to ``u_wbb.tag_q`` and ``u_wbb.valid_q`` (``stage_paths_margin-11.csv``).
They lose 51.9 ps from placement to the tree (clock -21.7, data -34.2 ps),
40.7 ps to global routing and gain 26.6 ps at extraction.

What still limits the margins
-----------------------------

- The placement figure is what the placement repair reaches, and that moves by
  up to 92 ps between layouts of one flow (181.3 to 273.1 ps), while the
  routed result follows it by about two thirds. The loss from placement to the
  routed result therefore grows with the placement figure.
- Global routes estimate long nets of many pins up to twice as slow as they
  route, with the capacitance right. The global-route figure lay 0.5 to 38.6
  ps under the routed one, and on two of the nine layouts of the final flow it
  was more than the 30 ps that the requirements allow without a margin
  (``margin-10`` and ``margin-12``). That check has no margin to fit.
- The clock tree's global-route estimate is about 10 % slow (insertion 350.1
  against 317.2 ps on ``margin-1``), which costs the global-route figure a few
  picoseconds on paths between distant branches.

Not checked
-----------

- Only ``margin-11`` went through the sign-off command. The other layouts were
  judged by the flow's own reports and ``make check-margins``.
- ``make stage-paths`` reads the constraints after each stage's wires are
  estimated. On the tree stage of ``gate-6``, whose report read them before,
  it gives 234.1 ps against the stage's 232.0 ps. On ``margin-11`` it gives
  the stage figures.
- The placement stages time the crossings without their exceptions: the
  constraints name the flops as synthesis wrote them, the scan swap replaces
  those instances, and the timer drops the exceptions until the tree stage
  reads the constraints again (Tools, Notes: the log excerpts). This was so before release 1.2
  as well, and was left as it is.
- The hold buffers move between classes from layout to layout (3,368 to 5,455
  in all over ``margin-2`` to ``margin-12``), and their causes were not
  followed further.

Other figures of margin-11
--------------------------

Against ``gate-6``: placed 49,465 cells (49,503), routed 53,570 (54,528), SLVT
4.2 % (3.3 %), setup +118.8 ps at SS (+188.1), hold +10.9 ps at FF (+10.2),
clock insertion 327.9 ps at an SRAM clock pin and skew 51.4 ps over every sink
(317.5 and 51.8 ps). Routed setup is lower because the tree stage no longer
resizes cells that placement sized, and this placement reached less. Hold
buffers by class:

.. csv-table::
   :header: class, gate-6, margin-11

   shift path, 36, 15
   functional register to register, "1,560", "1,355"
   input port, "1,543", "1,826"
   SRAM input, 860, 465
   crossing, 0, 2
   output port, 347, 0
   total, "4,346", "3,663"

Recorded run
------------

``record-3``: ``SIGNOFF_JOBS=12 RECORD=1 make signoff THREADS=8`` from a clean
checkout of commit 9805d82 with an empty build folder, 67 minutes. It rebuilt
``margin-11`` bit for bit (final DEF SHA-256 ``f239a28000b7...``), and all
eleven own checks passed::

    === stage margins against the routed result: passed
    place  WNS    185.3  margin  72.0  predicted    113.3  routed    118.8  error   -5.5 ps
    cts    WNS    133.8  margin  14.0  predicted    119.8  routed    118.8  error   +1.0 ps
    grt    WNS     92.2  margin -20.0  predicted    112.2  routed    118.8  error   -6.6 ps
    global route against extraction: -26.6 ps, within 30 ps
    model check: passed, 13 port groups and the clk insertion, largest difference 8.7 ps outside 6 known ones
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: 11 passed, 0 failed

Sign-off figures against ``record-2`` (release 1.1): setup +143.5 ps at SS
(+204.7), worst from ``u_tag.touch_q[54]`` to ``u_wbb.tag_q[39]``, hold +8.1 ps
at FF (+7.5), worst into a bank 3 macro, power 89.21 mW (89.35), mean clock
arrival 285.5 ps and skew 43.3 ps at SS (277.0 and 46.3), port register skew
20.8 ps (26.8), IR drop 0.85 % (0.58 %), coverage 100 % of lines and 99.1 % of
branches, mutants 30 of 30 and 19 of 20, faults 16 of 16. The hand-off views
were equal to the committed ones.

Release run
-----------

Release 1.2 is commit d5fcbfd. ``release-3``: ``SIGNOFF_JOBS=12 RELEASE=1
make signoff THREADS=8`` from a clean checkout of d5fcbfd with an empty build
folder, 62 minutes. It rebuilt ``margin-11`` bit for bit (the same final DEF),
passed all eleven own checks, the stage margins with the same errors as in
``record-3``, and built views equal to the committed ones::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels
    signoff: 11 passed, 0 failed

CI ran ``.ci/run`` in a fresh clone with an empty home folder: ``ci: 9 passed,
0 failed`` at 9805d82 (18 min), before the documents of the release, and again
at fdbf20f, the release record (12 min).

