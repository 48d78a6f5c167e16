Release 1.5: revision 3 in the compact outline
==============================================

Revision 2 stopped issue on traffic whose misses fall on distinct banks, and
its constraints timed no path from ``scan_en``. Revision 3 mends both and is
laid out afresh in the compact outline as level ``rfc-compact``. The RTL and
testbench of release 1.2 stay frozen, so the change is a pair of patches in
``eco/`` that ``make revision3-src`` applies on top of those of revision 2.
The base (``margin-11``) and the ECO of release 1.3 (``eco-1``) keep their
RTL, flow and constraints, and ``make gds`` rebuilt ``margin-11`` bit for bit
(``f239a28000b7...``) after the shift constraints of releases 1.2 to 1.4 moved
to ``constraints/release_1.2/``.

Issue on lane and load traffic
------------------------------

Two streams that keep the scheduler contract, with every source in a bank of
its own, were first run on revision 2 in a directed run outside the
testbench and then written into the bench as the lane streams and the phased
streams of ``test=lanes`` (Crailsheim-RFC design review, Revision 3, R38 and
R39). The
rate is ``ISSUED / (ISSUED + STALLS)`` from the block's own counters, checked
against the bench's count of offered and accepted cycles.

.. csv-table::
   :header: stream, revision 2, revision 3

   "lane stream, results at o(n) + 10, 11, 12, 13, 14, 17", "0.843, 0.800, 0.762, 0.728, 0.696, 0.616", 1.000000 each
   "in phase, load returns at o(n) + 5, 7, 9", "0.985, 0.985 (6,000 in 6,092), 0.970", 1.000000 each
   "staggered, scheduler waiting for its loads", "736 idle cycles in 6,736", "0 in 6,000, load returns wait at most 2 edges"

Two causes were found in ``u_tag``:

- The hold for the lanes counted every lane result from the acceptance of its
  instruction to its handshake, and stopped issue at 15. In the lane stream the
  count sat at 15 with no result waiting, because it held the block's own five
  cycles and the lanes' pipeline.
- The turn for the result ports of cycle ``c + 2`` followed the valids of the
  last edge. At a change of phase it went to a port that had nothing left,
  and one result slot was lost. With every entry dirty the block takes one
  result a cycle, so the backlog was never worked off and the old count
  stopped issue. A directed count gave one lost slot per 64 instructions in
  phase, and 563 in 6,000 cycles with the warps staggered.

The patch decides the turn from the valids at the pins: a result offered with
its ready at 0 is certain to be there in the next cycle, so it comes before a
port that was merely active. The count is replaced by a debt of refused lane
results, which grows at an edge that refuses a lane result and shrinks at an
edge without a lane instruction, and issue is held while it is 8 or more. The
lanes' queue is then bounded by ``P + 18`` for results due ``P`` edges after
their operands, in place of 16 for any delay (Crailsheim-RFC interface,
Results). In directed runs a limit of 4 held issue in the phased stream with
load returns at ``o(n) + 9`` (0.970), and a limit of 15 let the lane queue of
test ``lanes`` reach 22, so the limit is 8, and the debt stays at 5 or less in
the phased stream. The patched bench passes its 12 runs in both simulators,
and at six entries too, from copies whose default of ``ENTRIES`` is 6 (run by
hand, every rate 1.000000). Test ``lanes`` fails on revision 2 at the ID
check and, past it, on every rate above, on the debt that never reaches 8,
and on the turn order.
In test ``lanes`` the debt reached 8 and held issue in 50 cycles, and the lane
queue held at most 16 against the bound of 21.

Timing of scan_en
-----------------

The shift constraints of revision 3 give ``scan_en`` the budget of the scan
ports against ``clk``, 5 ns and 0 ns at the mean register clock, in place of
the case analysis that held it at 1. The flow repairs hold in both modes, so
the tree of ``scan_en`` is repaired with the rest, and the hand-off adds
timing views of shift mode. On ``compact-5`` the paths from ``scan_en`` have
+3,158.9 ps of setup at SS and +36.9 ps of hold at FF. The unused
``rfc_flow.sdc`` was removed.

Layouts
-------

``make compact`` at 8 threads, about 8 minutes each from the synthesis of
revision 3. The first layout, ``compact-3``, met timing but lost 84 ps of setup
from the tree stage to the global routes, and its placement and tree margins
missed by 27.7 and 40.7 ps beyond the 25 ps. Two trials with one input changed
each showed that the netlist of revision 3 set the loss, with the new shift
constraints adding to it, and that the band was congested in its middle
(gcell edges over the adjusted capacity after the global-route repair, almost
all horizontal, between x = 90 and 150 um and y = 90 and 180 um). Two sites of
padding on each side of every cell in global placement spread the band and
took the congestion down. ``compact-5`` is final.

.. csv-table::
   :header: run, netlist, shift constraints, padding, "setup WNS place, tree, global route, routed (ps)", hold (ps), gcell edges over
   :widths: 14 10 14 8 30 8 10

   ``compact-2``, revision 2, release 1.2, 0, "216.1, 137.4, 135.3, 147.3", +10.6, 499
   trial, revision 2, revision 3, 0, "--, 137.4, 126.2, 145.3", --, 408
   ``compact-3``, revision 3, revision 3, 0, "169.2, 124.2, 40.7, 44.5", +10.4, "1,120"
   trial, revision 3, release 1.2, 0, "169.2, 124.2, 68.7, 84.0", --, 622
   ``compact-4``, revision 3, revision 3, 1 site, "169.3, 121.9, 80.5, 108.6", +10.1, 391
   ``compact-5``, revision 3, revision 3, 2 sites, "189.2, 118.3, 91.1, 127.1", +12.5, 167

On ``compact-3`` the worst routed path runs from ``u_tag.is_q[21]`` through
the victim choice to ``u_wbb.tag_q[32]``. At the tree stage it had 178.3 ps,
and after the global-route repair 42.3 ps, with almost every cell 5 to 15 ps
slower. The repair of that stage resized 826 cells, 407 of them to another
threshold voltage, and started from 37.3 ps on a crossbar path that the
global routes estimated slow (the log lines are in ``tools/logs``). The synthesis of
revision 3 already puts that path 66 ps later than revision 2's (its own
estimate, -252 against -186 ps).

The set-up's records on the layouts of revision 3 (``make compact-rc``,
``make compact-margins``):

.. csv-table::
   :header: figure, limit, ``compact-3``, ``compact-4``, ``compact-5``

   "C of M2 to M7, set-up against extraction (%)", within 5, "--, -1.2, **-8.3**, -2.6, **-6.6**, +4.1", "-0.9, +1.7, **-5.9**, +2.6, **-5.7**, **+6.6**", "+2.2, +3.2, -4.2, +2.5, -4.9, **+6.1**"
   "setup WNS, global route against routed", within 30 ps, -3.8 ps, -28.1 ps, **-36.0 ps**
   "placement, WNS less 72 ps against routed", within 25 ps, **+52.7 ps**, -11.2 ps, -9.9 ps
   "clock tree, WNS less 14 ps against routed", within 25 ps, **+65.7 ps**, -0.7 ps, -22.8 ps
   "global route, WNS plus 20 ps against routed", within 25 ps, +16.2 ps, -8.1 ps, -16.0 ps

M2 of ``compact-3`` was not kept. R is equal on every layer of all three.
``compact-5`` meets every target of the layout and the stage margins, and
misses two correlation figures of the set-up, which is not refitted for the
derivative: M7 capacitance +6.1 % (the derivative uses M7 more sparsely than
the base's layouts), and the global-route WNS, 36.0 ps under the routed one.
Its worst path at global route runs from the crossbar select register
``u_tag.xb_q[63]`` to ``u_xbar.opnd_data[27]``, with 91.4 ps there and 247.3
ps routed. Both stand in ``signoff/pending``. The M4 capacitance, listed for
``compact-2``, now passes (-4.2 %).

Figures of ``compact-5`` from the flow and the own checks: final DEF
``85b8cc7b348f...``, 57,211 standard cells after routing (50,496 placed, SLVT
5.5 % placed and 6.1 % routed), 6,181 hold buffers, no router violation,
insertion 334.2 ps and skew 56.1 ps over every sink, equivalence with the
patched RTL proved, scan shift and four-state checks passed, the timing model
check passed with a largest unlisted difference of 9.2 ps.

The correlation step split
--------------------------

``make compact-rc`` judges every figure of the correlation but those listed
in ``COMPACT_RC_LISTED``, and ``make compact-rc-listed`` and ``make
compact-grt`` judge the listed ones alone, each under its own row of
``signoff/pending``. On ``compact-3``, with the M4 capacitance listed, the
ordinary step failed on the M6 capacitance (-6.6 %). The listed judge failed
on ``compact-5`` with the M7 capacitance, passed with the M4 capacitance, and
refused a figure M8, a record of another DEF and an empty list.

Sign-off of compact-5 (record-7)
--------------------------------

``signoff run signoff/rfc_compact.toml -j 12 --record`` on ``compact-5``,
with the own checks of ``make signoff`` for the derivative run beside it. A
first whole run on the same layout failed and recorded nothing that was kept:
the sign-off's design check allows at most 12 bench runs and refuses a bench
that sets the design's parameters (revision 3 had added two runs and set
``ENTRIES``), the bench then did not build on the netlists for the gate-level,
mutant, power and IR checks, the reset pins' paths through the scan muxes,
which shift mode now times, had no crossing entry, and ``scan_en`` had no
port budget. The stream measurements moved into test ``lanes``, the bench
reads ``ENTRIES`` from ``ID`` only, the derivative's configuration lists the
reset pins as a crossing of shift mode and gives ``scan_en`` its 0 and 5 ns.

::

   PASS  bench        16 of 16 items passed, 114 s
   PASS  crossings    8 of 8 items passed, 290 s
   PASS  slack        36 of 36 items passed, 732 s
   PASS  power        4 of 4 items passed, 1595 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  sdc          23 of 23 items passed, 2387 s
   PASS  faults       20 of 20 items passed, 344 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rfc-compact: 30 passed; not applicable: frozen, antenna, levels, record

.. csv-table::
   :header: figure, limit, ``compact-2`` (``record-6``), ``compact-5`` (``record-7``)

   "setup WNS at SS, both modes", 0, +169.0 ps, "+145.7 ps (shift +428.9 ps)"
   "hold WNS at FF, both modes", 0, +5.7 ps, +12.2 ps
   power of the sustained workload, at most 100 mW, 89.01 mW, 93.39 mW
   static IR drop, 3%, "0.79 % (5.55 mV)", "1.04 % (7.30 mV)"
   "clock latency, skew, port skew", , "269.7, 43.7, 23.2 ps", "289.9, 51.2, 30.0 ps"
   "timed endpoints, exceptions", , "54,372, 18", "66,495, 17"
   "coverage, mutants", "90 %; 26 of 30, 14 of 20", "100 %, 99.1 %; 30, 19", "100 %, 99.1 %; 30, 19"
   planted faults caught, all, 18 of 18, 20 of 20

The timed endpoints grow by the paths from ``scan_en``, and the exceptions
lose the case analysis that held it. The port skew is that of shift mode,
where ``scan_en`` makes every register a port register (11,932 of them, at
most 500 ps); in functional mode it is 29.0 ps against 62.5 ps. Power grows with the 2,300 cells more of
the padded layout.

The own checks of ``make signoff`` on ``compact-5``: floorplan, scan, outline
and count targets, equivalence with the patched RTL, scan shift, four-state
reset, SLVT share, the correlation but the M7 capacitance, the stage margins,
the hand-off views and the timing model check passed; the M7 capacitance and
the global-route WNS failed and stand in ``signoff/pending``.

A clean checkout of 40a0093 with an empty build folder gave ``compact-5``
bit for bit (``make compact``), and ``make gds`` in the main checkout gave
``margin-11`` (``f239a28000b7...``) with the shift constraints of release 1.2
read from their new place. CI in a fresh clone with an empty home folder:
``ci: 13 passed, 0 failed`` at b95150c.

Not checked
-----------

- The shift-mode timing views are not compared with flat timing; the model
  check runs in functional mode only.
- The Murphi pipeline model follows the turn order and the lane count of
  revision 2.
