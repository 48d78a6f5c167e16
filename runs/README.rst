Runs
====

One row for each layout run that decided something (the record of release
1.2 lists all twelve layouts of that work). Setup slack is at SS
(0.63 V, 100 C) with 5% derates and 38 ps uncertainty; before a clock tree
the clocks are ideal. Cells are standard cells after placement and repair
(for the routed runs after routing), without taps, fill and decap. Hold is at FF,
overflow and DRC are the router's.

.. csv-table::
   :header: run, RTL, ENTRIES, stage reached, synth cells, cells, WNS (ps), TNS, hold (ps), overflow, DRC, utilization

   place-e8, first complete RTL, 8, detailed placement, "33,417", "39,731", +240.5, 0, --, --, --, --
   place-e12, first complete RTL, 12, detailed placement, "39,771", "47,050", +235.2, 0, --, --, --, --
   ci-dry-2, commit 0644b6c, 12, detailed placement, "40,652", "49,213", +226.7, 0, --, --, --, 50.3%
   route-1, commit 0bf35e9, 12, GDS (extracted), "40,652", "61,639", +231.9, 0, +11.7, 0, 0, --
   route-2, reset fixes before e4775d0, 12, GDS (extracted), "40,542", "60,385", +179.0, 0, +8.1, 0, 0, --
   final-1, commit be2e506, 12, GDS (extracted), "41,427", "62,618", +240.8, 0, +11.2, 0, 0, --
   final-2, commit c729646, 12, GDS (extracted), "41,427", "60,480", +170.3, 0, +11.6, 0, 0, 48.7% placed
   final-3, commit 114b357, 12, GDS (extracted), "42,126", "63,802", +172.7, 0, +10.8, 0, 0, 48.7% placed
   closure-1, chains stitched after the tree (before a56c581), 12, GDS (extracted), "42,126", "54,097", +164.5, 0, +10.3, 0, 0, --
   closure-2, capacitance fitted again (before a56c581), 12, GDS (extracted), "42,126", "54,169", +180.7, 0, +10.5, 0, 0, 48.8% placed
   closure-3, commit a56c581, 12, GDS (extracted), "42,126", "54,003", +183.1, 0, +10.3, 0, 0, 48.8% placed
   gate-1, SRAM clock gates (commit 72180b0), 12, detailed routing (stopped), "42,201", "55,464 at global route", +159.9 at global route, 0, +7.9 at global route, --, --, --
   gate-2, gate fed one tree level higher, 12, GDS (extracted), "42,201", "56,646", +167.3, 0, +10.5, 0, 0, --
   gate-3, gate sized up in place of the macro clock buffers, 12, GDS (extracted), "42,201", "54,488", +188.1, 0, -1.0, 0, 0, --
   gate-6, commit 772f112, 12, GDS (extracted), "42,201", "54,528", +188.1, 0, +10.2, 0, 0, 48.3% placed
   clean-1, margins refitted (commit c7178be), 12, GDS (extracted), "42,201", "56,013", +198.8, 0, +10.2, 0, 0, --
   margin-1, global-route repair on its own constraints (commit efd336a), 12, GDS (extracted), "42,201", "54,640", +187.8, 0, +10.2, 0, 0, --
   margin-2, clock model and tree-stage repair (commit fbe9b40), 12, GDS (extracted), "42,201", "54,261", +118.8, 0, +10.1, 0, 0, --
   margin-4, global-route repair sizes every cell, 12, GDS (extracted), "42,201", "54,267", +106.1, 0, +10.1, 0, 0, --
   margin-9, trial margins 82/16/0, 12, GDS (extracted), "42,201", "53,873", +150.0, 0, +11.2, 0, 0, --
   margin-10, trial margins 82/16/0 and placer seed 2, 12, GDS (extracted), "42,201", "54,673", +174.4, 0, +10.2, 0, 0, --
   margin-11, commit 84dbed7, 12, GDS (extracted), "42,201", "53,570", +118.8, 0, +10.9, 0, 0, 48.7% placed
   margin-12, commit 84dbed7 and placer seed 2, 12, GDS (extracted), "42,201", "55,327", +174.3, 0, +10.7, 0, 0, --
   eco-1, ECO of release 1.3 on margin-11 (commit cf97e85), 12, GDS (extracted), "42,201", "53,571", +118.8, 0, +10.9, 0, 0, --
   compact-1, compact derivative (commit 465aa13), 12, GDS (extracted), "42,258", "54,545", +139.1, 0, +10.8, 0, 0, 60.7% placed
   compact-2, port buffers held (commit dfca96b), 12, GDS (extracted), "42,258", "54,894", +147.3, 0, +10.6, 0, 0, 60.7% placed
   compact-3, revision 3 (commit 6a8debe without padding), 12, GDS (extracted), "42,150", "55,158", +44.5, 0, +10.4, --, --, 60.6% placed
   trial, revision 3 with the shift constraints of release 1.2, 12, GDS (extracted), "42,150", --, +84.0, 0, --, --, --, --
   trial, revision 2 with the shift constraints of revision 3, 12, GDS (extracted), "42,258", --, +145.3, 0, --, --, --, --
   compact-4, one site of global placement padding, 12, GDS (extracted), "42,150", --, +108.6, 0, +10.1, --, --, --
   compact-5, two sites of padding (commit 6a8debe), 12, GDS (extracted), "42,150", "57,211", +127.1, 0, +12.5, 0, 0, 60.9% placed

Records:

- ``entries.rst``: the first synthesis and placement, and the choice of
  ``ENTRIES``.
- ``placement.rst``: placement with repair at 1.25 ns, with the checks that CI
  runs on it.
- ``function.rst``: the testbench, coverage and mutant runs of the sign-off
  command.
- ``first-full-pass.rst``: the first routed layout and the two whole sign-off
  runs on routed layouts, with the open crossing.
- ``freeze.rst``: the fixes for crossings and DRC, the second review's
  cases, the frozen RTL and outline, and the whole sign-off run ``whole-4``
  on ``final-3``.
- ``closure.rst``: the hold classes and their fix, the chains stitched again
  after the tree, the refitted capacitance and placement margin, the timing
  triage, and the recorded runs on ``closure-3``.
- ``release.rst``: release 1.0, the clean run under the release bars
  (``release-1``), the timing model check of the views, and CI.
- ``power.rst``: release 1.1, the SRAM clock gates: bank activity, the
  layouts ``gate-1`` to ``gate-6`` and ``clean-1``, the clock tree and hold
  buffers before and after, the margin records, power by part, and the
  recorded and release runs.
- ``layout_placed.png``: the placed layout of ``ci-dry-2`` (layers above M1
  hidden), and ``layout_placed_small.png``, the same at 800 pixels.
- ``margins.rst``: release 1.2, the stage margins: the worst routed paths of
  ``gate-6`` stage by stage (``stage_paths_gate-6.csv``, from ``make
  stage-paths``), the placement repair of ``clean-1``, the cause of the
  operand output hold buffers, the layouts ``margin-1`` to ``margin-12`` with
  the losses behind the refit (``stage_paths_margin-11.csv`` for the final
  one), and the recorded and release runs.
- ``eco.rst``: release 1.3, the functional ECO of ``STALLS`` and ``ID``: the
  plan and its review, the patched testbench on the old RTL, the edit, the
  new paths, the sign-off of ``rfc-eco`` and the release run.
- ``layout_eco.png``: the routed layout of ``eco-1`` (release 1.3), drawn as
  ``layout_final.png`` is, and ``layout_eco_small.png`` at 600 pixels. It
  differs from ``margin-11`` in nine cells.
- ``compact.rst``: release 1.4, the compact derivative: the plan and its
  review, the layouts ``compact-1`` and ``compact-2`` with the sign-off
  failure of the first and its fix, the set-up's records on the second
  floorplan, the base and the ECO rebuilt, the sign-off of ``rfc-compact``,
  the earlier releases rebuilt from their commits, and the release runs
  ``release-5`` and ``release-6``.
- ``revision3.rst``: release 1.5, revision 3 in the compact outline: the
  streams that stopped issue on revision 2 and their causes, the timing of
  ``scan_en``, the layouts ``compact-3`` to ``compact-5`` with the two trials
  and the padding against the band's congestion, the set-up's records on
  them, the split correlation step, and the sign-off of ``rfc-compact``.
- ``layout_revision3.png``: the routed layout of ``compact-5`` (release 1.5),
  drawn by ``make compact-picture``, and ``layout_revision3_small.png`` at
  600 pixels.
- ``layout_compact.png``: the routed layout of ``compact-2`` (release 1.4),
  drawn by ``make compact-picture``, and ``layout_compact_small.png`` at 600
  pixels.
- ``layout_final.png``: the routed layout of ``margin-11`` (release 1.2), drawn by
  ``make picture CHECK_STAGE=6_final`` without metal and fill, and
  ``layout_final_small.png``, the same at 600 pixels from the same target.
