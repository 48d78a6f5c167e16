RTL freeze and the whole sign-off run
=====================================

The first whole run (``whole-2``, ``first-full-pass.rst``) left two checks
open, ``crossings`` and ``drc``. Both were fixed, a second review of the plan
added three changes to the RTL, and the RTL was then frozen with its outline.
The layout ``final-3`` of the frozen RTL went through a whole sign-off run
with ``--record``.

Crossings
---------

Synthesis had merged the test-mode reset bypass (``test_mode ? rst_n :
synchronized reset``) into every register's reset logic as an OA222 with a
consensus term, so ``rst_n`` reached 605 core registers structurally while
``test_mode`` = 0. Keeping the mux output as one kept net was not enough: the
mux itself came out as the same OA222. The bypass is now written as an AND of
a pin term (``rst_n | !test_mode``) and a synchronized term (``synchronized |
test_mode``), and synthesis keeps both terms and the AND apart. With
``test_mode`` = 0 the pin term is a constant, and ``crossings`` passed in a
run on ``route-2`` and in ``whole-4``.

DRC
---

The 2,504 markers of M7.W.5 (minimum vertical width of M7, 44 nm) sat on the
grid's M6-to-M8 via stacks. The router of the grid chose the kit's wide power
via rule for M6 to M7, whose M7 pad is 288 nm by 32 nm. The stacks now use the
plain rule, whose M7 pad is 32 nm by 54 nm. ``signoff run --only
crossings,drc`` on ``route-2`` (40 min at 6 cores) passed both, with 92,029
markers in the 12 rules that stock blocks break too.

Second review
-------------

Five cases of a second review were worked through the design with a directed
run each. Three held (``doc/design_review.rst``, R15 to R17):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - before
     - after
   * - R15 lane results back up
     - lane queue grew to 71 (L = 3)
     - at most 16 outstanding, queue at most 10
   * - R16 buffer depth
     - issue 0.944, lanes served 0.938 per cycle
     - issue 0.999, lanes served 0.996 per cycle
   * - R17 ready at the reset edge
     - a transfer at the edge that resets its register (assertion fails)
     - ports close one edge earlier, assertion holds

The figures are from ``test=lanes`` and ``test=drain``. Rules based on lane
waits alone were tried for R15 and dropped: holding issue after 15 lane waits
bounded the queue but cost the sustained workload 4% (0.962), and every rule
that the result ports alone could drive had the same trade. The block now
counts the lane results outstanding through a new issue bit, ``iss_lane``.

The drain case (a forced drain against an accepted read) and the core reset
during an APB access did not hold: drains only take banks that no read uses,
and the APB side ends a waiting access with an error within four ``pclk``
cycles of the core reset (0.20 ns inside that bound in the slowest phase of
``test=corereset``).

Frozen RTL and outline
----------------------

The RTL was frozen at commit 114b357. ``ENTRIES`` stays at 12: the placed
count of ``final-3`` is 49,231 standard cells, against about 50,000 in the
requirements (the first synthesis at eight entries placed 39,731). The outline
is computed from the frozen netlist with every flop as its scan twin, at 48%
of standard cells, taps and macros over the core and 1.2:1:

==================  ==============================
item                value
==================  ==============================
standard cells      8,006 um2 (scan flops)
taps                557 um2
macros              22,472 um2
core                232.146 x 278.64 um
die                 234.306 x 280.80 um, 65,793 um2
aspect              1.198 (die), 1.200 (core)
==================  ==============================

Layouts
-------

All at ``THREADS=8``. The margins of ``final-1`` were the provisional 60, 30
and 10 ps. ``final-2`` has the margins fitted to ``final-1`` (35, 10, 0 ps),
which also serve as repair targets, so placement came out 69 ps lower and the
routed slack with it. ``final-3`` adds the six-entry buffer.

=========  ==========  ========  ==========  ========  ======  =========  =======  =======================
run        placement   tree      global      routed    hold    cells      skew     stage errors (ps)
                                 route                 (FF)
=========  ==========  ========  ==========  ========  ======  =========  =======  =======================
final-1    +275.4      +251.6    +221.3      +240.8    +11.2   62,618     34.4     -25.4, -19.2, -29.5
final-2    +206.1      +201.9    +154.7      +170.3    +11.6   60,480     42.6     +0.8, +21.6, -15.6
final-3    +213.5      +203.9    +173.4      +172.7    +10.8   63,802     47.1     +5.8, +21.2, +0.7
=========  ==========  ========  ==========  ========  ======  =========  =======  =======================

Setup slack is at SS in ps, placement with ideal clocks, the routed figure from
the flow's own extraction. On ``final-3`` the pre-route RC is within 2.2% of
the extraction on M2 to M7 (capacitance; resistance equal), the scan shift
simulation passes through all 17 chains (12,061 flops), the four-state reset
simulation leaves no control output unknown, and ``make handoff`` writes every
view.

Sign-off run ``whole-4``
------------------------

``signoff run signoff/rfc.toml -j 12 --record`` on ``final-3``, from a
checkout of commit 358d647 beside the build, in 65 min. Its verdict lines as
printed (notes left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 98 s
  PASS  design       14 of 14 items passed, 103 s
  PASS  placement    4 of 4 items passed, 106 s
  PASS  bench        15 of 15 items passed, 134 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  structure    7 of 7 items passed, 153 s
  PASS  grid         7 of 7 items passed, 183 s
  PASS  macros       7 of 7 items passed, 261 s
  PASS  crossings    5 of 5 items passed, 429 s
  PASS  equiv        6 of 6 items passed, 484 s
  PASS  lvs          7 of 7 items passed, 889 s
  PASS  rtl          6 of 6 items passed, 957 s
  PASS  electrical   13 of 13 items passed, 971 s
  PASS  parasitics   3 of 3 items passed, 976 s
  PASS  corners      11 of 11 items passed, 980 s
  PASS  slack        36 of 36 items passed, 981 s
  PASS  gatesim      22 of 22 items passed, 1494 s
  PASS  power        4 of 4 items passed, 2010 s
  PASS  routing      6 of 6 items passed, 2365 s
  PASS  ir           2 of 2 items passed, 2503 s
  PASS  mutants      2 of 2 items passed, 2540 s
  PASS  drc          3 of 3 items passed, 2844 s
  PASS  exceptions   3 of 3 items passed, 3706 s
  PASS  clocks       16 of 16 items passed, 3708 s
  PASS  constrained  19 of 19 items passed, 3708 s
  PASS  sdc          23 of 23 items passed, 3711 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ==============================
figure                                  value
======================================  ==============================
setup WNS, func, SS / TT / FF           +182 / +292 / +337 ps
hold WNS, func, SS / TT / FF            +28.6 / +19.3 / +6.8 ps
setup WNS, shift, SS                    +543 ps
clock latency and skew, clk, SS         265 ps, 41 ps (port skew 19 ps)
static IR drop                          1.04% (7.3 mV)
power of the sustained workload         117.4 mW (macros 101.0 mW)
coverage                                100% lines, 99.1% branches
mutants caught, all and control         28 of 30, 18 of 20
DRC beyond stock rules                  0 (95,613 stock markers)
======================================  ==============================

The four surviving mutants are named in the run's notes: a stuck term in the
buffer's release of the next cycle (``rtl/rfc_wbb.sv:126``), one in the
forward hold of the next cycle (``rtl/rfc_tag.sv:870``), the bank read of a
round (``rtl/rfc_arb.sv:54``) and the contested turn (``rtl/rfc_tag.sv:979``).
None was given a better test yet. The power and IR figures rest on the SRAM's
stated 4 mW and are estimates, as are the paths through the macros, whose
timing view is typical only.

Clean ``make signoff`` (``signoff-1``)
--------------------------------------

``SIGNOFF_JOBS=12 make signoff THREADS=8`` in a clean checkout of commit
b1d7da0 with an empty build folder, 77 min 51 s. The clean build reproduced
``final-3`` exactly (the same 6_final.def, by SHA-256), the whole run ended
``SIGNOFF PASS rfc: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` with ``record`` at 17 of 17 figures within 2% of
``runs/signoff.csv``, and the script ended::

  === clean build from the technology set-up to GDS: passed
  === whole sign-off run: passed
  === scan shift through every chain of the final netlist: passed
  === four-state reset of the RTL and the final netlist: passed
  === placed counts, utilization, aspect and SLVT share: passed
  === SLVT share of the final layout: passed
  === clock insertion and skew over every sink: passed
  === RC correlation and global-route WNS against extraction: passed
  === stage margins against the routed result: passed
  === hand-off views: passed
  signoff: 10 passed, 0 failed
