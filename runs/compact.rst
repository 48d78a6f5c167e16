Release 1.4: compact derivative
===============================

The chip floorplan offers a derivative of revision 2 a slot of 210.0 um by
252.0 um, 19.6 % under the die of release 1.2. Release 1.4 lays out revision 2
afresh in that slot as level ``rfc-compact``, from the synthesis of the
patched copies that the ECO uses as its reference, with the base's
constraints, scan, clock structure and technology set-up. Only the floorplan's
parameters and the flow settings that follow from it are its own. The base
and the ECO stay frozen, and ``make`` still rebuilds ``margin-11`` and
``eco-1`` bit for bit.

Plan
----

The plan is the section Compact derivative of the specification. In short:

- the largest core on the grid in the slot, 207.792 um by 249.75 um inside a
  die of 209.952 um by 251.91 um (52,889 um2), at a starting utilization of
  59.8 % (48 % in the base)
- the banks, orientations and pin edges of the base, with 10 um channels
  (12 um in the base), a band of 81.72 um (110.6 um) and an east strip of
  27.72 um (44.08 um)
- east pins on M4 at 0.192 um (every fourth track), north pins at the base's
  pitch of 0.144 um reaching 13.4 um west of the strip, south pins at
  0.192 um
- the base's strap plan, derived again (4.33 mV estimated), the clock pins in
  the gap, and a placement density of 0.60 as in the base

Two measurements on ``margin-11`` set the channel and band figures: the most
vertical wires through a channel (86 on M5, bank 7) and the wires across the
busiest vertical cut of the band (1,310 on M4, 1,056 on M6, 795 on M2 inside
the band and 895 on M6 over the macro rows). The logic of ``margin-11`` left
the band west of x = 60 um empty and filled 15 % of the east strip.

Review
------

A reviewer who had no part in the plan got the requirements, the plan and the
generated floorplan, and worked the pins, the tracks, the drop at the macro
corners, the farthest clock sinks and the port budgets through it. Eight
findings, R30 to R37 of the design review, none of them in the layout scripts:
the farthest clock sink is a load return register in the north-east corner of
the strip (354 um, about 343 ps by the plan's segment delays, R30), the drop at
the west corners of banks 0 and 4 is 5.15 mV by the plan's model (R31), 36
north and south pins stand closer to an M5 strap than a signal wire may run
(R32), the load return registers lie 200 to 250 um from their pins (R33), and
four counts of the plan were wrong (R34 to R37). The plan was corrected, and
each finding names the run that covers it.

Layout compact-1
----------------

``make compact`` at commit 465aa13, 8 threads. Synthesis of the patched copies
was already built. The floorplan and placement took 3 min, the tree 2 min and
routing to GDS 4.5 min.

.. csv-table::
   :header: stage, "setup WNS at SS (ps)", "hold WNS at FF (ps)", other figures, ``margin-11``

   placement (ideal clocks with the clock model), +216.4, --, "49,541 cells, 60.7 % placed utilization", "+185.3 ps"
   clock tree, +124.1, +10.1, "insertion 311.3 ps, skew 29.2 ps, 2,431 hold buffers", "+133.8 ps"
   global route, +124.8, +10.5, "no edge short of tracks, 363 edges over the adjusted capacity (310 in margin-11), total use 33.4 % (26.5 %)", "+92.2 ps"
   routed and extracted, +139.1, +10.8, "54,545 cells, 4,456 hold buffers, 0 router violations", "+118.8 ps"

The router's tightest area lay at (126.5, 112.9) um, in the middle of the
band, at 109 % of what detailed routing can fill (110 % in ``margin-11``, at
the same x). Detailed routing ended with no violation. The logic fills the
band from x = 40 um east at 45 % to 61 % of its area in every 10 um column,
and the north and south ends of the strip. West of x = 40 um the band holds
only the issue registers, as in the base (``layout_compact.png``).

The floorplan check passed all 18 of its checks on the placed design, the
derivative's outline and starting utilization among them:

.. code-block:: text

   PASS starting utilization: 0.598 from the synthesized netlist (target 0.58 to 0.62)
   PASS die in slot: die 209.952 x 251.910 um (52889 um2), slot 210.0 x 252.0 um
   PASS bank channels: 10.010 to 10.010 um (target 10.0 to 14.0)
   PASS east strip: 27.722 um free of macros (at least 25.0)
   PASS pin sides: 1479 pins on their planned edges
   PASS scan chains: 17 chains, 16 in clk, 1 in pclk, 126 to 746 flops, none ending on a synchronizer's first stage
   COUNTS PASS: 49541 cells, utilization 0.607, aspect 1.200, SLVT 1.7%

The checks that take the derivative's targets were each run once on a bad
input and failed. The floorplan check on the placed ``margin-11`` with the
derivative's targets: ``FAILED starting utilization: 0.480`` and ``FAILED die
in slot: die 234.306 x 280.800 um``. On ``compact-1`` with the base's north
reach of 0 um: ``FAILED pin sides: ldr_data[175] more than 0.0 um west of the
east strip`` and 93 more. The count check on ``compact-1`` with the base's
utilization limit: ``COUNTS FAIL: utilization`` (0.607 against 0.60). The
floorplan script with a slot of 200 um by 252 um stopped with ``core width
197.80 um leaves less than 25.0 um east of the macros``. The
counting of ``make signoff`` was run with a failing and a passing command for
a key that ``signoff/pending`` lists and for one that it does not: the listed
failure was counted apart, the listed pass and the unlisted failure as
failed.

The own clock check on the extraction gave an insertion of 322.4 ps at
``u_wbb.g_group[0].wdata_q[249]`` and a skew of 56.6 ps over 11,951 sinks,
the SRAM clock pins at 288.4 to 303.3 ps (327.9 and 51.4 ps in
``margin-11``). The routed SLVT share is 3.1 %.

Sign-off of compact-1 (record-5)
--------------------------------

``signoff run signoff/rfc_compact.toml --record`` on ``compact-1`` (54 min at
12 cores) failed one check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 879 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: lres_valid
   PASS  slack        36 of 36 items passed, 892 s
   PASS  ir           2 of 2 items passed, 2069 s
   PASS  faults       18 of 18 items passed, 404 s
   SIGNOFF FAIL rfc-compact (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

Every other check passed, with setup +152.5 ps at SS, hold +10.5 ps at FF,
power 88.92 mW, IR drop 0.64 % (4.48 mV), clock latency 276.6 ps and skew
50.1 ps. Its figures were not kept in ``signoff.csv``.

``lres_valid`` drove two ``AND2`` gates directly. Global placement had put a
buffer on every input port (620), and its timing repair had replaced the one
of ``lres_valid`` by a rebuffer. The setup repair after placement
(``resize_post.tcl``, at the placement margin) then removed 688 buffers, that
one among them. In ``margin-11`` the same repair left every data port with
its buffer. The 17 scan inputs drive their first flops directly after
placement in both layouts, and the hold repair of the tree stage puts buffers
there, as it did on ``lres_data[200]`` in ``compact-1``. ``test_mode`` drives
two gates directly in both, and sign-off does not count it, because the
constraints hold it at a constant.

The fix is a setting of the derivative's flow (``KEEP_PORT_BUFFERS=1`` in
``COMPACT_SETTINGS``): before the setup repair after placement, every buffer
on a port net is marked do-not-touch, so that no later repair removes or
resizes it. The scan ports are left free, because the chains are stitched
again through their buffers at the tree stage (the first trial stopped
there, because the restitch could not disconnect the held buffer of a
``scan_out`` port). The base
leaves the setting unset, so its layout does not change.

Layout compact-2
----------------

``make compact`` with ``KEEP_PORT_BUFFERS=1``, from the placement repair on
(6 min at 8 threads). The repair held 1,410 buffers on port nets.

.. csv-table::
   :header: stage, "setup WNS at SS (ps)", "hold WNS at FF (ps)", other figures, ``compact-1``

   placement, +216.1, --, "49,563 cells, 60.7 % placed utilization", +216.4
   clock tree, +137.4, +9.9, "insertion 311.6 ps, skew 39.5 ps, 2,629 hold buffers", +124.1
   global route, +135.3, --, "no edge short of tracks, 499 edges over the adjusted capacity, total use 33.4 %", +124.8
   routed and extracted, +147.3, +10.6, "54,894 cells, 4,837 hold buffers, 0 router violations", +139.1

Hold buffers by class, from the flow's report:

.. csv-table::
   :header: class, ``margin-11``, ``compact-1``, ``compact-2``

   register to register, "1,355", "1,734", "2,050"
   input port, "1,826", "2,235", "2,061"
   SRAM input, 465, 453, 702
   "shift path, crossing", 17, 34, 24
   total, "3,663", "4,456", "4,837"

Its final DEF has the SHA-256 ``fd3c489f1454...``. The floorplan check passed
its 18 checks and the count check passed (49,563 cells, utilization 0.607,
SLVT 1.6 % placed, 3.5 % routed). The own clock check gave an insertion of
311.4 ps and a skew of 48.7 ps over 11,951 sinks, the SRAM clock pins at
279.3 to 304.3 ps. Every data port of the final netlist meets a buffer, and
only ``test_mode`` drives gates directly, as in the base. The timing model
check on its views passed with a largest unlisted difference of 8.5 ps.

The set-up on the second floorplan
----------------------------------

The derivative's set-up is generated by the base's script into its own
folder. Every generated file was equal to the base's except ``techsetup.mk``,
which names the folder. Its records on ``compact-2``:

.. code-block:: text

   techsetup: RC correlation fails on M4 capacitance -6.9%
   global route against extraction: -12.0 ps, within 30 ps
   place  WNS    216.1  margin  72.0  predicted    144.1  routed    147.3  error   -3.2 ps
   cts    WNS    137.4  margin  14.0  predicted    123.4  routed    147.3  error  -23.9 ps
   grt    WNS    135.3  margin -20.0  predicted    155.3  routed    147.3  error   +8.0 ps

On ``compact-1`` M4 missed by -5.6 %, M7 by +5.0 % and the tree margin by
-29.0 ps. R is equal on every layer of both. The M4 capacitance misses on
both layouts and stands in ``signoff/pending`` under the derivative's key
(``compact-rc-correlation``). The flow notes (The set-up on the second
floorplan) give the figures of both layouts, the causes and what the next
revision of the set-up would fit:

- M4 capacitance: the band is 26 % lower and M4 cannot cross the macros, so
  its occupancy rose from 0.153 to 0.169 and its extracted capacitance per um
  by 7 to 9 %.
- M7 capacitance, at the limit: 16.6 % and 19.8 % of the M7 length run over
  the macro rows (11.0 % in ``margin-11``), where the layers below are nearly
  empty, and its extracted capacitance per um fell by 2 to 3 %.
- Tree margin: on ``compact-1`` the tree stage's worst path, the enable of a
  buffer group's write data clock gate from ``u_tag.is_q[32]``, routed
  28.7 ps faster than the tree stage estimated it (124.1 ps at the tree,
  152.8 ps routed), while the routed WNS came from other paths (``make
  stage-paths``: the 20 worst routed endpoints lost 58.8 ps from placement to
  the tree and 43.4 ps to global routing, and gained 12.5 ps at routing). On
  the derivative the tree stage gains 10 to 15 ps to the routed result, where
  the margin expects a loss of 14 ps.

The derivative's flow settings were not changed to meet these figures,
because their causes lie in the set-up's fit to one floorplan, not in the
derivative's layout.

Base and ECO
------------

At commit 465aa13, which added the parameters, ``make gds`` and ``make eco``
in a fresh worktree with an empty build folder (13 min at 8 threads) gave the
final DEF hashes of release 1.3: ``f239a28000b7...`` for ``margin-11`` and
``48c4b107d176...`` for ``eco-1``. The floorplan script with its defaults wrote
``floorplan.json``, ``settings.tcl`` and the pin order of ``margin-11`` equal
to the files of that layout.

Sign-off of compact-2 (record-6)
--------------------------------

``signoff run signoff/rfc_compact.toml --record`` on ``compact-2``, on the
build of the release run ``release-5`` from a clean checkout of 34f44f2 (43
min at 12 cores), ended in SIGNOFF PASS with 30 checks passed (``frozen``,
``antenna``, ``levels`` and ``record`` not applicable, 15 figures written to
``signoff.csv`` under ``rfc-compact``). From its report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  electrical   13 of 13 items passed, 524 s
   PASS  slack        36 of 36 items passed, 526 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  clocks       16 of 16 items passed, 2255 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       18 of 18 items passed, 337 s
   figures: ... die_area_um2=52889 ... power_mw=89.009 period_ns=1.25 setup_slack_ns=0.16902 hold_slack_ns=0.005652 ...
   SIGNOFF PASS rfc-compact: 30 passed; not applicable: frozen, antenna, levels, record

Revision 2 against its derivative:

.. csv-table::
   :header: figure, limit, release 1.3 (``eco-1``\, ``record-4``), release 1.4 (``compact-2``\, ``record-6``)

   die, "at most 52,920 um2 (derivative)", "234.306 x 280.80 um (65,793 um2)", "209.952 x 251.91 um (52,889 um2)"
   setup WNS at SS\, both modes, 0, +143.5 ps, +169.0 ps
   hold WNS at FF\, both modes, 0, +8.1 ps, +5.7 ps
   power of the workload, at most 100 mW, 88.80 mW, 89.01 mW
   static IR drop, 3%, 0.85% (5.92 mV), 0.79% (5.55 mV)
   "clock latency, skew, port skew (sign-off)", , "285.5, 43.3, 20.8 ps", "269.7, 43.7, 23.2 ps"
   "insertion, skew over every sink (own check)", "350, 80 ps", "327.9, 51.4 ps", "311.4, 48.7 ps"
   routed standard cells, , "53,571", "54,894"
   hold buffers, , "3,663", "4,837"
   wire length, , "1,164,110 um", "1,101,531 um"
   SLVT share routed, 25%, 4.2%, 3.5%
   router and DRC violations, 0, "0, 0", "0, 0"
   "coverage, lines and branches", 90%, "100%, 99.1%", "100%, 99.1%"
   mutants caught, "26 of 30, 14 of 20", "30, 19 of 20", "30, 19 of 20"
   planted faults caught, all, 18 of 18, 18 of 18
   timing views against flat timing, 10 ps, 8.7 ps, 8.5 ps

Setup gains 25.5 ps, because the band is shorter and the farthest paths lose
wire. Hold at FF drops to +5.7 ps, against +10.6 ps in the flow, which leaves
the chip less room than the base's +8.1 ps, since flat timing at the chip
reads hold inside a block a few picoseconds worse than the block alone. The
worst hold endpoint was traced in the sign-off of ``release-6`` (Release
run (release-6)). The surviving mutant is that
of every release (``rfc_arb.sv:54``, on the patched copy). The fault copies
left out 155 built files of over 1 MB, as the sign-off notes, which no
planted fault's build needs.

Release run (release-5)
-----------------------

``SIGNOFF_JOBS=12 RELEASE=1 RECORD=rfc-compact make signoff THREADS=8`` from a
clean checkout of the release candidate 34f44f2 with an empty build folder
(108 min). It was meant to record the derivative's first passing sign-off in
the release run itself, while the base and the ECO were held to their
records of release 1.3. The sign-off command refuses that:

.. code-block:: text

   SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS rfc-eco: 32 passed; not applicable: antenna, levels
   === compact: RC correlation and global-route WNS against extraction: FAILED, listed in signoff/pending as compact-rc-correlation
   === compact: timing views against flat timing: passed
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff: 29 passed, 1 failed, 1 failed and listed in signoff/pending

The run rebuilt all three layouts bit for bit (``f239a28000b7...``,
``48c4b107d176...``, ``fd3c489f1454...``). The base and the ECO ended in
SIGNOFF PASS under the release bars, with their planted faults (16 and 18)
caught and ``record`` within 2 % on all 17 figures of release 1.3. Every own
check of the derivative passed but the listed M4 capacitance, and its views
were rebuilt equal to ``handoff/compact/``. ``make signoff`` now refuses
``RELEASE=1`` with ``RECORD`` before it builds anything. Free space on the
disk fell from 100 GB to 61 GB at its lowest, during the base's fault copies
while a CI run shared the disk.

Earlier releases rebuilt
------------------------

Each earlier release was built again from its own commit in a fresh worktree
with an empty build folder, on the machine of ``release-6`` and beside it
(``make gds`` and ``make handoff`` at 8 threads, and for release 1.3 also
``make eco`` and ``make eco-handoff``; 12 to 24 min each). Every build
reached GDS with the final DEF of its release, and every timing view, abstract, constraint file and pin order
that ``make handoff`` wrote equalled the file committed in that release's
``handoff/``:

.. csv-table::
   :header: release, commit, layout, final DEF (sha256), hand-off views

   1.0, 16d9c22, ``closure-3``, ``fff23d71734b...`` (as in ``release-1``), "6 of 6 equal"
   1.1, 99060a5, ``gate-6``, ``61194c596d84...`` (as in ``release-2``), "6 of 6 equal"
   1.2, d5fcbfd, ``margin-11``, ``f239a28000b7...`` (that of release 1.3), "6 of 6 equal"
   1.3, 8d00437, "``margin-11``, ``eco-1``", "``f239a28000b7...``, ``48c4b107d176...``", "6 of 6 and 6 of 6 (``handoff/eco/``) equal"

In each, ``make handoff`` wrote the views and then stopped at its last step
with an error, as it should without the correlation records of the same
layout (``make check-rc`` and ``make check-margins``, which ``make signoff``
runs first and these builds did not). No sign-off run was made on the
earlier releases here.

Release run (release-6)
-----------------------

``SIGNOFF_JOBS=12 RELEASE=1 make signoff THREADS=8`` from a clean checkout of
10f67f4, the first commit that holds the ``record-6`` rows, with an empty
build folder (254 min; for its first 95 min a CI run and the rebuilds of the
earlier releases shared the machine). It rebuilt all three layouts bit for
bit (``f239a28000b7...``, ``48c4b107d176...``, ``fd3c489f1454...``), passed
every own check of the base and the ECO and every own check of the
derivative but the listed M4 capacitance, wrote every view equal to the
committed ones, and ended in SIGNOFF PASS under the release bars at all three
levels:

.. code-block:: text

   SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS rfc-eco: 32 passed; not applicable: antenna, levels
   === compact: RC correlation and global-route WNS against extraction: FAILED, listed in signoff/pending as compact-rc-correlation
   === compact: stage margins against the routed result: passed
   === compact: hand-off views: passed
   === compact: timing views against flat timing: passed
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  slack        36 of 36 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 2536 s
   PASS  faults       18 of 18 items passed, 461 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfc-compact: 31 passed; not applicable: frozen, antenna, levels
   signoff: 30 passed, 0 failed, 1 failed and listed in signoff/pending

Every figure of the three levels equals its record (``record-3`` for
``rfc``, ``record-4`` for ``rfc-eco``, ``record-6`` for ``rfc-compact``):
setup +143.5, +143.5 and +169.0 ps, hold +8.1, +8.1 and +5.7 ps, power
89.21, 88.80 and 89.01 mW. Planted faults caught: 16 of 16, 18 of 18 and 18
of 18. Free space, read at intervals during the run, was 119 GB at its start
and 80 GB at its lowest reading, with the earlier releases' builds on the
same disk.

The derivative's worst hold endpoint at FF, in both modes, is the write data
pin ``wd_in[104]`` of ``u_bank[6].u_sram_low``, launched by
``u_wbb.g_group[1].wdata_q[104]`` through one inverter (arrival 269.9 ps).
The macro's clock comes through the bank's clock gate at 206.2 ps, 49.8 ps
after the write-back buffer's gated clock reaches the launching register,
and the macro's view asks 55.0 ps of hold, so the path has 5.7 ps to spare.
No hold buffer stands on the path; the flow's own worst hold figure on this
layout is +10.6 ps. The next endpoint is the same kind of pin on ``u_bank[3].u_sram_high``.
At TT the worst hold endpoint is a register (+17.8 ps), at SS +25.2 ps.
