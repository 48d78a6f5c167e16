Crailsheim-RFC integration notes
================================

Crailsheim-RFC (level ``rfc``) is one flat hardened block on ASAP7, timed for
800 MHz. The GPU of the application processor uses it twenty times, two copies
in each of ten shader cores, all from one layout. These notes give what chip
integration needs to place, connect, clock, power and test the copies. The
behaviour at the ports is given in the interface document (Crailsheim-RFC
interface).

Figures from the layout name their run, and each is given once. They come from
these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it is
   * - ``margin-11``
     - The layout of release 1.2, with the RTL of release 1.1 and the flow and
       set-up whose stage margins hold (commit 84dbed7, run record Release
       1.2: stage margins). Its final DEF has the SHA-256
       ``f239a28000b7...``. The flow gives setup WNS +118.8 ps at SS and hold
       WNS +10.9 ps at FF, with 53,570 standard cells.
   * - ``record-3``
     - ``make signoff RECORD=1`` from a clean checkout of commit 9805d82. It
       rebuilt ``margin-11`` bit for bit (the same final DEF), passed all
       eleven own checks, the stage margins among them, and then the whole
       sign-off run on it, which ended in SIGNOFF PASS with 30 checks passed
       (``frozen``, ``antenna``, ``levels`` and ``record`` not applicable).

The figures of release 1.0 (``closure-3``, ``record-1``) and release 1.1
(``gate-6``, ``record-2``) stand in their run records.

Revision 2
----------

Release 1.3 is revision 2 of the block, made as a functional ECO on the
routed layout of release 1.2 (layout ``eco-1``, run record Release 1.3).
Software tells the revisions apart by ``ID`` bits 7:0, which read 0x01 in
revision 1 and 0x02 in revision 2. The only other change seen from outside is
what ``STALLS`` counts (Crailsheim-RFC interface, Revisions).

For the chip nothing else changes at the ports. Ports, pins, pin order,
outline, abstract and clock tree are those of release 1.2, and the sign-off
of the ECO holds them frozen against its start. The committed abstract,
pin order and both modes' constraints of revision 2 (``handoff/eco/``) are
equal to those of revision 1. Five cells were added and four removed, so the
netlist, the extraction, the GDS and the timing views are new. The timing
views of revision 2 differ in the arcs of the ports whose paths changed
(``iss_valid`` in particular), and the chip must take all six views of one
revision together. The scan chains and their order are those of release 1.2,
but the capture logic of three flops changed (``u_tag.ev_stall`` and the
flops of ``apb_prdata[0]`` and ``[1]``), so the test set must be generated
again from the netlist of revision 2.

The ECO's figures come from these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it is
   * - ``eco-1``
     - The ECO layout of release 1.3, ``make eco`` on ``5_2_route.odb`` of
       ``margin-11``. Its final DEF has the SHA-256 ``48c4b107d176...``. The
       flow gives setup WNS +118.8 ps at SS and hold WNS +10.9 ps at FF, with
       53,571 standard cells.
   * - ``record-4``
     - The whole sign-off of ``rfc-eco`` (``signoff/rfc_eco.toml``) on
       ``eco-1``, recorded. It ended in SIGNOFF PASS with 31 checks passed,
       the frozen table and the ECO's targets among them. Setup +143.5 ps at
       SS and hold +8.1 ps at FF as in ``record-3``, power of the workload
       88.80 mW (89.21 mW), IR drop 0.85%, clock latency 285.5 ps and skew
       43.3 ps.

Where this document gives a figure of ``margin-11`` or ``record-3``, revision
2 has the same figure within the precision given, except the power (88.80
mW, 126.9 mA a copy) and the timing of the ports whose paths changed. The run
record gives the table of both.

Compact derivative
------------------

The smaller slot of the chip floorplan holds the compact derivative, level
``rfc-compact``. Release 1.4 laid out revision 2 there (``compact-2``), and
release 1.5 lays out revision 3 (``compact-5``, run record Release 1.5).
Revision 3 differs from revision 2 in ``ID`` (0x52460C03), in the turn of the
result ports and the issue hold for the lanes (Crailsheim-RFC interface,
Revisions), and in its shift constraints, which time ``scan_en`` (Scan). Its
ports, port budgets, clocks, outline and pins are those of ``compact-2``, and
the abstract and pin order of the two are equal. Its scan chains keep their
ports, but revision 3 has three flops fewer (12,058) and the order follows
the tree of ``compact-5``, so the test set must be generated from the chain
file and netlist of ``compact-5``. The layouts of the base and the derivative
are interchangeable at the ports, but not at the pins, so a copy takes all
views of one layout together.

The lanes must queue lane results that the block refuses. Revision 3 bounds
that queue by ``P + 18`` results, where ``P`` is the largest number of edges
between the edge that samples an instruction's operands and the first edge at
which its lane result can be offered (Crailsheim-RFC interface, Results), so
lanes with a pipeline of three edges need 21 entries. Revisions 1 and 2 bound
it by 16 whatever ``P``, but hold issue while 15 lane results are
outstanding, in the pipeline or not.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - revision 2 (``eco-1``)
     - compact derivative (``compact-2``, ``compact-5``)
   * - die
     - 234.306 x 280.80 um (65,793 um2)
     - 209.952 x 251.91 um (52,889 um2)
   * - sites and rows of the die
     - 4,339 and 1,040
     - 3,888 and 933
   * - east pins (``opnd_*``, ``lres_*``), M4
     - 0.240 um pitch, y 14.7 to 266.2 um
     - 0.192 um pitch, y 25.4 to 226.6 um
   * - north pins (``ldr_*``), M5
     - 0.144 um pitch, x 191.9 to 230.5 um
     - 0.144 um pitch, x 167.7 to 206.3 um
   * - south pins (APB, resets, test, scan), M5
     - 0.336 um pitch over the east strip
     - 0.192 um pitch, x 183.7 to 206.4 um
   * - ``clk``, ``pclk``, M5
     - x 94.140 and 96.156 um
     - x 90.108 and 92.124 um
   * - west pins (``iss_*``), M4
     - y 96.0 to 184.8 um
     - y 90.7 to 161.8 um
   * - M9 supply straps
     - 15 ``VSS`` and 14 ``VDD``
     - 13 of each, first ``VSS`` at x = 5.13 um and ``VDD`` at 13.23 um
   * - M8 supply straps
     - 18 ``VSS`` and 17 ``VDD``
     - 16 of each, first ``VSS`` at y = 1.593 um and ``VDD`` at 7.377 um
   * - views
     - ``handoff/eco/``, ``make eco-handoff``
     - ``handoff/compact/`` (``compact-5``), ``make compact-handoff``

The edges and the order along each edge are those of the base, lanes 0 to 7
from north to south on the east edge, so the pin order file of the derivative
(``handoff/compact/rfc_pins.txt``) differs only in positions. The strap
pitches, widths and offsets from the south-west corner are the base's, and the
straps again end 1.08 um inside the die, so the chip grid joins them from
above as for the base. The legal orientations, the 2 um keep-out around the
outline and the obstruction of M1 to M9 are those of the base. A pin of a
mirrored copy lies at 209.952 - x (MY) or 251.91 - y (MX), and the other die
size moves the track phase of mirrored copies. The lower-left corner of a copy
must lie at these offsets, modulo 0.048 um, from the chip's origin:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - orientation
     - x offset (um)
     - y offset (um)
     - on the site and row grid too
   * - R0
     - 0
     - 0
     - x = 0.432 n, y = 2.16 n
   * - MX
     - 0
     - 0.018
     - x = 0.432 n, y = 1.89 + 2.16 n
   * - MY
     - 0.024
     - 0
     - x = 0.216 + 0.432 n, y = 2.16 n
   * - R180
     - 0.024
     - 0.018
     - x = 0.216 + 0.432 n, y = 1.89 + 2.16 n

The derivative's core holds 925 rows, an odd number, so its outer rails are
``VSS`` at the south edge and ``VDD`` at the north, and a copy in MX or R180
has them the other way round. The 2 um keep-out keeps the chip's rows clear of
them in every orientation.

Power and current follow the sign-off of ``compact-5`` (``record-7``): 93.39 mW
for the sustained workload, 76.69 mW of it in the macros as sign-off counts
them (Power), which is 133.4 mA a copy at 0.70 V, and a static drop of 1.04 %
(7.30 mV) from the M9 pins. ``compact-2`` gave 89.01 mW and 0.79 %, and the
difference lies mostly in the 2,300 cells more that the padded placement
needed (57,211 against 54,894). The chip grid should carry 134 mA a copy (174
mA where every bank is busy at every edge) and keep its own drop to the
block's M9 pins within 1.5 % (10.5 mV), as for the base. These figures rest on
the typical-only SRAM view and the assumed macro power, and are estimates.

Hold at FF is +12.2 ps at sign-off in ``record-7`` in both modes, against
+8.1 ps for revision 2 and +5.7 ps for ``compact-2``. The chip should still
time a copy flat for hold, since flat timing reads hold inside a block a few
picoseconds worse than the block alone.

The timing views of the derivative carry its own insertion of ``clk``. From
``make compact-model`` on ``compact-5`` (11,948 sinks, SRAM clock pins
included):

.. list-table:: Arrival of ``clk`` at its sinks, ``compact-5``
   :header-rows: 1
   :widths: 22 13 13 13 13

   * - corner
     - earliest, derated (ps)
     - latest, derated (ps)
     - earliest, nominal (ps)
     - latest, nominal (ps)
   * - SS, 0.63 V, 100 C
     - 239.8
     - 334.2
     - 252.4
     - 318.3
   * - TT, 0.70 V, 25 C
     - 183.4
     - 256.0
     - 193.0
     - 243.8
   * - FF
     - 152.6
     - 219.3
     - 160.7
     - 208.9

The latest arrival is 22.8 ps later than that of ``compact-2`` at SS, so the
scheduler and the lanes balance to the copy's own views. The model check
passed on the derivative's views with a largest unlisted difference of 9.2 ps
(``apb_*`` outputs, setup), and its known differences are those of the base.
It compares the views of the functional mode only, so the shift-mode views
are not checked against flat timing.

The derivative's own figures come from these runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it is
   * - ``compact-5``
     - Revision 3 in the compact outline, ``make compact`` from the synthesis
       of the copies of revision 3, with two sites of padding in global
       placement and the port buffers held. Its final DEF has the SHA-256
       ``85b8cc7b348f...``, and a clean checkout of 40a0093 built it again bit
       for bit. The flow gives setup WNS +127.1 ps at SS and hold WNS +12.5 ps
       at FF, with 57,211 standard cells and 6,181 hold buffers.
   * - ``record-7``
     - The whole sign-off of ``rfc-compact`` on ``compact-5``, recorded.
       SIGNOFF PASS with 30 checks passed. Setup +145.7 ps at SS and hold
       +12.2 ps at FF in both modes (shift setup +428.9 ps), clock latency
       289.9 ps, skew 51.2 ps, and port skew 29.0 ps in functional mode
       and 30.0 ps in shift mode, where ``scan_en`` makes every register a
       port register.
   * - ``compact-2``, ``record-6``
     - Revision 2 in the same outline (release 1.4), final DEF
       ``fd3c489f1454...``, whose sign-off gave setup +169.0 ps and hold
       +5.7 ps. Its views are those of release 1.4.

Hand-off views
--------------

``make handoff`` writes the views of the final layout in ``FLOW_DIR`` to
``build/handoff`` (``HANDOFF_DIR``), and ``make signoff`` builds them from a
clean checkout before its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - file
     - content
     - how made
   * - ``rfc.gds``
     - The final layout, standard cells and the 16 SRAM macros merged.
     - The flow's GDS merge, copied.
   * - ``rfc.lef``
     - Abstract with the outline, the signal pins, the supply pins and
       obstructions over the whole block on the layers in use.
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
   * - ``rfc_slow.lib``, ``rfc_fast.lib``
     - Timing views in the functional mode at the slow corner (SS, 0.63 V,
       100 C) and at the fast corner.
     - ``write_timing_model`` with the extracted parasitics, one corner's
       libraries alone in each session, from the functional constraints
       without the input driving cell.
   * - ``rfc.v``
     - Routed Verilog netlist with the scan chains stitched.
     - The flow's final netlist, copied.
   * - ``rfc.spef``
     - Extracted parasitics of the routed block, for flat timing at the top.
     - The flow's final extraction, copied.
   * - ``rfc_func.sdc``, ``rfc_shift.sdc``
     - The block's constraints, one file per mode.
     - Each mode read on the final layout with its parasitics and written back
       by ``write_sdc``.
   * - ``rfc_pins.txt``
     - One line per signal pin with its edge, index along the edge, name,
       direction, layer and position in um.
     - ``scripts/pin_order.py`` from the final DEF.
   * - ``rfc_scan_chains.json``
     - The flops of each chain in shift order, with its clock, ports and
       length, for the chip's test generation.
     - Written when the chains are stitched again after the clock tree,
       copied.
   * - ``tech/``
     - The technology set-up with its correlation and margin records.
     - ``scripts/techsetup.py``, then ``make check-rc`` and
       ``make check-margins`` on the same layout.

The port delays in the written constraints count from the register clock pin
that sits nearest the mean arrival of the block's tree (``-reference_pin``).
The pin is named in the file, so the chip needs none of the block's Tcl
procedures to read the constraints, but the comments of the source files are
not carried over. Scan shift
has no timing view and is timed flat with ``rfc.v``, ``rfc.spef`` and
``rfc_shift.sdc``.

The set-up folder goes out only with the correlation and margin records of the
same layout, and the hand-off stops when either is missing or comes from
another layout. The records are copied whether they pass or not, so their
``passed`` field must be read. The flow notes (Crailsheim-RFC flow notes)
describe the set-up and its records.

Committed views
~~~~~~~~~~~~~~~

The views that the chip reads first are kept in the repository, in
``handoff/``: ``rfc.lef``, ``rfc_slow.lib``, ``rfc_fast.lib``,
``rfc_func.sdc``, ``rfc_shift.sdc`` and ``rfc_pins.txt``, written from
``margin-11``. ``make handoff-views`` builds the views and copies these six
there for a commit. The GDS, the netlist, the extraction, the chain list and
the set-up are not kept, and ``make handoff`` makes them.

The views of revision 2 stand in ``handoff/eco/`` under the same names,
written from ``eco-1`` by ``make eco-views``. ``make eco-handoff`` writes all
views of the ECO layout to ``build/eco/handoff``, without the set-up, which is
that of release 1.2, and with the chain list of ``margin-11``. The sign-off of
``rfc-eco`` holds ``handoff/eco/`` equal to them, and ``make eco-model`` runs
the timing model check on them.

The sign-off run holds each committed view equal to the one that it builds
from the same checkout, so a view that no longer matches the layout stops the
sign-off. The writers' first line, which names the tool and its version, is
left out, and the constraints are written without a date, so two hand-off runs
on one layout give equal files. In ``record-3`` all six were equal.

The timing views are written without the input driving cell of the
constraints, because the model writer would otherwise count its delay into
every arc. The chip's own drivers take its place.

The views carry the insertion of ``clk`` as clock tree paths on their clock
pin, minimum and maximum, without derates. The chip applies its own derates
to them.

``make check-model`` holds the timing views against flat timing. It times the
hand-off netlist flat with its extraction, and each view in a wrapper of one
instance, both under the functional constraints, with setup at SS and hold at
FF. It compares the worst slack of every port group and the clock insertion,
and fails on a difference of more than 10 ps that it does not list as known,
or on anything that it cannot read. In ``record-3`` it passed, with a largest
unlisted difference of 8.7 ps (``apb_*`` outputs, setup). The insertion in the
views is within 0.1 ps of flat timing without derates at SS and FF. These
differences are known:

.. list-table:: Known differences of the views, ``make check-model`` in ``record-3``
   :header-rows: 1
   :widths: 22 14 14 12 38

   * - ports, check
     - flat (ps)
     - view (ps)
     - view less flat
     - cause
   * - ``opnd_*``, ``iss_ready``, ``lres_ready``, ``ldr_ready``, setup at SS
     - 324.6 (``opnd_*``)
     - 311.0
     - -13.6 to -13.9 ps
     - The view hides the tree, so the timer cannot credit the trunk that the
       launching register shares with the reference pin. The view is
       pessimistic by at most the derate spread of the whole tree.
   * - ``rst_n``, ``presetn``, setup at SS
     - 1,202.3
     - 1,289.2
     - +86.9 ps
     - The bound ignores clock latency in flat timing, but the view's setup
       arc has the synchronizer's latency subtracted. The view is optimistic
       by that latency, and the path meets its 1,250 ps bound by more than
       1 ns.
   * - ``scan_out``, setup at SS, functional mode
     - 837.8
     - 527.0
     - -310.8 ps
     - The bound ignores clock latency in flat timing, but the view's
       clock-to-output arc holds the latency of the last flop of the chain.
       The view is pessimistic, and the chains carry no data in this mode.

Hold at FF differs by at most 8.4 ps on any port group (``iss_ready``,
``ldr_ready``).

Placing the copies
------------------

The block is a rectangle, taller than wide. The die is 234.306 um by
280.80 um, exactly 4,339 sites and 1,040 rows, with the core 1.08 um inside it
on every side. The outline was fixed at RTL freeze. All views are drawn in
orientation R0.

Orientations
~~~~~~~~~~~~

The signal pins lie on M4 at the west and east edges and on M5 at the north and
south edges, each on its layer's preferred direction. The supply pins are M8
straps (horizontal) and M9 straps (vertical). A quarter turn would put the
pins and straps across its layer's direction and the rows on end, so R90, R270,
MXR90 and MYR90 are not allowed. The four other orientations are legal. The
core holds an even number of rows (1,032) with VSS on both outer rails, so a
copy mirrored about the x-axis keeps the rails in the same order as one in R0.

A copy must stand with its pins on the chip's tracks, which are those of the
technology set-up (M4 tracks at 0.012 um plus multiples of 0.048 um in y, M5
the same in x). In R0 each pin lies on such a track. A mirrored copy moves its
pins off that phase, because the tracks do not sit at the middle of their pitch
and the die width is not a whole number of pitches. The lower-left corner of
each placed copy must therefore lie at these offsets, modulo 0.048 um, from the
chip's origin:

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - orientation
     - edges
     - x offset (um)
     - y offset (um)
   * - R0
     - as drawn
     - 0
     - 0
   * - MX
     - north and south swap
     - 0
     - 0.024
   * - MY
     - west and east swap
     - 0.006
     - 0
   * - R180
     - both pairs swap
     - 0.006
     - 0.024

A copy that also stands on the chip's site and row grid (0.054 um, 0.270 um)
meets both conditions at x = 0.432 um x n (R0, MX) or 0.054 + 0.432 um x n
(MY, R180), and at y = 2.16 um x n (R0, MY) or 1.08 + 2.16 um x n (MX, R180).

Keep-out and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must keep its standard cells at least 2 um from the outline on all
sides, the halo that the block keeps around its SRAMs. The rows of the chip
then end in their end caps clear of the block, and the pins at the die edge can
be reached on their layer. Two copies never abut, since their pins sit on
the die edge.

The abstract obstructs M1 to M9 (and the threshold implant layers) over the
whole outline, so the chip routes nothing over the block. The block routes its
signals on M2 to M7, and M8 and M9 carry only its supply mesh. Only the Pad
layer above M9 is left free.

Mirrored copies
~~~~~~~~~~~~~~~

Every copy comes from the same layout and pin order, so a mirrored copy changes
the edge and order of its pins, not their names. The pin order file lists pins
west to east along the north and south edges and south to north along the west
and east edges, in R0, with positions from the south-west corner.

- MX (mirrored about the x-axis) puts the load returns on the south edge and
  APB, resets, test and clocks on the north. The lanes on the east edge run
  from lane 0 at the south, and the issue pins reverse along the west edge.
- MY (mirrored about the y-axis) puts the issue port on the east edge, facing
  away from the scheduler, and the operands and lane results on the west. The
  north and south pins then sit over the west strip of the block instead of
  the east.
- R180 does both.

For a copy in MX, a pin at height y in the file lies at 280.80 - y. For MY, a
pin at x lies at 234.306 - x. The index along the edge counts from the other
end. The neighbours' pin orders must follow, or the chip must route across
each other's lanes. MX keeps the issue port on the west and the lanes on the
east, so two copies in R0 and MX can stand north and south of each other
between one scheduler and one set of lanes.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - interface
     - edge
     - layer
     - neighbour and order (R0)
   * - issue (``iss_*``)
     - west
     - M4
     - warp scheduler, 38 pins within the logic band (y from 96.0 to
       184.8 um)
   * - operands, lane results (``opnd_*``, ``lres_*``)
     - east
     - M4
     - execution lanes, 1,049 pins at a pitch of 0.240 um from y = 14.7 to
       266.2 um. Lane 0 is at the north, and each lane's 32 bits of
       ``opnd_data0``, ``opnd_data1``, ``opnd_data2`` and ``lres_data`` stand
       together. The control pins sit between lanes 3 and 4.
   * - load returns (``ldr_*``)
     - north
     - M5
     - load unit (far neighbour), 269 pins over the east strip (x from 191.9
       to 230.5 um)
   * - APB, resets, test, scan
     - south
     - M5
     - 119 pins over the east strip
   * - ``clk``, ``pclk``
     - south
     - M5
     - at x = 94.140 and 96.156 um, in the 6 um gap between the south banks 5
       and 6

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - notes
   * - ``clk``
     - 1.25 ns
     - Core clock. The block's tree must stay within an insertion delay of
       350 ps and a skew of 80 ps, SRAM clock pins included. The scheduler and
       the lanes balance their trees to the same insertion, so no skew can be
       borrowed across either boundary. In ``shift`` mode it runs at 10 ns.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``. Every crossing is handled inside
       the block.

Insertion is the latest arrival of ``clk`` at any register or SRAM clock pin,
from the pin, and skew is the latest less the earliest arrival, both taken at
the late derate. The tree has 11,951 such sinks, 16 of them SRAM clock pins.
Each bank's two SRAM clock pins hang on a clock gate of their own, which opens
only at the edges at which the bank reads or drains, so the macros see about a
fifth of the edges of ``clk`` in the sustained workload. The own clock check
of ``record-3`` gives 327.9 ps of insertion and 51.4 ps of skew at SS, with the
SRAM clock pins between 303.2 and 327.9 ps (release 1.1: 317.5 ps, 51.8 ps,
290.6 to 317.2 ps). The sign-off run of ``record-3`` reports a mean arrival of
285.5 ps and a skew of 43.3 ps at SS.

For the chip's own timing, the table gives the window of arrivals over all
sinks at each corner. With derates the earliest arrival is timed early (0.95)
and the latest late (1.05), as a hold or setup check at the boundary sees them.
Without derates the figures are those that the timing views carry.

.. list-table:: Arrival of ``clk`` at its sinks, ``make check-model`` in ``record-3``
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - corner
     - earliest, derated (ps)
     - latest, derated (ps)
     - window, derated (ps)
     - earliest, nominal (ps)
     - latest, nominal (ps)
     - window, nominal (ps)
   * - SS, 0.63 V, 100 C
     - 241.3
     - 327.9
     - 86.6
     - 254.0
     - 312.2
     - 58.2
   * - TT, 0.70 V, 25 C
     - 186.1
     - 256.8
     - 70.7
     - 195.9
     - 244.5
     - 48.6
   * - FF
     - 155.4
     - 219.0
     - 63.6
     - 163.6
     - 208.5
     - 44.9

The derated window at SS is wider than the 80 ps skew limit because it times
the earliest sink early and the latest late, without credit for their common
tree path. The limit is held at one derate, as above.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's registers.
The chip must meet them at the pins, with its neighbours clocked at the
same insertion. The block's share is what remains of the 1,250 ps period after
the external delay, 38 ps of setup uncertainty and, at an input, the register's
setup time.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ports
     - input delay (max)
     - output delay (max)
     - block's share
   * - ``iss_*``
     - 563 ps
     - 500 ps (``iss_ready``)
     - 634 ps in, 712 ps out
   * - ``lres_*``
     - 625 ps
     - 500 ps (``lres_ready``)
     - 572 ps in, 712 ps out
   * - ``ldr_*``
     - 688 ps
     - 500 ps (``ldr_ready``)
     - 509 ps in, 712 ps out
   * - ``opnd_*``
     - 
     - 500 ps
     - 712 ps
   * - ``apb_*`` (against ``pclk``)
     - 5 ns
     - 5 ns
     - about 4.9 ns

Minimum delays are 0 on all ports, so the chip must cover the hold time of
its receiving registers and any skew between its trees and the block's.
Each input is driven by the equivalent of a ``BUFx2`` cell and each output sees
10 fF. Each input is registered at its pin and each output comes from a
flop. The port registers lie within 30 ps of the mean clock arrival.
In ``record-3`` sign-off measured at most 20.8 ps between a port register and
the mean at SS, 16.9 ps at TT and 14.3 ps at FF.

Modes and exceptions
~~~~~~~~~~~~~~~~~~~~

The block's constraints have two modes. ``func`` runs ``clk`` at 1.25 ns and
``pclk`` at 10 ns with ``scan_en``, ``test_mode`` and ``scan_in`` held at 0.
``shift`` runs both clocks at 10 ns with ``test_mode`` at 1, and gives the
scan ports 5 ns each way. In revision 3 ``scan_en`` is timed in ``shift``
against ``clk`` with the budget of the scan ports (Scan). In revisions 1 and 2
``shift`` holds ``scan_en`` at 1, so no path from it is timed in either mode.
Both modes derate cells and nets by 5 %, and the SRAM by more (Known
limitations).

The exceptions are bounds, never full false paths, so the chip's own
constraints can keep them when the block is timed flat:

- ``rst_n`` and ``presetn`` to their synchronizers, at most 1.25 ns without
  clock latency and with no hold check
- the crossings between ``clk`` and ``pclk`` (request and command into the
  core, acknowledge, reset status and snapshot into the APB side), each at
  most 1.25 ns without clock latency and with no hold check
- ``scan_out`` in ``func``, at most 1.25 ns, so that no endpoint is left
  unconstrained

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, pass a two-flop synchronizer inside the block, and may be driven
asynchronously. Each must be held low for at least four cycles of its own clock
with that clock running, and both must be applied at power-up. Either may be
applied alone, with the results given in the interface document. The banks
keep their contents through a core reset, but dirty registers held in the
cache are lost, so software flushes through ``CTRL.FLUSH`` before a core reset
that must keep register contents.

The chip must apply ``rst_n`` to the lanes and the load unit in the same cycles
as to the block, and they must drop every result still owed at the reset. The
block clears its debt of refused lane results (revision 3) or its count of
lane results outstanding (revisions 1 and 2) at the reset and cannot tell a
result from before it from a new one, so a result owed from before a reset
would escape the bound on the lanes' queue (Crailsheim-RFC interface, Results
and Resets).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical and 0.63 V
at the slow corner. Power is that of the sustained workload (``test=workload``,
9,439 ns with ``clk`` at 1.25 ns) on the final netlist with its extracted
parasitics at TT, 0.70 V, 25 C. The activity comes from a simulation without
cell delays, so glitches are not counted.

.. list-table:: Power of the sustained workload, runs ``record-1`` (release 1.0), ``record-2`` (release 1.1) and ``record-3`` (release 1.2)
   :header-rows: 1
   :widths: 46 14 14 14

   * - part
     - 1.0 (mW)
     - 1.1 (mW)
     - 1.2 (mW)
   * - SRAM macros, from their Liberty view
     - 37.08
     - 9.44
     - 9.40
   * - SRAM macros, 4 mW each added by sign-off
     - 64.00
     - 64.00
     - 64.00
   * - registers
     - 6.25
     - 6.31
     - 6.25
   * - clock tree and clock gates
     - 2.62
     - 2.35
     - 2.34
   * - logic
     - 7.33
     - 7.25
     - 7.22
   * - total
     - 117.27
     - 89.35
     - 89.21
   * - leakage, counted in the parts above (2.06 in the macros)
     - 2.18
     - 2.18
     - 2.18

From release 1.1 each bank's two macros are clocked only at the edges at
which the bank reads or drains, 19.8 % of the cycles of the sustained
workload, so the macros' clock pins draw about a fifth of their release 1.0
power. The eight gates take 0.06 mW in place of the 0.27 mW of the sixteen
buffers that they replace. The expected figure of the plan was 89.5 mW
(Crailsheim-RFC specification, SRAM clock gates). Release 1.2 changes only the
layout, and its 3,663 hold buffers (4,346 in release 1.1) and 53,570 standard
cells (54,528) leave the total within 0.2 %.

The requirements assume 4 mW for each SRAM macro at full load, because the
macro has no power model. Sign-off counts each macro twice. It first takes the
macro's typical Liberty view, whose clock pin draws 1.345 pJ on each edge that
reaches it, which comes to 0.43 mW a macro with the gates, and with 0.13 mW of
leakage and a little data-pin energy the view gives 0.59 mW. Sign-off then adds
the 4 mW of the configuration (``power.macro_mw``) to every macro instance,
which makes 16 x (0.59 + 4.00) = 73.4 mW. The standard cells draw 15.81 mW
(``record-3``).

At 0.70 V the sign-off total of ``record-3`` is 127.4 mA. Taking each macro
at the assumed 4 mW alone gives 79.8 mW, or 114.0 mA. Since both macro
figures are estimates, we keep the larger one. The chip grid must carry
128 mA for each copy at 0.70 V, which is 2.55 A for the twenty copies (168 mA
and 3.35 A in release 1.0). A workload that keeps every bank busy at every edge draws up to the
release 1.0 figure, and a chip grid that must carry that case should keep the
168 mA of release 1.0. This current and the drops below rest on the
typical-only SRAM view and the assumed macro power, and are estimates.

Static IR drop
~~~~~~~~~~~~~~

The limit is a static drop of 3 % per rail at 0.70 V (21 mV). The drops of
the block and of the chip grid above it add, so the block takes 1.5 %
(10.5 mV), counted from its M9 pins, and leaves the other 1.5 % to the chip.
Sign-off holds the M9 pins at the supply along their whole length and loads
the grid with the power above.

.. list-table:: Static drop, run ``record-3``
   :header-rows: 1
   :widths: 14 26 60

   * - rail
     - worst drop
     - where
   * - ``VDD``
     - 5.46 mV (0.78 %)
     - clock leaf buffer ``clkbuf_leaf_6_clk`` (169.8 um, 75.9 um)
   * - ``VSS``
     - 5.93 mV (0.85 %)
     - the same buffer (169.8 um, 75.6 um)

Release 1.1 gave 4.05 mV (0.58 %) and 3.58 mV (0.51 %), and release 1.0 gave
7.15 mV (1.02 %) and 6.52 mV (0.93 %) at its SRAM clock buffers, which drew
current at every edge. The worst point moves with the tree's leaf buffers from
layout to layout. The chip grid must keep its drop
to the block's M9 pins within 1.5 % (10.5 mV) on each rail at 128 mA per copy,
or at 168 mA where it plans for every bank busy at every edge.

Supply mesh
~~~~~~~~~~~

The block's supply pins are its top straps on M8 and M9. Below them, pairs of
M6 (0.288 um) and M5 (0.12 um) straps at 5.4 um feed the M1 and M2 rails and
the macros' M4 stripes, and M7 carries no straps. The positions are the
centres of the straps in R0, from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 26 24

   * - layer
     - direction
     - width
     - pitch per net
     - first strap
     - straps and extent
   * - M9
     - vertical
     - 1.6 um
     - 16.2 um
     - ``VSS`` at x = 5.13 um, ``VDD`` at x = 13.23 um
     - 15 ``VSS`` and 14 ``VDD``, y from about 0.8 to 279.7 um
   * - M8
     - horizontal
     - 1.6 um
     - 16.2 um
     - ``VSS`` at y = 1.593 um, ``VDD`` at y = 7.377 um
     - 18 ``VSS`` and 17 ``VDD``, x from 1.08 to 233.226 um

In the abstract, each of these straps is a pin shape of its net, inside
the obstruction on M8 and M9. The straps end at the core edge, 1.08 um inside
the die, so the chip cannot join them at the edge of the block. The chip grid
must join the M9 straps from above over the whole block, through V9 from the
Pad layer or with chip M9 straps laid on the block's. A copy in MX keeps its
M9 straps at the same x, so a column of copies in R0 and MX can share one chip
grid. MY and R180 move the straps to x = 234.306 - x, and their copies need a
grid of that phase.

Scan
----

Scan replaces every flop of the block. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and all scan ports are on the south edge.

.. list-table:: Scan chains, ``4_scan_chains.json`` of ``margin-11``
   :header-rows: 1
   :widths: 25 15 20 40

   * - chains
     - clock
     - flops each
     - polarity at ``scan_out``
   * - 0 to 7, 9 to 15
     - ``clk``
     - 746
     - as shifted in
   * - 8
     - ``clk``
     - 745
     - inverted
   * - 16
     - ``pclk``
     - 126
     - as shifted in

The chains hold 12,061 scan flops. The kit's scan flop has only an inverted
output, and each flop drives the next scan input from it, so every stage
inverts and a chain of odd length inverts as a whole.

The chains are stitched a second time once the clock tree stands, so that
consecutive flops share a leaf net of the tree or at least a clock gate. The
order of the flops in a chain therefore follows the tree, not the function or
the first placement. The chain file of the hand-off lists the flops of each
chain in shift order, and the chip's test set must be generated from it and
the delivered netlist, never from a chain list of an earlier stage. In
``record-3`` the scan simulation shifted 256 bits through every chain of the
final netlist and read about 32 flops of each chain at their listed
positions after every shift, without error.

The chip's test joins the chains as follows:

- Shift runs at 10 ns on both clock pins with ``scan_en`` and ``test_mode`` at
  1, and the scan ports have 5 ns each way against the clock of their chain.
- In revision 3 ``scan_en`` has the same budget against ``clk``: it must
  settle within 5 ns of the mean register clock after the last shift edge and
  after the capture edge, and must not change before that clock (0 ns
  minimum). Capture therefore runs at the shift period. The shift-mode timing
  views (``rfc_shift_slow.lib``, ``rfc_shift_fast.lib``) carry its arcs to
  every scan mux, clock gate test enable and SRAM enable mask. In revisions 1
  and 2 no path from ``scan_en`` is timed, so the change from shift to
  capture is not checked there.
- Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``. No chain mixes
  clocks inside the block. A chip that concatenates chains of different clocks,
  or of different copies, should put a lockup latch at each join.
- ``test_mode`` replaces the synchronized resets by the raw reset pins, so the
  tester controls ``rst_n`` and ``presetn`` directly and holds them high
  (inactive) through a shift.
- While ``scan_en`` is 1 the SRAMs are neither enabled nor written, and the
  clock gates pass the clock, those of the SRAMs included, so the macros see
  the shift clock but never act. At a capture edge an SRAM gate follows its
  bank's enable register, a scan flop, so a pattern that sets it reads or
  writes the macros as in function mode. The SRAM macros themselves are not
  tested by scan.
- In functional use ``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0.
  The functional constraints assume these values.

Known limitations
-----------------

- The SRAM has a typical view only, and the same view stands at SS and FF.
  Its cell delays are derated by 10 % (0.90 early, 1.10 late) and its setup
  and hold checks grow by 10 % in all corners. Paths through the macros in
  the timing views and in flat timing are estimates.
- The SRAM has no power model. Sign-off adds the assumed 4 mW to the power of
  its Liberty view for each macro, so the power, the current and the IR drop
  above are estimates.
- The timing views cannot carry the exceptions of the constraints. The bounds
  on ``rst_n`` and ``presetn`` (1.25 ns without clock latency, no hold check)
  appear in the slow view as plain setup checks against ``clk`` and ``pclk``.
  The functional bound on ``scan_out`` appears as plain clock-to-output arcs,
  and the bounds on the crossings between ``clk`` and ``pclk`` lie inside the
  model. The chip must set these exceptions on the pins when it times with
  the views, or time the block flat with ``rfc_func.sdc``.
- Hold at FF is +8.1 ps at sign-off in ``record-3``, against +10.9 ps in the
  flow. The worst hold path in either mode is the write data of a buffer
  group into a macro of bank 3, whose clock the gate delays (R21 of the
  design review). Hold buffers are 3,663 of the 53,570 routed cells, most of
  them on input ports and short functional paths, and 465 on the macro inputs
  (860 in release 1.1).
- One mutant of the sign-off draw survives (``rtl/rfc_arb.sv:54``). It forces
  an idle read of bank 5, which reloads a read register that nothing uses
  before the next real read, and no port shows it.
- The order of the flops in each chain is checked by the scan simulation at
  about 32 positions a chain, not at every flop. The restitch relies on the
  leaf clusters of the tree builder.
- The stage margins and the global-route correlation hold on ``margin-11``
  (Crailsheim-RFC flow notes, Correlation and margin records), but not on
  every layout of the same flow. Over the layouts of the fit the placement
  losses spread over 55 ps, 5 ps more than one margin can cover, and the
  global-route figure lay up to 38.6 ps under the routed one against a bound
  of 30 ps. On ``margin-11`` that figure is 26.6 ps under. A next block must
  fit its margins over several of its own layouts.
- The netlist holds eight ``ICGx8DC_ASAP7_75t_SL`` clock gates, one per bank
  in front of its two macro clock pins. The clock tree stage sizes them up
  from the gate that the RTL instantiates. The kit bars the cell from
  synthesis and repair, so the chip's own tools must leave these cells as
  they are.
- The pipeline model checks three buffer entries, two drains a cycle and the
  lane count at a reduced size. What its cut leaves out is listed in the
  design review, with the assertions and runs that cover it. It follows the
  turn order and the lane count of revisions 1 and 2, not the debt and turn
  of revision 3, which the testbench alone checks.
- Revisions 1 and 2 (the base layouts and ``compact-2``) hold issue while 15
  lane results are outstanding, in the lanes' pipeline or not, so a lane
  stream whose results come ten or more edges after the operands runs below
  one instruction per cycle (0.843 at ten edges), and in those revisions no
  path from ``scan_en`` is timed. Revision 3 mends both.
- On ``compact-5`` the set-up's M7 capacitance lies 6.1 % over the extraction
  and the global-route WNS 36.0 ps under the routed one, against 5 % and
  30 ps, because the set-up was fitted on the base's layouts. Both stand in
  ``signoff/pending`` (Crailsheim-RFC flow notes, The set-up on the second
  floorplan).
- The shift-mode timing views of revision 3 are not compared with flat
  timing.
