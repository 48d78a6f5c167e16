Crailsheim-RFC flow notes
=========================

Level ``rfc`` is the first block that we close on ASAP7, and the blocks after
it take its flow. The flow is OpenROAD-flow-scripts driven by our Makefile,
with our own hooks in ``flow/``, a technology set-up that a script generates
from the installed kit, and a floorplan that a second script generates from the
synthesized netlist. The parts that name a particular synthesis, layout or
simulation tool stand in ``tools/``, whose note also lists the tool behind each
step. The make targets are listed in the README. Layouts are named as in the
table of runs (Runs), and ``margin-11`` is the layout of release 1.2.

Technology set-up
-----------------

``make tech`` runs ``scripts/techsetup.py`` on the kit in
``$FLOW_HOME/platforms/asap7`` and writes the set-up to ``build/tech``. The
script reads the technology LEF, the LVT and SLVT cell LEFs, the SS Liberty
files, and the kit's ``config.mk``, ``setRC.tcl`` and extraction rules. It
records the SHA-256 of each input and the method behind each output in
``record.json``. The set-up only tightens or removes. It adds to the kit's
dont-use list and replaces the flow's wire estimates, and the kit's DRC, LVS
and extraction decks apply unchanged. The specification (Technology set-up)
gives the reasons behind the cell lists and the values of the stage margins.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - content
   * - ``tracks.tcl``
     - Routing tracks from the pitch and width of each layer in the
       technology LEF. M2 repeats seven tracks in every 0.270 um row, from the
       LEF's first-last pitch rule. M1 to M7 equal the kit's tracks. M8,
       M9 and Pad lie on the LEF's 0.080 um grid at half a wire width
       (0.020 um), where the kit's script starts them at 0.116 um.
   * - ``dont_use.txt``
     - The kit's list (``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``) and five
       patterns of our own. ``DFFHQx4`` and ``DFFLQx4`` have no scan twin with
       a Q output, ``DFFASRHQNx1`` has an asynchronous clear and preset, and
       the latches ``DHLx*`` and ``DLLx*`` are barred so that an inferred
       latch stops synthesis. The clock gate ``ICGx1_ASAP7_75t_L`` and the
       scan flop ``SDFHx1_ASAP7_75t_L`` stay barred although the layout holds
       them.
   * - ``dont_use_synthesis.txt``
     - The same list with every SLVT cell added, because SLVT is used only in
       timing repair.
   * - ``clock_buffers.txt``
     - The SLVT ``BUFx4`` to ``BUFx12``. With the SRAM clock pins on the
       register tree, an LVT tree does not stay under the insertion cap.
   * - ``hold_buffers.txt``
     - The LVT ``BUFx2`` for hold repair.
   * - ``fillers.txt``
     - The kit's LVT filler and decap cells.
   * - ``rc.tcl``
     - Per-layer resistance and capacitance for estimates before routing,
       the kit's via resistances, and the wire values for placement (signal
       wires as M4 across and M3 up, clock wires as M4 and M5).
   * - ``margins.tcl``, ``margins.json``
     - The setup margin of each stage and the hold margin.
   * - ``techsetup.mk``
     - The make variables that the flow configuration includes.

The clock gate and the scan flop are placed by name, so that no tool chooses,
resizes or adds them. The clock gate comes only from the clock gate wrapper of
the RTL, since a resized or added gate would move the balance points of the
tree, and the flow swaps every flop for the scan flop after the floorplan.
``record.json`` lists both cells with their reasons, and the script stops when
either is missing from the kit or no longer barred.

Resistance and capacitance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The per-layer values come from an extraction with the kit's rules, not from
``setRC.tcl``. The script draws a 40 um square of straight minimum-width wires
on every routing layer, taking each track at random with the occupancy of that
layer in ``scripts/techsetup/occupancy.json``, and extracts it. Resistance and
total capacitance (ground and coupling) are divided by the drawn length, over
the inner wires only. Capacitance rises almost linearly with the share of
neighbouring tracks in use, so the occupancies are fitted to a routed layout of
``rfc`` (``--calibrate``), and the occupancy file names that layout. The
current fit is to ``closure-1``, the first layout with the chains stitched
again after the tree, on which M3 and M7 had drifted beyond 5 %. M8 and M9
get the resistance of the extraction rules, because the kit gives them none and
the power analysis stops without it. The kit's estimate for clock wires
(51.4 ohm/um) is almost three times the M5 value, so the clock wires are
estimated from M4 and M5 instead.

.. list-table:: Pre-route RC of the set-up of ``closure-3``
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - layer
     - R (ohm/um)
     - C (fF/um)
     - kit R (ohm/um)
     - kit C (fF/um)
     - occupancy
   * - M1
     - 31.29
     - 0.1826
     - 70.42
     - 0
     - 0.50
   * - M2
     - 29.71
     - 0.1745
     - 46.23
     - 0.1845
     - 0.492
   * - M3
     - 31.29
     - 0.1508
     - 36.33
     - 0.1540
     - 0.313
   * - M4
     - 18.04
     - 0.1813
     - 20.31
     - 0.1894
     - 0.346
   * - M5
     - 18.99
     - 0.1710
     - 19.30
     - 0.1716
     - 0.295
   * - M6
     - 11.88
     - 0.1899
     - 11.86
     - 0.1761
     - 0.384
   * - M7
     - 12.51
     - 0.1924
     - 12.53
     - 0.1470
     - 0.428
   * - M8
     - 8.45
     - 0.1957
     - 
     - 
     - 0.50
   * - M9
     - 8.89
     - 0.1917
     - 
     - 
     - 0.50

Stage margins
~~~~~~~~~~~~~

A stage margin is the setup slack that we expect to lose from the end of a
stage to the routed, extracted result. The flow also uses it as the repair
margin of that stage, so the repair works towards the final figure. The one
exception is global routing, whose margin is negative and whose repair still
aims at 0, because below 0 the repair ends early and leaves paths as they are.
The hold margin is 10 ps at every stage.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - stage
     - margin
     - losses to the routed result over the layouts of the fit
   * - placement
     - 72 ps
     - 44.6 to 99.6 ps
   * - clock tree
     - 14 ps
     - 1.4 to 27.3 ps
   * - global routing
     - -20 ps
     - -38.6 to -0.5 ps

Each margin is the middle of the range of one loss (stage WNS less routed WNS)
over every layout of the present flow that was built while the margins were
fitted: ``margin-2`` and ``margin-4`` to ``margin-10``, two seeds of the
placer with each trial margin (for global routing ``margin-4`` to
``margin-10`` alone, since ``margin-2`` repaired that stage otherwise). A margin fitted on one layout does not hold,
because the placement figure is whatever the placement repair reaches, and it
moved by 92 ps between layouts of one flow. The placement losses spread over
55 ps, a little more than the 50 ps that one margin can cover, so two of the
eight layouts miss by about 2.5 ps. The run record Release 1.2: stage margins
gives every layout and the checks on ``margin-11`` and ``margin-12``.

Repairs after placement
-----------------------

Three parts of the flow keep the stage figures close to what routing gives.

- Clock model. Until the tree is built, ``flow/clock_model.tcl`` sets clock
  latencies on the pins that the tree will not balance with the registers:
  -125 ps on the clock pins of the RTL's clock gates, -41 ps on the SRAM
  gates and +27 ps on the SRAM clock pins, with the registers behind each gate
  held at 0. These are the means that the tree gave on ``margin-1``. Placement
  and its repair so time the gate enables as the tree will, which the ideal
  clocks did not (an enable at 425.8 ps after placement was the worst routed
  endpoint at 187.8 ps). The latencies are taken off before the tree is built.
- Tree stage. Design rules are repaired right after the chains are stitched
  again, since the new scan wires load functional outputs. The timing repair
  then changes only the cells of paths under the margin, so that it keeps
  placement's sizing instead of sizing every cell for area.
- Global-route stage. The repair runs in the stage's post hook, on
  constraints read after the global routes are estimated, because the port
  budgets take their reference register when the constraints are read. It
  sizes every cell, which upsizes the drivers of the long nets that global
  routes estimate too slow.

Scan chains
-----------

The chains are stitched twice, and a next block inherits both steps.

- ``flow/scan_stitch.tcl`` runs after the first global placement. It cuts the
  flops of each clock domain into chains by location and writes
  ``scan_chains.json``.
- ``flow/scan_restitch.tcl`` runs in the clock tree stage, after the tree is
  built and the SRAM branches are joined, and before any timing repair. It
  orders the flops within each leaf net, the leaves within each clock gate and
  the gates across the die, cuts the order into chains of equal length, and
  removes the buffers that placement had put on the old chains. It writes
  ``4_scan_chains.json``, which the scan simulation and the hand-off read.

Both steps keep synchronizer pairs together and never mix clocks in one chain.
The chain count of each clock is set at the head of ``flow/scan_procs.tcl``
(``clk`` 16, ``pclk`` 1). The restitch matters for hold. A shift path between
flops on different branches sees the whole non-common tree path with its
derates, and on ``final-3``, stitched by location only, such paths took 9,895
of its 14,189 hold buffers.

Two reports show whether the restitch holds on a new layout:

- ``flow/hold_classes.tcl`` writes ``4_hold_classes.rpt`` in the tree stage,
  once before and once after the restitch. It counts the endpoints below the
  hold margin at the fast corner by class, and splits the shift paths by
  whether launch and capture flop share a leaf net or a clock gate.
- ``flow/hold_buffers.tcl`` writes ``6_hold_buffers.rpt`` with the final
  report. It counts the routed hold buffers by the sink that each chain of
  buffers ends on.

On ``closure-3`` the shift endpoints below the margin fell from 5,290 to 9
across the restitch, and 28 of its 3,796 hold buffers are on shift paths.

Correlation and margin records
------------------------------

The requirements hold the set-up to three figures on the final layout:

- the pre-route RC within 5 % of the extracted per-unit-length values on M2 to
  M7 (``make check-rc``, record ``correlation.json``)
- setup WNS after global routing within 30 ps of the routed, extracted WNS
  (``make check-rc``)
- each stage's setup WNS less its margin within 25 ps of the routed, extracted
  WNS, after placement, clock tree and global routing (``make check-margins``,
  records ``stage_slack.json`` and ``stage_check.json``)

Both targets read the layout in ``FLOW_DIR`` and leave their records in
``build/tech``. ``make handoff`` copies the set-up only with records of the
same layout. The records below are those of ``margin-11``, the layout of
release 1.2, and the recorded run ``record-3`` rebuilt it from a clean
checkout and gave the same figures.

.. list-table:: Records of ``margin-11``
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - limit
     - ``margin-11``
   * - RC, worst layer of M2 to M7
     - within 5 %
     - R equal, C within 3.6 % (M5)
   * - setup WNS, global route against routed (92.2 against 118.8 ps)
     - within 30 ps
     - -26.6 ps
   * - placement, 185.3 - 72 ps against 118.8 ps
     - within 25 ps
     - -5.5 ps
   * - clock tree, 133.8 - 14 ps against 118.8 ps
     - within 25 ps
     - +1.0 ps
   * - global route, 92.2 + 20 ps against 118.8 ps
     - within 25 ps
     - -6.6 ps

Global routing stays the closest to its limits. Its figure lay 0.5 to 38.6 ps
under the routed one over the layouts of the present flow, and more than
30 ps on two of nine (``margin-10`` and ``margin-12``, the second seed with the
refitted margins). A margin cannot help there, because the 30 ps bound has
none. Global routes estimate long nets of many pins up to twice as slow as
they route, with their capacitance right.

Release 1.1 missed the placement and tree margins on ``gate-6`` (+75.5 and
+33.9 ps with the margins of release 1.0, 5 and 10 ps). Its tree and
global-route repairs resized every cell for area and so gave back much of what
placement had won, by an amount that depended on how far placement had got.
The run record Release 1.2: stage margins shows this path by path.

What a next block fits again
----------------------------

A next block takes the set-up as it is. Three parts of it are fitted to
``rfc``: the track occupancy behind the capacitance, the stage margins and the
latencies of the clock model. The next block must show on its first routed
layouts that they still hold:

- ``make check-rc`` extracts the routed DEF with the kit's rules and compares
  each layer of M2 to M7 with the set-up. It also holds the global-route WNS
  against the routed one.
- ``make check-margins`` reads the setup WNS of each stage from the flow's
  reports and logs and holds it, less its margin, against the routed WNS.
- ``make stage-paths`` shows how the worst routed paths got there, and the
  clock arrivals of the gates and SRAM clock pins against the registers' mean
  give the clock model.

Both checks only compare, and change nothing. If a layer misses 5 %, ``python3
scripts/techsetup.py --calibrate ROUTED_DEF`` fits the occupancies to that
layout and writes them to ``occupancy_fitted.json``. Margins are fitted over
several routed layouts, at least two seeds of the placer (``make gds
PLACE_DRAW=2``) for each trial, as the middle of each loss's range. Either
change goes into ``scripts/techsetup.py`` or its occupancy file, which changes
the set-up of every block, so the records of ``rfc`` are then made again on
the new set-up before it is handed on. A change in the flow itself can move
both fits, as the second scan stitch and the repairs after placement did on
``rfc``.

A block with another macro, other Vt flavours or another supply must also
check the cell lists. The script stops when a dont-use pattern matches no cell
or a clock or hold buffer is missing or barred. The clock buffer flavour
(``CLOCK_VT`` in the script) was chosen for the insertion cap of ``rfc``.

Floorplan generator
-------------------

``floorplan/floorplan.py`` writes the floorplan of ``rfc`` from the
synthesized netlist: the outline, the macro places and orientations, the pin
places, the tap distance and the power grid. Its outputs are
``floorplan.json`` (all figures, read by the floorplan check in CI),
``pin_order.txt``, ``settings.tcl`` with the hooks that source the scripts in
``floorplan/``, and ``floorplan.mk`` for the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - input
     - ``rfc``
     - use
   * - ``--netlist``, ``--top``
     - synthesized ``rfc``
     - cell area, with each flop counted as its scan twin, the 16 macros
       and the ports
   * - ``--lef``, ``--platform``
     - ``fakeram_256x128``, the kit
     - macro size and pins, cell and tap sizes, sites, layer widths
   * - ``--tracks``
     - the set-up's ``tracks.tcl``
     - pins and macro pin edges on track
   * - ``--utilization``, ``--aspect``
     - 0.48, 1.2
     - starting utilization over the core, height over width
   * - ``--outline``
     - 232.146 x 278.64 um
     - core fixed at RTL freeze, or ``none`` to size it from the netlist
   * - ``--channel``
     - 12 um
     - between the two macros of a bank, 10 to 14 um
   * - ``--clock-gap``
     - 6 um
     - between banks 5 and 6, for the clock pins and the trunk
   * - ``--east-strip``
     - 30 um
     - least macro-free width at the east edge
   * - ``--core-margin``
     - 1.08 um
     - die edge to core edge (20 sites, 4 rows)
   * - ``--tap-distance``
     - 25 um
     - tap spacing along a row
   * - ``--pin-layer-h``, ``--pin-layer-v``, ``--pin-length``
     - M4, M5, 0.24 um
     - pin layers on the west and east edges and on the north and south
       edges, and pin length

The power grid is sized in the same run. The constants at the head of the
script give the supply (0.70 V), the load (4 mW a macro, 3 mW per 1,000 um2
of cells), the block's share of the drop (1.5 %, designed to half of it) and
the strap widths. The script computes the drop of each grid level from the
sheet resistances of the kit's extraction rules and the via resistances of
``setRC.tcl``, and takes the widest M8 and M9 pitch that meets the budget
(16.2 um for ``rfc``). The derivation is in the specification (Power grid).

The bank and edge layout (``place_macros``, ``order_pins``) is written for
``rfc``. A next block keeps the method (outline from the netlist, macros found
by name, pins on track, grid sized by its drop) and writes those two functions
for its own data flow.

Timing triage
-------------

``make triage`` groups the worst paths of the final layout before a repair is
chosen. It needs the layout in ``FLOW_DIR`` and the output folder of a
sign-off run that includes the slack check on the same layout
(``TRIAGE_SIGNOFF``, by default ``build/signoff/run``). The target fails when
that folder, its ``report.json`` or a complete ``sta.tsv`` of each mode and
corner is missing.

The target first times ``6_final.odb`` with its extraction in both modes, and
writes a path report for every endpoint at the slow corner (setup) and at the
fast corner (hold) to ``triage/`` in the flow's reports. Then
``scripts/timing_triage.py`` reads those reports and the sign-off folder
(``timing/MODE/CORNER``). Each endpoint is given a class and a unit pair:

- the class is scan shift, recovery and removal, reset, crossing or clock
  gate enable, and otherwise names the kinds of start and end (register,
  SRAM, input or output port, as in input to register)
- the units are the top-level instances (``u_tag``, ``u_data``, ...) at the
  start and end of the worst path, or the port group for a port

The script prints, for the flow and for the sign-off run, one table of setup
at SS and one of hold at FF. Each row is a group with its endpoint count, its
worst slack and the modes in which that slack occurs, followed by the worst
path and what limits it. For setup this is the stage count, the data delay,
the three largest arcs, the clock skew and the setup time. For hold it is the
launch and capture clock, the data delay and the hold time. Then come the
sign-off slack verdict and a comparison of each group between the flow and
the sign-off run. ``TRIAGE_ROWS`` (default 12) limits the rows of each table.
The printout goes to ``triage.txt``, and every group to ``triage.csv``, both in
the flow's reports.

The script fails when either source has no setup path at the slow corner or no
hold path at the fast one, because an empty table would read as clean. We
choose a repair by group rather than by path, since one cause usually shows
as many endpoints of one class and unit pair. A large difference between the
flow and the sign-off run in one group is settled before either figure is
trusted.

Functional ECO
--------------

A change after hand-off is made on the routed database, so that the layout is
not opened again. Release 1.3 is the first such change (run record Release
1.3). The frozen design keeps its RTL, constraints, flow scripts, set-up,
floorplan and outline, and ``make`` still rebuilds its database bit for bit.
The RTL and testbench changes are patches in ``eco/``, and the ECO has its own
sign-off configuration (``signoff/rfc_eco.toml``). A next change follows the
same steps:

1. Write the RTL change and the testbench change as patches in ``eco/``.
   ``make eco-src`` applies them to copies in ``build/eco/src`` and writes the
   copies' design description. ``make eco-bench`` runs the patched bench on
   the copies in both simulators. The patched bench is run once on the
   unpatched RTL, where it must fail on the change.
2. ``make eco-synth`` synthesizes the patched RTL alone with the synthesis
   script of the base. That netlist is the reference for the edit and for
   equivalence.
3. Name the changed registers in the Makefile (``ECO_REGISTERS`` by RTL name,
   ``ECO_PORTS`` for a register found by tracing back from an output port).
4. ``make eco`` writes the netlist and DEF of the start database
   (``5_2_route.odb`` of the base, routed and repaired, before filler cells),
   copies the fan-in cones of the changed registers from the reference into
   that netlist (``scripts/eco_netlist.py``), and has the router take the
   edited netlist on. The router keeps every cell that still serves, so the
   cones shrink to the gates that are really new, and it removes what no
   longer serves. New cells go to the median of the cells that they connect
   to and are legalized with every start cell locked. Global routing reroutes
   the nets whose pins changed, and detailed routing follows. The new paths
   are then timed on the extraction, in both modes at both corners. A hold
   miss under the set-up's hold margin gets hold buffers in front of the
   changed register's D pin, and a setup miss stops the stage, because
   mending it would change start cells. Filler cells and the flow's own final
   stages follow, and the own clock check runs on the result.
5. ``make eco-eq`` proves the ECO netlist equal to the patched RTL with scan
   held off. ``make eco-scan-sim``, ``eco-xprop``, ``eco-handoff``,
   ``eco-views`` and ``eco-model`` give the own checks and the hand-off views
   of the ECO layout (``handoff/eco/``).
6. The sign-off configuration of the ECO includes the locked limits. Its
   ``[frozen]`` table holds ports, pins, pin order, outline, clock tree and
   placement against the start DEF, and lists the cells that the change
   removes, with the reason. Its targets on cells added, removed, resized and
   moved and on nets rerouted are set from the plan before the run.
   ``make signoff`` builds the base and the ECO and signs off both.

The ECO's limits are those of the router's netlist change and of detailed
routing on a routed design. The netlist change pairs cells by name, so it
must be given the routed netlist with the change in it. Given the
synthesized netlist alone, it takes that netlist's cell kinds and undoes the
scan swap (Tools, Notes). Detailed routing may also move wires of neighbours
of the changed nets, which the sign-off counts as rerouted. A change that
needs a new register, a port, a clock or a new scan connection is not covered
by these steps.

Derivative outlines
-------------------

A derivative keeps the function, ports, constraints, scan and set-up of a
release and gets an outline of its own. The first is the compact derivative
in a slot of 210.0 um by 252.0 um, revision 2 in release 1.4 and revision 3
from release 1.5
(Crailsheim-RFC specification, Compact derivative). It is built by the base's
scripts with other parameters, and their defaults stay the base's, so that
``make gds`` still rebuilds ``margin-11`` bit for bit. ``make compact`` runs
the whole flow with these settings into ``build/compact``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - parameter (Makefile)
     - passed to
     - what follows from it
   * - ``COMPACT_SLOT``
     - ``floorplan.py --slot``, the floorplan check
     - The largest core on the site and row grid whose die fits the slot, so
       the band height (core height less two macro rows) and the strip width
       (core width less the south row and the clock gap). The die must fit
       the slot in the floorplan check.
   * - ``COMPACT_CHANNEL``
     - ``floorplan.py --channel``
     - The bank pitch and so the strip. 10 to 14 um, each channel row piece
       must hold a whole M5 strap pair.
   * - ``COMPACT_STRIP``
     - ``floorplan.py --east-strip``, the floorplan check
     - The least strip width that the script and the check accept.
   * - ``COMPACT_NORTH``
     - ``floorplan.py --north-extend``, the floorplan check
     - How far west of the strip the north pins may lie, so that they keep
       the base's pitch of three M5 tracks.
   * - ``COMPACT_PLACED``
     - floorplan and count checks
     - The placed utilization at most, the starting utilization plus the
       base's growth of 12 points.
   * - ``COMPACT_SETTINGS``
     - the flow's command line
     - Flow variables of the derivative: ``PLACE_DENSITY``,
       ``KEEP_PORT_BUFFERS``, which holds the buffers on port nets through
       the repairs after placement, the shift constraints of revision 3
       (``SHIFT_SDC_FILE``), and ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=2``,
       which spreads the band against its congestion.

The pins take the widest pitch on their layer's tracks that fits their span,
and the grid script derives the strap plan and the mesh pitch again from the
drop budget on the new outline. The start utilization follows from the
outline and the netlist, and the floorplan check holds it to the range that
the plan gives. The derivative's set-up is generated by ``scripts/techsetup.py``
into ``build/compact/tech``, so that its records stay apart from the base's.
On ``compact-1`` every generated file of that folder was equal to the base's
except ``techsetup.mk``, which names the folder.

The setup repair after placement may remove the buffer between a port and its
logic, which sign-off requires. On ``compact-1`` it removed the one of
``lres_valid``, while ``margin-11`` kept every port buffer. A new
layout should therefore set ``KEEP_PORT_BUFFERS=1``, which marks every buffer
on a port net, the scan ports aside, so that no later repair removes or
resizes it. The base leaves it unset, since its layout is frozen.

The netlist of revision 3 placed without padding left the middle of the band
twice as congested after the global-route repair as revision 2 had (1,120
gcell edges over the adjusted capacity against 499), and its worst paths lost
84 ps from the tree stage to the global routes, so that the placement and tree
margins missed. Two sites of padding on each side of every cell in global
placement took that to 167 edges and the routed setup WNS from +44.5 to
+127.1 ps (run record Release 1.5). A derivative whose band is that full
should be judged on its congestion map after the first global route.

The set-up on the second floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The set-up was not refitted for the derivative. Its records on the routed
layouts of the derivative against those of ``margin-11``, from ``make
compact-rc`` and ``make compact-margins`` (``compact-5`` is revision 3):

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - figure
     - limit
     - ``margin-11``
     - ``compact-1``
     - ``compact-2``
     - ``compact-5``
   * - C of M2 to M7, set-up against extraction (%)
     - within 5
     - +1.4, +3.0, +1.3, +3.6, -0.3, +2.0
     - -2.3, +1.2, **-5.6**, +3.7, -3.7, **+5.0**
     - -1.0, -0.7, **-6.9**, -1.0, -4.9, +4.5
     - +2.2, +3.2, -4.2, +2.5, -4.9, **+6.1**
   * - setup WNS, global route against routed
     - within 30 ps
     - -26.6 ps
     - -14.3 ps
     - -12.0 ps
     - **-36.0 ps**
   * - placement, WNS less 72 ps against routed
     - within 25 ps
     - -5.5 ps
     - +5.3 ps
     - -3.2 ps
     - -9.9 ps
   * - clock tree, WNS less 14 ps against routed
     - within 25 ps
     - +1.0 ps
     - **-29.0 ps**
     - -23.9 ps
     - -22.8 ps
   * - global route, WNS plus 20 ps against routed
     - within 25 ps
     - -6.6 ps
     - +5.7 ps
     - +8.0 ps
     - -16.0 ps

R is equal on every layer. ``compact-2`` differs from ``compact-1`` only in
the port buffers that its repairs hold (run record Release 1.4), and the
figures moved by up to 5 points of capacitance and 13 ps of tree slack between
the two.

- M4 capacitance misses on both layouts of release 1.4. The band
  is 26 % lower and M4 cannot cross the macros, so its occupancy rose from
  0.153 to 0.169 and its extracted capacitance per um by 7 to 9 %. The
  set-up's pattern has one occupancy a layer, fitted to a layout of the base.
- M7 capacitance lies at the limit on the layouts of release 1.4 (+5.0 % and
  +4.5 %) and misses on ``compact-5`` (+6.1 %), where it stands in
  ``signoff/pending`` with the global-route WNS. 16.6 % and 19.8 % of
  the M7 length run over the macro rows (11.0 % in the base), where the
  layers below are nearly empty, and its extracted capacitance per um fell by
  2 to 3 %.
- The tree margin missed on ``compact-1`` (-29.0 ps) and held on
  ``compact-2`` (-23.9 ps). The tree stage's worst path on ``compact-1``, the
  enable of a buffer group's write data clock gate from ``u_tag.is_q[32]``,
  routes 28.7 ps faster than the tree stage estimates it, while the routed
  WNS comes from other paths. On the derivative the tree stage gains 10 to
  15 ps to the routed result where the margin expects a loss of 14 ps, and
  over the base's layouts it lost 1.4 to 27.3 ps.

- On ``compact-5`` the global routes put the worst path on a crossbar select
  net, from ``u_tag.xb_q[63]`` to ``u_xbar.opnd_data[27]``, at 91.4 ps, and
  it routes at 247.3 ps, so the global-route WNS lies 36.0 ps under the
  routed one. The padding that took the band's congestion down moved M4
  within the limit and M7 further out.

The next revision of the set-up would fit over both floorplans. On the
layouts of release 1.4 a capacitance fit that centres the errors of the base
and the derivative leaves M4 within 4.1 % and M7 within 1.5 % on each. A tree margin of 6 ps, the middle of
-15.0 to +27.3 ps, stays within 22 ps on every layout seen so far. The
placement and global-route margins and the global-route correlation hold on
both floorplans and need no change. The set-up of every block would change,
so the records of ``rfc`` and ``rfc-compact`` would be made again with it.
