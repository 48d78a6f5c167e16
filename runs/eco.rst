Release 1.3: STALLS counts refused issue cycles
===============================================

Release 1.2 is signed off and handed over. Release 1.3 changes two register
rows after hand-off, as a functional ECO on the routed database of release 1.2
(layout ``margin-11``), so that the layout is not opened again. The RTL,
constraints, flow scripts, set-up, floorplan and outline of release 1.2 stay
frozen, and ``make`` still rebuilds ``margin-11`` bit for bit.

Plan
----

The change, as the register rows give it (Interface, Registers):

* ``STALLS`` (0x028) counts the ``clk`` cycles in which ``iss_valid`` is 1
  and ``iss_ready`` is 0, the issue cycles that the block refused. Release 1.2
  counted every cycle with ``iss_ready`` at 0 out of reset, idle ones too.
  Resets, ``CLEAR`` and the lost event in the cycle in which ``CLEAR`` takes
  effect stay as they are.
* ``ID`` bits 7:0 read 0x02 (0x52460C02 at twelve entries), so that software
  tells revision 2 from revision 1.

RTL. The patch ``eco/rtl.patch`` changes two lines. The event register
``ev_stall`` of the tag unit loads ``iss_valid & !iss_ready`` in place of the
reasons for the next cycle's ``iss_ready``. It keeps its reset by the core
reset, and the counter adds it one edge later, as ``ISSUED`` adds ``ev_issue``
(``iss_valid & iss_ready``). ``ID_VALUE`` gets 0x02 in its low byte. Nothing
else changes, and no spare cells are added to the base.

Netlist. The patched RTL is synthesized alone, with the synthesis script of
release 1.2, and that netlist is the reference for equivalence and for the
edit. ``scripts/eco_netlist.py`` takes the routed netlist of the start
database and copies into it the fan-in cones of the changed registers from
the reference: ``u_tag.ev_stall`` by name, and the flops behind
``apb_prdata[0]`` and ``apb_prdata[1]``, found by tracing back from the ports.
The cones end at flop outputs, which are found in the start database by the
flop's name and pin, and at input ports. The router's netlist change then
keeps every cell that still serves and reduces the cones to the gates that
are really new. On ``margin-11`` that is five cells added (``AND3``, ``INV``,
``AND3``, ``AO32``, ``AO221``) and four removed (the old ``AO32x2`` in front
of ``ev_stall`` and three gates of the old read data mux), with 25 nets that
get other pins.

Layout. The stage starts from ``5_2_route.odb`` of ``margin-11``, routed and
repaired, before filler cells. Each new cell goes to the median of the cells
that it connects to and is legalized to a free site with every start cell
locked. Global routing reroutes only the nets whose pins changed, and
detailed routing follows. The new paths are timed on the extraction in both
modes at both corners. Where one misses hold by the hold margin of the
set-up (10 ps), hold buffers go in front of the changed register's D pin and
are routed in the same way. A setup miss on a new path stops the stage. Then
filler cells, the flow's own final report, extraction, DEF and GDS.

Timing of the new paths. ``iss_valid`` has the issue port budget: it arrives
at most 563 ps and at least 0 ps after the mean clock arrival at the port
registers, driven by a ``BUFx2``. The new path runs from the port's input
buffer through one ``AND3`` with ``iss_ready`` and the core reset, and one
inverter, into the inverter that already drives the long wire to
``ev_stall``. At SS that leaves 1250 - 563 - 38 ps of uncertainty, about
650 ps for the input buffer, two gates, the wire and the setup time, so
setup needs no repair if the gates sit next to ``iss_ready``. For hold at
min 0, the path must be slower than the ``ev_stall`` clock's lateness against
the mean arrival plus the hold time and 10 ps of uncertainty. The two read
data bits are ``pclk`` paths between registers at 10 ns.

Scan. The changed registers keep their scan connections, and no new cell is
on a shift path. In capture, ``ev_stall`` now takes ``iss_valid`` and the
``iss_ready`` register, as ``ev_issue`` already did.

Frozen against the start database: ports, pins, pin order, outline, clock
tree and placement (no start cell moved), except the four removed cells,
which the ``[frozen]`` table lists with the reason.

Targets of ``rfc-eco``, set from this plan before the sign-off run: at most
8 cells added, at most 6 cells removed, no cell moved or resized, at most 60 nets
rerouted. The sign-off counts as rerouted every net whose wires differ, and
detailed routing also moves wires of neighbours of the changed nets.

Review of the plan
------------------

A reviewer with no part in the change got the requirements, the changed rows
and this plan, and worked the cases of the plan through the RTL with its
patch (design review, STALLS and ID revision 2). Six findings, R24 to R29,
none in the RTL change itself:

- R24 and R25: the counter rules of the interface still called ``STALLS`` a
  check of direction, and nothing said whether the refused cycle at the
  fourth edge after a core reset counts. The interface now gives ``STALLS``
  as an exact relation, counted from the same edge as ``ISSUED``
  (Crailsheim-RFC interface, Counters and Revisions).
- R26: ``iss_valid`` left unknown by the scheduler after a reset makes
  ``STALLS`` unknown in a four-state simulation. The interface now requires
  it to be 0 or 1 from that edge on (Handshakes). No test covers it.
- R27: the plan's timing rested on the new gates sitting next to
  ``iss_ready``, and its budget left out the port driver, the derates and the
  offset of the ``ev_stall`` clock. The first trial, with the new cells where
  the router's netlist change had left them, missed setup by 2.4 ps (below).
- R28: the read data bits also end the crossing from the snapshot register,
  bounded at 1.25 ns. The stage reports it.
- R29: the hand-off views must be rebuilt from the ECO layout, and the scan
  test set generated again, because the capture logic of three flops
  changed (Crailsheim-RFC integration notes, Revision 2).

Testbench
---------

``eco/tb.patch`` was written from the changed rows by someone other than the
author of the RTL patch. It counts, at every ``clk`` edge, the cycles with
``iss_valid`` at 1 and ``iss_ready`` at 0 at the ports, in the same window as
its count of issue handshakes, and checks ``STALLS`` against that count
wherever the bench reads the counters in a quiet block: every run's final
check, the reset runs after each mid-traffic core reset and after a reset in
test mode, and a new case in ``test=apb`` that writes ``CLEAR`` while the
block refuses an instruction held at the port. The clear edge cannot be seen
at the ports, so that case finds it from ``RESULTS``, which loses the same
cycle. ``ID`` is expected as 0x52460C02. The old checks of direction on
``STALLS`` now fail only when the bench's own count did not grow.

The patched bench on the unpatched RTL of release 1.2, with the simulator and
``+max_errors=40`` (copies in ``build/eco/benchbase``), failed every run.
Lines of four runs:

.. code-block:: text

   test=apb:       ID reads 52460c01, expected 52460c02
   test=apb:       STALLS 15 before a flush, expected 0
   test=apb:       STALLS 23 after a flush with stray instructions, expected 5
   test=resets:    STALLS 40, expected 41 refused issue cycles
   test=resets:    STALLS reads 0 after a core reset with stray instructions, expected 1
   test=stalls:    STALLS 9 after the conflict sequence, expected 8
   test=stalls:    STALLS 176 after a flush with issue valid held, expected 107
   test=corereset: STALLS 0, expected 1 refused issue cycles
   test=corereset: STALLS 10, expected 0 refused issue cycles

On the patched copies (``make eco-bench``) all twelve runs end in BENCH PASS
in the simulator and in Verilator. Two planted faults drop one hunk of
``eco/rtl.patch`` each (``eco_stalls_old_event``, ``eco_id_revision_1``) and
run in every sign-off of ``rfc-eco``, next to the sixteen review faults, which
are applied to the base RTL with the ECO patches on top.

The edit
--------

``make eco`` on ``margin-11``. The cones copied from the reference had 5, 47
and 42 cells (``u_tag.ev_stall``, ``apb_prdata[0]``, ``apb_prdata[1]``). The
router's netlist change reduced them to five new cells and took out four that
no longer served (Tools, Notes: the log lines):

.. csv-table::
   :header: cell, kind, place (um), replaces or drives

   ``eco_cell6``, ``AND3x1``, "98.334, 120.960", "``iss_valid``, ``iss_ready`` and the core reset, the new ``STALLS`` event"
   ``eco15918``, ``INVx1``, "118.476, 121.230", "drives the old D net of ``ev_stall`` in place of ``_073378_`` (``AO32x2``)"
   ``eco_cell88``, ``AND3x1``, "196.128, 5.670", "new term of the read data of bit 0"
   ``eco_cell84``, ``AO32x1``, "196.560, 5.400", "in place of ``_049211_`` (``AND4x1``) and ``_049212_`` (``AO221x1``)"
   ``eco_cell147``, ``AO221x1``, "206.172, 6.750", "in place of ``_049221_`` (``AO32x1``)"

25 nets got other pins, and no start cell moved or changed size. Detailed
routing ended with 0 violations. The inverter keeps the ``CKINVDCx14`` that
drives the long wire to ``ev_stall`` and the hold buffers of the base stay
where they are: the ECO added no hold buffer (3,663 by class as in
``margin-11``).

The first trial left the new cells where the netlist change had put them,
the ``AND3`` 100 um from its inputs, and missed setup on ``ev_stall`` by
2.4 ps. Placing each new cell at the median of the cells that it connects to
put the ``AND3`` 1.2 um from ``iss_ready`` and gave the figures below.

The new paths
-------------

Timed by the stage on the extraction, at SS for setup and FF for hold, in
both modes:

.. csv-table::
   :header: end, setup func (ps), setup shift (ps), hold func (ps), hold shift (ps)

   ``u_tag.ev_stall`` D, +298.5, +790.9, +91.2, +91.2
   ``apb_prdata[0]`` flop D, "+1,107.8", "+1,029.9", +55.7, +55.7
   ``apb_prdata[1]`` flop D, "+1,079.3", +880.0, +43.0, +43.0

The worst setup path into ``ev_stall`` starts at ``iss_valid``. Its budget
from the final report of ``eco-1``:

.. code-block:: text

   reference clock at the port registers       308.3 ps (SS, late derate)
   input delay of the issue port               563.0
   BUFx2 driver into the port                   16.0   887.3
   input buffer and wire                        73.8
   AND3x1, wire, INVx1                         118.7
   CKINVDCx14 and the long wire to ev_stall     52.9  1132.7 arrival
   ev_stall clock                             1498.1 ps (248.1 ps of tree, early derate)
   uncertainty, setup time                     -69.4  1428.7 required
   slack                                       +296.0

Hold from ``iss_valid`` at min 0 is +95.4 ps at FF, and the worst hold into
``ev_stall`` (+91.3 ps) starts at ``iss_ready``. The read data bits are
bounded by the crossing from the snapshot register (1.25 ns), which is their
worst path. Hold buffers were not needed. The hold repair of the stage was
tried once with a hold margin of 120 ps to see it act (below).

The hold repair of the stage was seen to act once, in a trial with
``ECO_HOLD_MARGIN=120`` in a folder of its own: it added one hold buffer in
front of each changed register still under 120 ps per round and routed them
as the edit, 18 buffers in 8 rounds, taking the worst hold of the new paths
from 43.0 to 122.3 ps and their setup from 298.5 to 237.1 ps (15 min on four
cores). That trial also showed the timing modes set up again in every round,
which the committed stage no longer does. Its layout was not used.

Equivalence
-----------

``make eco-eq`` proved the netlist of ``eco-1`` equal to the patched RTL with
``scan_en`` and ``test_mode`` held at 0, using the stages of the reference
synthesis as hints: EQUIVALENT in 33 s. The sign-off's own ``equiv`` (against
the reference netlist) and ``rtl`` checks passed in ``record-4``.

Sign-off of the ECO (record-4)
------------------------------

``signoff run signoff/rfc_eco.toml --record`` on ``eco-1`` (54 min at 12
cores) ended in SIGNOFF PASS with 31 checks passed (``antenna``, ``levels``
and ``record`` not applicable, 15 figures written to ``signoff.csv`` under
``rfc-eco``). From its report:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        9 of 9 items passed
   PASS  faults       18 of 18 items passed
   figures: ... power_mw=88.802 period_ns=1.25 setup_slack_ns=0.14351 hold_slack_ns=0.008059 ...
   SIGNOFF PASS rfc-eco: 31 passed; not applicable: antenna, levels, record

The frozen table against ``build/eco/work/start.def`` (``5_2_route.odb`` of
``margin-11`` written as DEF) and the targets set from the plan:

.. csv-table::
   :header: item, target, ``record-4``

   "ports, pins, pin order, outline, clock tree", unchanged, 0 changes each
   placement, "no start cell moved, removed only as listed", "4 removed, the 4 listed"
   cells added, at most 8, 5
   cells removed, at most 6, 4
   cells resized, 0, 0
   cells moved, 0, 0
   nets rerouted, at most 60, 26

Base against ECO
----------------

.. csv-table::
   :header: figure, limit, release 1.2 (``margin-11``\, ``record-3``), release 1.3 (``eco-1``\, ``record-4``)

   setup WNS at SS\, both modes, 0, +143.5 ps, +143.5 ps
   hold WNS at FF\, both modes, 0, +8.1 ps, +8.1 ps
   new paths (final extraction), 0, --, "setup +296.0 ps, hold +43.0 ps"
   power of the workload, at most 100 mW, 89.21 mW, 88.80 mW
   "registers, clock, logic", , "6.25, 2.34, 7.22 mW", "6.17, 2.31, 7.11 mW"
   static IR drop, 3%, 0.85% (5.93 mV), 0.85% (5.92 mV)
   "clock latency, skew, port skew (sign-off)", , "285.5, 43.3, 20.8 ps", "285.5, 43.3, 20.8 ps"
   "insertion, skew over every sink (own check)", "350, 80 ps", "327.9, 51.4 ps", "327.9, 51.4 ps"
   routed standard cells, , "53,570", "53,571"
   hold buffers, , "3,663", "3,663"
   SLVT share routed, 25%, 4.2%, 4.2%
   router and DRC violations, 0, "0, 0", "0, 0"
   "coverage, lines and branches", 90%, "100%, 99.1%", "100%, 99.1%"
   mutants caught, "26 of 30, 14 of 20", "30, 19 of 20", "30, 19 of 20"
   planted faults caught, all, 16 of 16, 18 of 18
   timing views against flat timing, 10 ps, 8.7 ps, 8.7 ps

The power of the workload falls by 0.41 mW. The same workload now increments
``STALLS`` only in refused cycles with an instruction waiting, and the
register and logic power fall with it. The surviving mutant is that of
release 1.2 (``rfc_arb.sv:54`` on the patched copy).

What failed or was not checked
------------------------------

- The first trial of the edit missed setup by 2.4 ps because the new cells
  stayed where the router's netlist change put them. Given the synthesized
  netlist as it is, the netlist change undid the scan swap (Tools, Notes).
  Neither reached a sign-off.
- ``record-4`` ran on the ECO layout of the development build, not from a
  clean checkout. The clean run of both levels is the release run below.
- The four-state case of R26 (``iss_valid`` unknown after a reset) is only
  a rule of the interface. No test drives it.
- The DRC deck ran on 140 of the 696 windows of the die, as in every
  sign-off run, and not in particular on the windows of the new cells.
- The base was not signed off again between ``record-3`` and the release run.

Release run (release-4)
-----------------------

``SIGNOFF_JOBS=12 RELEASE=1 make signoff THREADS=8`` from a clean checkout of
the release commit 8d00437 with an empty build folder (119 min). It rebuilt
``margin-11`` bit for bit (final DEF ``f239a28000b7...``) and passed the
ten steps before the base's sign-off run (the clean build, the own checks and
the hand-off). The base's whole sign-off run then failed one check:

.. code-block:: text

   ERROR faults       4 of 16 items passed, 217 s
           error r15_lane_results_unbounded: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL rfc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The sign-off copies the project, build folder included, for each planted
fault, and the disk filled while the layouts of earlier work (about 57 GB)
still lay beside it. Every other check passed, ``record`` with 17 of 17
figures within 2% of ``record-3``. The ECO then rebuilt ``eco-1`` bit for bit
(final DEF ``48c4b107d176...``), passed its eight own checks and hand-off
steps, and its whole sign-off run ended in SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 493 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       18 of 18 items passed, 482 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfc-eco: 32 passed; not applicable: antenna, levels

``make signoff`` ended with ``signoff: 19 passed, 1 failed``. With the old
layouts removed (78 GB free), the base's whole sign-off run was repeated on
the same checkout and build folder with the command that ``make signoff``
runs (``signoff run signoff/rfc.toml --release``), as ``release-4b``.
It ended in SIGNOFF PASS under the release bars (61 min), and used up to
21 GB of disk for the fault copies:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 534 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rfc: 31 passed; not applicable: frozen, antenna, levels

So both levels of release 1.3 are signed off from one clean checkout of the
release commit: ``rfc-eco`` in ``release-4``, ``rfc`` in ``release-4b`` on
the build that ``release-4`` made.

CI (``.ci/run`` in a fresh clone with an empty home folder) gave ``ci: 10
passed, 0 failed`` at e3613fa (18 min) and at d6a8065, the commit of this
record (20 min), with the new step for the lock, design and bench of the
ECO's patched copies.
