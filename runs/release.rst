Release 1.0
===========

Release 1.0 is commit 16d9c22, the closed layout ``closure-3`` with its
hand-off views, notes and records. It was checked three ways: a clean
``make signoff`` under the release bars, the timing model check of its views,
and the CI run.

Clean run under the release bars
--------------------------------

``SIGNOFF_JOBS=12 RELEASE=1 make signoff THREADS=8`` in a clean checkout of
commit 16d9c22 with an empty build folder (``release-1``, 79 min). The clean
build gave ``closure-3`` again (6_final.def SHA-256 fff23d71734b..., as in
``record-1``), every own check passed, the hand-off views were written and
the whole run, with ``--release``, ended::

    === clean build from the technology set-up to GDS: passed
    === scan shift through every chain of the final netlist: passed
    === four-state reset of the RTL and the final netlist: passed
    === placed counts, utilization, aspect and SLVT share: passed
    === SLVT share of the final layout: passed
    === clock insertion and skew over every sink: passed
    === RC correlation and global-route WNS against extraction: passed
    === stage margins against the routed result: passed
    === hand-off views: passed
    === timing views against flat timing: passed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  slack        36 of 36 items passed, 896 s
    PASS  drc          3 of 3 items passed, 2581 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 232 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels
    === whole sign-off run: passed
    signoff: 11 passed, 0 failed

``rebuilt`` held the six committed views equal to those the run had just
built, and ``record`` found all 17 figures within 2% of ``record-1`` (setup
+207.4 ps, hold +8.6 ps, power 117.3 mW, IR drop 1.02%, the same as there).
Nothing is on the pending list, which the release bars require.

Timing model check
------------------

``make check-model`` times the routed netlist flat with its extraction, and
each timing view in a wrapper of one instance, under the functional
constraints: setup at SS, hold at FF, each corner in its own session. Worst
slack by port group on ``closure-3`` (ps; diff is the view less flat)::

    group               ports  SS setup flat  view    diff    FF hold flat  view   diff  note
    apb_* in            47     4841.9         4841.9  -0.0    13.1          13.0   -0.0
    apb_* out           34     4820.5         4811.8  -8.8    41.4          33.4   -8.0
    iss_* in            37     296.9          296.4   -0.5    18.3          19.9   +1.7
    iss_* out           1      498.0          486.2   -11.8   65.5          58.0   -7.5  setup known
    ldr_* in            268    225.5          224.4   -1.1    16.4          18.1   +1.6
    ldr_* out           1      268.5          256.9   -11.7   164.3         156.7  -7.6  setup known
    lres_* in           268    232.6          232.1   -0.4    17.9          17.9   +0.0
    lres_* out          1      398.4          386.6   -11.9   114.1         106.8  -7.4  setup known
    opnd_* out          780    274.7          262.9   -11.8   38.8          31.5   -7.4  setup known
    rst_n, presetn      2      1194.7         1290.5  +95.8   -             -      +0.0  setup known
    scan_out            17     698.9          432.6   -266.4  -             -      +0.0  setup known
    model check: passed, 13 port groups and the clk insertion, largest difference 8.8 ps outside 6 known ones

The differences over 10 ps are these, each listed with its cause in the
check's table of known differences:

- Outputs, 11.7 to 11.9 ps pessimistic at setup. The view hides the clock
  tree, so the timer cannot give back the pessimism of the trunk that the
  launching register shares with the reference pin of the port budgets. At
  the chip the outputs read that much worse than they are.
- ``rst_n`` and ``presetn``, 95.8 ps optimistic. Their bound (1.25 ns,
  ``set_max_delay -ignore_clock_latency -from``) leaves out the synchronizer's
  clock latency in flat timing, while the view's setup arc has it subtracted.
  The paths meet the bound by more than 1 ns, so the chip sees no miss, but it
  must set the same bound on the pins.
- ``scan_out``, 266.4 ps pessimistic. Its functional bound (``set_max_delay
  -ignore_clock_latency -to``) leaves out the last flop's clock latency, which
  the view's clock-to-output arc contains. The chains carry no data in the
  functional mode.

The crossing bounds between ``clk`` and ``pclk`` lie inside the block and
touch no port arc. The views carry the insertion of ``clk`` as minimum and
maximum clock tree paths on the clock pin, within 0.1 ps of flat timing
without derates (232.0 to 288.0 ps at SS, 150.8 to 189.2 ps at FF; with the
5% derates, flat timing gives 220.3 to 302.3 ps and 143.2 to 198.6 ps, and
172.2 to 233.3 ps at TT, for which there is no view). The check was seen to
fail on a slow view with the clock-to-output arc of ``lres_ready`` scaled by
1.1 (``model check: FAILED lres_* out setup differs by -69.1 ps``).

CI
--

``.ci/run`` in a fresh clone of commit 16d9c22, with an empty home folder
and only the kit's variables set, as CI runs it (16.5 min)::

    === sign-off lock, design, bench, coverage and mutants: passed
    === testbench in the simulator: passed
    === flow through detailed placement with the flow checks: passed
    === equivalence of the placed netlist with the RTL: passed
    === early sign-off on the placed design: passed
    === floorplan and scan targets: passed
    === placed counts, utilization and SLVT share: passed
    === scan shift through every chain: passed
    === four-state reset of the RTL and the placed netlist: passed
    ci: 9 passed, 0 failed

The later commits change only documents, run records and the pipeline model,
which CI does not build.
