Closure: hold at its cause, the verification misses and the recorded run
=========================================================================

``final-3`` passed the whole sign-off run with 14,189 hold buffers, 22% of
its routed cells, most of them on scan shift paths. The chains are now
stitched again once the clock tree stands, which removed nearly all of those
buffers. The layout ``closure-3`` of the frozen RTL went through
``make signoff RECORD=1`` from a clean checkout.

Hold classes at the tree stage
------------------------------

``flow/hold_classes.tcl`` lists every endpoint whose hold slack at the fast
corner, in either mode, lies below the 10 ps repair margin after the tree is
built and before any repair, by class (``4_hold_classes.rpt``). The tree of
``final-3`` was rebuilt unchanged in ``closure-1``, whose first table is that
of ``final-3``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class (endpoints below 10 ps)
     - final-3, chains by location
     - closure-3, chains by location
     - closure-3, chains by branch
   * - shift path
     - 5,297 (worst -16.5 ps)
     - 5,290 (-20.4 ps)
     - 9 (-6.3 ps)
   * - functional register to register
     - 32 (+6.9 ps)
     - 347 (-1.5 ps)
     - 318 (-0.6 ps)
   * - input port
     - 573 (-38.4 ps)
     - 552 (-31.1 ps)
     - 549 (-30.7 ps)
   * - SRAM input
     - 236 (-26.1 ps)
     - 213 (-27.2 ps)
     - 192 (-23.7 ps)
   * - crossing
     - 1 (-15.5 ps)
     - 1 (-15.2 ps)
     - 1 (-5.8 ps)
   * - total
     - 6,139
     - 6,403
     - 1,069

No SRAM output, clock gate enable or output port endpoint lay below the
margin. Of the 5,297 shift endpoints of ``final-3``, none had launch and
capture flop on one leaf net. 84 (1.6%) hung under one clock gate on
different leaves, with a mean non-common tree path of 82.5 ps, and 5,213
(98.4%) under different gates, with 189.4 ps. The launch side is timed early
and the capture side late, so the 5% derates cost such a check 4.1 ps and
9.5 ps on average, on top of the arrival difference of the branches::

    hold classes (chains by location): endpoints below the 10 ps margin at the fast corner, either mode
      shift path                           5297  worst -16.5 ps
      ...
      shift paths by branch (share, mean non-common clock path, mean derate on it, worst slack)
        same leaf                     0
        same gate, other leaf        84    1.6%    82.5 ps    4.1 ps    -1.5 ps
        other gate                 5213   98.4%   189.4 ps    9.5 ps   -16.5 ps

Cause and fix
-------------

The chains were ordered by placement alone, in strips over each of 16
geometric parts, so consecutive flops mostly belonged to different clock
gates. A shift path has no logic, so a clock-to-output of about 30 ps at FF
leaves some 13 ps over the hold time and uncertainty within one leaf, and
any branch difference beyond that needed buffers.

``flow/scan_restitch.tcl`` stitches every chain again after the tree is
built and the SRAM branches are joined, before repair. Flops are ordered
within each leaf net, leaves within each clock gate, and gates across the die,
each in strips, and the order is cut into 16 chains of equal length in
``clk`` (746 flops, one of 745) and one of 126 in ``pclk``. Synchronizer pairs
stay together, so no chain ends on a first stage, and no chain mixes clocks.
In ``closure-3`` the 441 leaf nets of ``clk`` fall into 135 groups (the
gates, and each leaf of the ungated tree on its own). Buffers that placement
had put on the old chains and that then drove nothing (50) are removed. The
chain list of the layout is ``4_scan_chains.json``, which the hand-off takes.

The scan simulation read only ``scan_out``, so it showed the length and
polarity of each chain but not the order of its flops: with the placement's
chain list against the restitched netlist, 15 of 17 chains still passed. It
now also reads 32 flops of each chain at their listed positions after every
shift, and the same bad list then fails all 17.

Hold buffers by class
---------------------

``flow/hold_buffers.tcl`` counts the routed hold buffers (``hold<N>``) by the
sink their chain ends on (``6_hold_buffers.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - final-3
     - closure-2
     - closure-3
     - change, final-3 to closure-3
   * - shift path
     - 9,895
     - 14
     - 28
     - -99.7%
   * - functional register to register
     - 1,223
     - 1,062
     - 1,529
     - +25%
   * - input port
     - 2,576
     - 2,482
     - 1,589
     - -38%
   * - SRAM input
     - 493
     - 407
     - 648
     - +31%
   * - crossing
     - 2
     - 2
     - 2
     - 0
   * - total
     - 14,189
     - 3,967
     - 3,796
     - -73%

The aim of three quarters fewer buffers on shift paths is met. The other
classes move by a few hundred buffers between layouts, with the placement.
What limits them:

- Input ports: the minimum input delays are 0 against the mean clock arrival
  at the registers, so every register clocked later than that mean needs its
  input held back by the difference, the hold time and the 10 ps uncertainty
  (up to 31 ps at the tree stage).
- SRAM inputs: the macro's hold times (about 55 ps, typical view with a 10%
  check derate) against a data path of two stages from the write-back buffer.
- Functional paths: short register-to-register paths between branches of the
  tree, which the setup repair after the tree shortens further.

The crossing class is a single synchronizer input, with two buffers in
every layout.

Technology set-up
-----------------

- The pre-route capacitance drifted with the new layout. On ``closure-1``,
  M3 was 6.9% and M7 5.3% below the extraction, against the 5% bound. The
  pattern occupancy was fitted again to ``closure-1`` (``make check-rc`` then
  showed M5 within 3.9% on ``closure-2`` and every layer within 0.9% on
  ``closure-3``).
- The stage margins fitted on ``final-2`` (35, 10 and 0 ps) were checked on
  ``closure-2`` without a refit. Placement failed: 184.9 - 35 = 149.9 ps
  predicted against 180.7 ps routed, an error of -30.8 ps against the bound of
  25. With the fitted capacitance, the placement estimate had come within
  4.2 ps of the routed result. The placement margin was refitted to 5 ps on
  ``closure-2`` and checked on ``closure-3``, a different layout (its
  placement repair differs): errors -4.4, +10.1 and -23.5 ps.
- The clock buffers are now named by the technology set-up as the SLVT
  ``BUFx4`` to ``BUFx12``, and the clock gate ``ICGx1_ASAP7_75t_L`` and the
  scan flop ``SDFHx1_ASAP7_75t_L`` stay on the kit's dont-use list as cells
  placed by name, each with its reason (specification, Technology set-up).
- The hold margin stays 10 ps. It covers the flow-to-sign-off hold
  difference of ``final-3`` (4.0 ps) and leaves 6 ps for flat timing at the
  chip.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - final-3
     - closure-2
     - closure-3
   * - standard cells placed (check-counts)
     - 49,231
     - 50,109
     - 50,109
   * - standard cells routed
     - 63,802
     - 54,169
     - 54,003
   * - setup WNS, flow, SS
     - +172.7 ps
     - +180.7 ps
     - +183.1 ps
   * - hold WNS, flow, FF
     - +10.8 ps
     - +10.5 ps
     - +10.3 ps
   * - clock insertion, skew (own check, every sink)
     - 304.3, 47.1 ps
     - 307.5, 45.1 ps
     - 302.3, 51.4 ps
   * - SLVT share, routed
     - 2.8%
     - 3.1%
     - 3.2%

Verification misses
-------------------

Three of the four surviving mutants of ``final-3`` now fail the bench, each
through a test written from the interface: the turn order of the two result
ports after a quiet spell (``rtl/rfc_tag.sv:979``), and buffer release rounds
in ``test=drain``, where every entry is dirty, readers hold the victims' bank
and one victim is read back from the buffer (``rtl/rfc_wbb.sv:126`` and
``rtl/rfc_tag.sv:870``, which then lose an evicted register). The fourth,
``rtl/rfc_arb.sv:54``, forces an idle read of bank 5, which only reloads a
read register that nothing uses before the next real read; a simulation with
it planted gave port traces equal to the original in every run. The mutants
check of ``record-1`` caught 30 of 30 in all and 19 of 20 in control.

The assertion that the APB port closes before the APB logic is reset
(``a_no_access_in_reset``) had never fired. The new run ``test=apbreset``
ends APB accesses at every edge around an APB reset, and with
``tests/faults/apb_reset_edge.patch``, which resets the ready and response
flops with the APB logic, the bench failed at it::

    BENCH FAIL t=1599.453 ns edge=1280 test=apbreset: apb_pready 1 or apb_pslverr 0 after 3 edges of APB reset
    [1604000] %Error: rfc.sv:433: Assertion failed in rfc_tb.dut.a_no_access_in_reset: APB access ends at an edge that resets the APB side

Each review finding whose fix the RTL carries is now a planted fault (the
design review, Planted faults), and ``faults`` caught all twelve in
``record-1``. R4, R7 and R16 were caught only once the bench gained a hit
stream in ``test=stalls``, the release rounds and a rate bound of 0.99 in
``test=drain``.

Timing triage
-------------

``make triage FLOW_DIR=build/flow3 TRIAGE_SIGNOFF=<record-1's run folder>``
groups every endpoint of ``closure-3`` by path class and unit pair, from the
flow's own path reports and from the sign-off run ``record-1``. Setup at SS,
the worst groups of the sign-off (the flow's worst path of each, which the
sign-off reports for the first group only)::

    class                  start unit  end unit    endpoints  flow ps  sign-off ps
    register to register   u_tag       u_tag             714    183.1        207.4
    register to register   u_tag       u_wbb            2144    195.7        214.6
    input to register      port:ldr    u_tag              18    226.2        229.9
    register to register   u_tag       u_xbar           2315    214.8        233.5
    clock gate enable      u_tag       u_wbb               8    226.5        239.1
    input to register      port:lres   u_tag              20    233.2        239.3
    register to register   u_cdc       u_cdc             200    235.5        243.4
    register to register   u_tag       u_bank[*]          80    226.2        243.9
    ... 28,889 endpoints in 98 groups

- ``u_tag`` to ``u_tag``: the lookup, the victim choice and the tag write of
  one cycle, 25 to 27 stages and 967 to 997 ps of data. The largest arcs are
  the clock-to-output of the heavily loaded lookup registers (``is_q``,
  ``touch_q``, 85 to 117 ps) and AO32 gates of the victim choice (55 to
  62 ps); the capture clock comes 35 to 41 ps early.
- ``u_tag`` to ``u_wbb``: the same lookup into the write data of the
  write-back buffer, 29 stages.
- ``u_tag`` to ``u_xbar``: the crossbar select, 16 stages, led by an AND5 of
  90 ps and a repair buffer of 76 ps.
- The port groups (``ldr_*``, ``lres_*``) start 625 to 688 ps into the cycle
  from their input budgets and have 7 stages left.

Every group has over 200 ps of setup slack at sign-off, 24 ps more than the
flow reads on the worst one.

Hold at FF, the classes that remain::

    class                  start unit  end unit    endpoints  flow ps  sign-off ps
    scan shift             u_bank[*]   u_bank[*]        2113     10.3          8.6
    register to register   u_data      u_data           3455     10.7         10.1
    scan shift             u_data      u_data           4083     11.0         10.6
    register to register   u_tag       u_xbar             12     12.6         11.4
    register to SRAM       u_wbb       u_bank[*]        2048     11.6         12.0
    ... 27,199 endpoints in 86 groups

The worst hold paths now sit at the repair margin and no class stands out:
shift paths between two leaves of one clock gate (capture 24 to 26 ps after
launch against 32 to 35 ps of data), the load and result pin registers of
``u_data``, and the write data into the SRAMs (55 ps of hold time against
84 ps of data over three stages). The flow and the sign-off agree within
1.8 ps on every hold group.

Recorded sign-off run
---------------------

``SIGNOFF_JOBS=12 RECORD=1 make signoff THREADS=8`` in a clean checkout of
commit e3bd4dc with an empty build folder (``record-1``, 78 min). The clean
build gave ``closure-3`` again (the same 6_final.def, by SHA-256), every own
check passed, and the whole run ended::

    PASS  rebuilt      6 of 6 items passed, 6 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  crossings    5 of 5 items passed, 347 s
    PASS  slack        36 of 36 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 2547 s
    PASS  drc          3 of 3 items passed, 2608 s
    PASS  clocks       16 of 16 items passed, 3588 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       12 of 12 items passed, 295 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rfc: 30 passed; not applicable: frozen, antenna, levels, record
    === whole sign-off run: passed
    signoff: 11 passed, 0 failed

``goals`` judged the outline's die area (65,793 um2 against 65,800) and
``faults`` the twelve planted review findings. The run wrote
``runs/signoff.csv``.

======================================  ==================  ==================
figure                                  whole-4 (final-3)   record-1 (closure-3)
======================================  ==================  ==================
setup WNS, func, SS                     +182 ps             +207.4 ps
hold WNS, FF (both modes)               +6.8 ps             +8.6 ps
hold WNS in the flow, FF                +10.8 ps            +10.3 ps
clock latency and skew, clk, SS         265 ps, 41 ps       259 ps, 44 ps
static IR drop                          1.04%               1.02% (7.2 mV)
power of the sustained workload         117.4 mW            117.3 mW
routed standard cells (placed_cells)    63,802              54,003
coverage, lines and branches            100%, 99.1%         100%, 99.1%
mutants caught, all and control         28 of 30, 18 of 20  30 of 30, 19 of 20
faults caught                           not judged          12 of 12
DRC beyond stock rules                  0                   0 (94,319 stock)
======================================  ==================  ==================

The flow-to-sign-off hold difference fell from 4.0 ps to 1.7 ps. The power
and IR figures rest on the SRAM's typical-only view plus the 4 mW per macro
that the configuration adds, and are estimates, as are the paths through the
macros.

What failed or went unchecked
-----------------------------

- The placement margin of ``final-2`` failed on ``closure-2`` (above) and was
  refitted; the refit has been checked on one further layout only.
- The mutant at ``rtl/rfc_arb.sv:54`` still survives. It forces an idle read
  of bank 5, which reloads a read register that nothing uses before the next
  real read, and no port shows it. It stays listed.
- The restitch depends on the tree builder's leaf clusters. The chain order
  is checked by the scan simulation at 32 positions a chain, not at every
  flop.
