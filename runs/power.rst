Release 1.1: SRAM clock gates
=============================

Release 1.0 clocked all sixteen SRAM macros at every edge, and their clock
pins took 34.4 mW of the 117.3 mW that ``record-1`` gave for the sustained
workload. Each bank now clocks its two macros through a clock gate that opens
only at the edges at which the bank reads or drains. The RTL change, its review
and the layout are described in the specification (SRAM clock gates) and the
design review (SRAM clock gates, R21 to R23).

Bank activity
-------------

``make activity`` on the RTL of release 1.0 (commit c53044a) and on the gated
RTL gave the same counts for the locked workload, 7,532 cycles a bank::

    bank  cycles  read   drain  macro clock  (share of cycles)
       0    7532  10.5%   9.3%  19.8%
       1    7532  10.6%   9.3%  19.9%
       2    7532  10.5%   9.3%  19.8%
       3    7532  10.5%   9.3%  19.8%
       4    7532  10.6%   9.3%  19.8%
       5    7532  10.5%   9.3%  19.8%
       6    7532  10.6%   9.3%  19.8%
       7    7532  10.6%   9.3%  19.8%
    all    60256  macro clock needed in 19.8% of bank cycles

The gate-level activity of ``record-1`` agrees: the enable register's input
is high 19.7 to 19.8 % of the time in every bank.

Layouts
-------

The RTL is that of commit 72180b0 in every layout below, and the outline,
floorplan and macro places are those of release 1.0. The layouts differ in how
the clock tree takes the gates, and in the last two stages.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - layout
     - change
     - result
   * - gate-1
     - the RTL's gate (ICGx1) fed at the input of the nearest leaf driver,
       with one buffer at each macro clock pin behind it
     - SRAM clock pins 336.3 to 352.8 ps at the tree stage and 351.9 to
       373.7 ps at global route, over the 350 ps cap; stopped in detailed
       routing
   * - gate-2
     - the same, fed one tree level higher
     - feed wires of 41 to 114 um slowed the upper tree nets: 347.5 ps and
       65.8 ps at the tree stage, 330.2 ps and 67.0 ps routed, 56,646 routed
       cells with 6,513 hold buffers
   * - gate-3
     - the gate turned into ICGx8DC (SLVT), fed at the nearest leaf driver,
       driving both macro clock pins of its bank in place of their buffers
     - 335.0 ps and 43.7 ps at the tree stage, 317.5 ps and 51.8 ps routed;
       hold -1.0 ps at FF and -5.1 ps in shift at SS in the final report
   * - gate-6
     - the route repair reads the constraints on the extracted routes
     - hold +10.2 ps at FF in both modes, 54,528 routed cells
   * - clean-1
     - placement and tree margins refitted to gate-6 (80 and 44 ps), from a
       clean checkout
     - another placement: 56,013 routed cells, 5,895 hold buffers; the refit
       missed by 59.0 ps at placement; the refit was dropped

In gate-3 the route repair saw +10.4 ps of hold where the final report and
a sign-off run of the slack checks found -1.0 ps (``ldr_data[59]`` into its
port register, FF) and -5.1 ps (``scan_in[10]`` into the first flop of its
chain, shift, SS); the sign-off run gave -1.7 ps and -3.5 ps. The port
budgets of the constraints take the mean clock arrival when they are read,
and the repair read them before the routes were extracted, so it measured the
input ports against another reference. The repair stage now extracts the
routes and reads the constraints afterwards, as the final report does. It then
saw -5.1 ps and repaired to +10.1 ps.

Clock tree before and after
---------------------------

Own clock check at SS on the extracted layout, over 11,951 register and SRAM
clock pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - closure-3 (release 1.0)
     - gate-6
   * - insertion (cap 350 ps)
     - 302.3 ps
     - 317.5 ps
   * - earliest sink
     - 250.9 ps
     - 265.7 ps
   * - skew (cap 80 ps)
     - 51.4 ps
     - 51.8 ps
   * - SRAM clock pins
     - 255.3 to 286.5 ps
     - 290.6 to 317.2 ps
   * - SRAM gate enables, setup and hold slack
     - 
     - 834.8 to 934.0 ps, 82.3 to 123.7 ps

The gates take 44 to 46 ps at SS, against 37 to 44 ps for the buffers that
they replace. The whole tree of gate-6 comes about 15 ps later than that of
closure-3, registers included.

Hold buffers by class
---------------------

From ``6_hold_buffers.rpt`` of each layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - closure-3
     - gate-6
     - clean-1
   * - shift path
     - 28
     - 36
     - 18
   * - functional register to register
     - 1,529
     - 1,560
     - 2,516
   * - input port
     - 1,589
     - 1,543
     - 2,606
   * - SRAM input
     - 648
     - 860
     - 755
   * - crossing
     - 2
     - 0
     - 0
   * - output port
     - 0
     - 347
     - 0
   * - total
     - 3,796
     - 4,346
     - 5,895

The SRAM input class grows by 212 buffers, as review finding R21 expected:
the macros capture those paths and are clocked later. The 347 output port
buffers sit on ``opnd_data0`` to ``opnd_data2`` (125, 122 and 100). No
endpoint of that class lay below the margin at the tree stage, and the route
repair added 49 cells in all, so they came from the hold repair after global
routing. That stage also reads the constraints before its parasitics are
estimated, as the route repair did, but we have not shown that this is the
cause, and it is left as it is in this release. The crossbar's output
registers are not early: in gate-6 their clocks come at 290.0 to 311.8 ps
(mean 304.1 ps) against a mean of 297.7 ps over all registers.

Technology set-up
-----------------

``make check-rc`` and ``make check-margins`` on gate-6, with the set-up of
release 1.0 unchanged:

- RC within 1.0 % on M2 to M7 (worst C on M6), R equal.
- Global route against routed: -9.4 ps (178.7 against 188.1 ps), within 30.
- Placement: 268.6 - 5 = 263.6 against 188.1 ps, +75.5 ps, fails.
- Tree: 232.0 - 10 = 222.0 against 188.1 ps, +33.9 ps, fails.
- Global route: 178.7 - 0 against 188.1 ps, -9.4 ps.

The refit to gate-6 (80 and 44 ps) changed the placement repair and gave
clean-1, on which it missed by 59.0 ps at placement and the global route
missed both its bounds (151.3 against 198.8 ps). On closure-3 the same refit
misses by 79.4 ps at placement. The margins stay those of release 1.0, and the
two placement and tree figures of gate-6 are open (Crailsheim-RFC flow notes,
Correlation and margin records).

Recorded run
------------

``SIGNOFF_JOBS=12 RECORD=1 make signoff THREADS=8`` from a clean checkout of
commit 8e0efb3 with an empty build folder (``record-2``, 65 min) rebuilt
``gate-6`` bit for bit (6_final.def SHA-256 ``61194c596d84...``), and::

    === stage margins against the routed result: FAILED
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, record
    signoff: 10 passed, 1 failed

Every other own check passed: the scan shift through all 17 chains, the
four-state reset, the counts, the SLVT share, the clock check, the RC
correlation, the hand-off and the timing model check (largest unlisted
difference 8.6 ps). The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record-1 (release 1.0)
     - record-2
   * - power of the workload (goal at most 100 mW)
     - 117.27 mW
     - 89.35 mW
   * - setup WNS at SS
     - +207.4 ps
     - +204.7 ps
   * - hold WNS at FF, both modes
     - +8.6 ps
     - +7.5 ps
   * - clock latency, skew over registers
     - 259.1 ps, 44.3 ps
     - 277.0 ps, 46.3 ps
   * - port registers from the mean at SS
     - 21.2 ps
     - 26.8 ps
   * - static IR drop, VDD
     - 1.02 %
     - 0.58 %
   * - coverage, lines and branches
     - 100 %, 99.1 %
     - 100 %, 99.1 %
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - planted faults caught
     - 12 of 12
     - 16 of 16

The worst hold path at FF is the write data of buffer group 1 into the low
macro of bank 7, +7.5 ps, whose capture clock the gate delays (R21). The
mutant at ``rtl/rfc_arb.sv:54`` survives as before; no mutant of the draw fell
on the gate's lines.

Power by part
-------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - part (mW)
     - record-1
     - record-2
     - change
   * - SRAM macros, Liberty view (clock pins, data pins, leakage)
     - 37.08
     - 9.44
     - -27.64
   * - SRAM macros, 4 mW each added by sign-off
     - 64.00
     - 64.00
     - 
   * - registers
     - 6.25
     - 6.31
     - +0.06
   * - clock tree and clock gates
     - 2.62
     - 2.35
     - -0.27
   * - logic
     - 7.33
     - 7.25
     - -0.08
   * - total
     - 117.27
     - 89.35
     - -27.92

The macros' clock pins went from 34.4 mW to 6.9 mW, 19.9 % of their ungated
power, as the bank activity predicts. The hold buffers take 1.07 mW (0.91 mW
in record-1).

What failed or went unchecked
-----------------------------

- The stage margins fail on ``gate-6`` at placement (+75.5 ps) and at the tree
  (+33.9 ps), and ``make signoff`` counts that check as failed in both runs
  below. The refit was tried and dropped (Technology set-up, above).
- The cause of the 347 hold buffers in front of ``opnd_data`` has not been
  shown.
- The SRAM has no power model, so the macro figures are the Liberty view's
  clock pin energy plus the locked 4 mW a macro, estimates both. The gated
  figure assumes that a macro whose clock stops draws only its leakage.
- The bank activity comes from the RTL and the sign-off's own netlist
  simulation of the one workload run; other workloads were not measured.
- The gate cell is sized up after synthesis. The sign-off's equivalence of the
  final netlist with the RTL and the clock check cover the swap; no other
  check looks at it.
- ``make activity`` is not part of CI.

Release run
-----------

Release 1.1 is commit 99060a5. ``SIGNOFF_JOBS=12 RELEASE=1 make signoff
THREADS=8`` from a clean checkout of it with an empty build folder
(``release-2``, 65 min) rebuilt ``gate-6`` bit for bit (the same final DEF as
``record-2``), wrote the views equal to the committed ones, and::

    === stage margins against the routed result: FAILED
    SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels
    signoff: 10 passed, 1 failed

Under the release bars the sign-off passed with ``record`` at 17 of 17 figures
within 2 % of ``record-2``, goals 4 of 4 (power 89.35 mW) and faults 16 of 16.
The own check that failed is the stage margins, as in ``record-2``.

CI
--

``.ci/run`` in a fresh clone of 99060a5, with an empty HOME and ``env -i`` as
CI runs it: ``ci: 9 passed, 0 failed`` in 16.3 min.
