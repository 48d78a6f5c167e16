Crailsheim-RFC integration notes
================================

Crailsheim-RFC (level ``rfc``) is delivered as one hardened flat block on ASAP7,
timed for 800 MHz. The application processor's GPU uses it twenty times, two
blocks in each of ten shader cores, all from one layout. These notes give what
chip integration needs to place, connect, clock, power and test it. The
behaviour at the ports is fixed in the interface document (Crailsheim-RFC
interface).

Hand-off views
--------------

``make handoff`` writes the views of the final layout in ``FLOW_DIR`` to
``build/handoff`` (``HANDOFF_DIR``), and ``make signoff`` builds them as its
last step from a clean checkout. None of them is kept in the repository.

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
     - Abstract with the outline, the signal pins, the supply pins on M8 and
       M9, and blockages on every layer in use over the whole block.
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
     - Written by scan stitching, copied.
   * - ``tech/``
     - The generated layer tracks, cell lists, pre-route RC and stage margins
       with their record (``record.json``), the RC correlation
       (``correlation.json``) and the stage margins against the routed result
       (``stage_check.json``, with the slacks read in ``stage_slack.json``).
     - ``scripts/techsetup.py``, then ``make check-rc`` and
       ``make check-margins`` on the same layout.

The port delays in the written constraints count from the register clock pin
that sits nearest the mean arrival of the block's tree (``-reference_pin``).
The pin is named in the file, so the constraints need no helper script at the
chip, but the comments of the source files are not carried over.

The timing views leave the input driving cell out because the model would
otherwise count its delay into every arc. The chip's own drivers take its place.
Scan shift has no timing view, and is timed flat with ``rfc.v``, ``rfc.spef``
and ``rfc_shift.sdc``.

In the pin order, pins on the north and south edges run from west to east, and
pins on the west and east edges from south to north. Positions count from the
south-west corner of the die in orientation R0. The supply pins are the M8 and
M9 mesh of the abstract and are not listed.

The set-up folder goes out only with the correlation and margin records of the
same layout, and the hand-off stops when either is missing or comes from
another layout. The records are copied whether they pass or not, so their
``passed`` field must be read. ``techsetup.mk`` names the other files by their
path in the build, so a block that inherits the set-up points it at its own
copy.

Figures that rest on the SRAM view are estimates, because the macro has a
typical-only timing view and no power model. Its delays are derated by 10 % in
every corner.

Placement and pins
------------------

The block is a rectangle, taller than wide at about 1.2 to 1. The die is
234.306 um by 280.80 um, with the core 1.08 um inside it on every side, fixed
at RTL freeze. The views are for orientation
R0. The block's edges face fixed neighbours, so a mirrored copy must be checked
against the pin order of its neighbours.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - interface
     - edge
     - neighbour and order
   * - issue
     - west
     - warp scheduler, within the logic band
   * - operands, lane results
     - east
     - execution lanes, in lane order with lane 0 at the north. Each lane's
       32 bits of ``opnd_data0``, ``opnd_data1``, ``opnd_data2`` and
       ``lres_data`` stand together.
   * - load returns
     - north
     - load unit (far neighbour), over the east strip
   * - APB, resets, test
     - south
     - 
   * - ``clk``, ``pclk``
     - south
     - near the middle of the edge, in the 6 um gap between the south banks 5
       and 6

Signals route on M1 to M7, and M8 and M9 carry the block's supply mesh. The
chip routes no signals over the block.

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
     - Core clock. The block's own tree has an insertion delay of at most
       350 ps and a skew of at most 80 ps, SRAM clock pins included. The
       scheduler and the lanes balance their trees to the same insertion, so
       no skew can be borrowed across either boundary. In ``shift`` mode it
       runs at 10 ns.
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``. Every crossing is handled inside
       the block.

The port budgets count from the mean clock arrival at the block's registers.
The chip must meet them at the pins:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay (max)
     - output delay (max)
   * - ``iss_*``
     - 563 ps
     - 500 ps (``iss_ready``)
   * - ``lres_*``
     - 625 ps
     - 500 ps (``lres_ready``)
   * - ``ldr_*``
     - 688 ps
     - 500 ps (``ldr_ready``)
   * - ``opnd_*``
     - 
     - 500 ps
   * - ``apb_*``
     - 5 ns
     - 5 ns

Minimum delays are 0 on every port. Each input is driven by the equivalent of
a ``BUFx2`` cell and each output sees 10 fF. Every input is registered at its
pin and every output comes from a flop, so the block's own share of each port
path is short and the rest belongs to the chip.

The block's constraints have two modes. ``func`` runs ``clk`` at 1.25 ns and
``pclk`` at 10 ns with ``scan_en`` and ``test_mode`` at 0, and ``scan_in`` held
at 0. ``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at
1, and gives the scan ports 5 ns each way. The only exceptions are the crossings
between ``clk`` and ``pclk`` and the two reset pins, each bounded by a maximum
delay of 1.25 ns without clock latency and with no hold check. No clock groups
or full false paths are used, so the chip's own constraints can keep these
bounds when the block is timed flat.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, pass a two-flop synchronizer inside the block, and may be driven
asynchronously. Each must be held low for at least four cycles of its own clock
with that clock running, and both must be applied at power-up. Either may be
applied alone, with the results given in the interface document. The banks keep
their contents through a core reset, but dirty registers held in the cache are
lost, so software flushes through ``CTRL.FLUSH`` before a core reset that must
keep register contents.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` (0.70 V typical, 0.63 V at the
slow corner). Its supply pins are the M8 and M9 mesh at a pitch of 16.2 um,
which the chip grid must join from above over the whole block. The estimated
load is 4 mW for each of the 16 SRAM macros and about 20 mW for the standard
cells, about 120 mA in all, most of it under the two macro rows.

The limit is a static drop of 3 % per rail, and the drops of the block and of
the chip grid above it add. The block takes 1.5 % (10.5 mV at 0.70 V), counted
from its M9 pins, and its grid is estimated at 0.6 %. The chip grid must keep
its own drop to the block's pins within the other 1.5 %.

Scan
----

Scan replaces every flop of the block. There are 17 chains:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - notes
   * - 0 to 15
     - ``clk``
     - core domain, balanced in length
   * - 16
     - ``pclk``
     - APB domain

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 10 ns on
both clock pins with ``scan_en`` and ``test_mode`` at 1. The kit's scan flop has
only an inverted output, so a chain may invert, and the chip's test set must be
generated from the delivered netlist. ``test_mode`` replaces the synchronized
resets by the raw reset pins, so that scan controls them. While ``scan_en`` is
1 the SRAMs are neither enabled nor written, and the clock gates pass the clock.
The SRAM macros themselves are not tested by scan. In functional use
``scan_en``, ``test_mode`` and ``scan_in`` are tied to 0.
