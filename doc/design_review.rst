Crailsheim-RFC design review
============================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. Every fault below was shown with a failing case, and
the plan was changed for each one marked fixed. Bench runs are named by their
``+test`` argument. "Early check" is ``signoff run --early`` on the placed
design.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A result misses and takes the dirty entry holding (w0, r5). Its data is
       written at the end of R1 and the victim is read a cycle later, so the
       buffer drains the result instead of the old value, which is lost.
     - serious
     - The tag is written in R1 and the data in R2. A victim is always read in
       the cycle after its choice, before anything overwrites it.
     - ``test=bypass``: a dirty eviction, the evicted register read at every
       offset from it, from the buffer and after its drain. Pipeline model.
   * - R2
     - A result hits a clean LRU entry in R1 while TG takes the same entry as
       a fill victim. Nothing is written back, the fill overwrites the entry
       and the result is lost. Two results can collide the same way.
     - serious
     - Results choose first, then the fill. A victim is never an entry hit in
       that cycle by TG or by either result, nor the other result's victim.
     - ``test=bypass``: a result against a fill on the least recently used
       clean entry at five relative offsets, then a read of the register.
       Pipeline model with two entries.
   * - R3
     - With every entry dirty, a lane result, a load return and a fill each
       take a dirty victim in one cycle. There is one victim read port, so two
       dirty registers are overwritten.
     - serious
     - At most one dirty victim per cycle. The fill yields the port and is
       dropped. A result port is ready only when a clean entry, or the port
       and a free buffer entry, are certain.
     - ``test=stalls``: both result ports valid every cycle into an all-dirty
       cache, then a flush and a compare of every register. Assertion of at
       most one victim read per cycle.
   * - R4
     - Hits pinned their entries from TG to XB. Three instructions with eight
       hits pin every entry, the result ports are held off and issue falls to
       0.45 to 0.67 on a stream without misses.
     - serious
     - Hit data is read in BA into staging registers, so an entry is held only
       in the cycle it is hit. A fill bypass serves sources that hit a pending
       entry, and a result may take such an entry, dropping the fill.
     - ``test=stalls``: a stream of hits with one result miss per
       instruction must run without a stall. Assertion that every accepted
       result is written in R2.
   * - R5
     - With a registered ``iss_ready`` and one issue register, B is accepted in
       the cycle in which TG finds a two-read bank conflict in A, so A's
       second read or B is lost.
     - serious
     - A one-entry skid register, and ``iss_ready`` set only when it is empty.
       Every stall other than an instruction's own conflict acts at the port.
     - ``test=stalls``: back-to-back issue behind conflicts of two and three
       reads, one ``opnd_valid`` per accepted instruction.
   * - R6
     - A dirty eviction into an empty buffer with idle banks drains in the
       cycle its data arrives, so the bank is written with the slot's old
       contents.
     - serious
     - A data-valid bit on each buffer entry, and only valid entries drain.
     - ``test=bypass``: one dirty eviction into an empty buffer with idle
       banks, then a read of the register from its bank.
   * - R7
     - The buffer is full and every entry is held by a forward. A result miss
       needs a dirty victim and finds no buffer entry.
     - serious
     - A result port is ready only when a buffer entry free of forwards is
       certain. A forward holds an entry for at most three cycles.
     - ``test=stalls``: both result ports held off while the buffer is full.
       Assertion that every accepted result is written in R2.
   * - R8
     - ``rst_n`` falls during an APB counter read, between acknowledge and
       data capture. The snapshot resets, and the access ends with torn or
       zero data and no error.
     - serious
     - The snapshot register has no reset and is held until the request falls.
       The core's reset state crosses into ``pclk``. An access started in
       core reset ends with ``apb_pslverr``, and one already acknowledged
       returns its snapshot. Four-phase handshake, resets held for four
       cycles.
     - ``test=resets``: ``rst_n`` asserted at each point of a counter read,
       an APB access in the first cycle after each reset, ``presetn`` alone in
       mid-traffic.
   * - R9
     - Channels of 10 um leave rows of 6 um that were expected to get no taps,
       and the hold buffers on 276 macro inputs per bank crowd them.
     - minor
     - Not a fault as stated, since the platform's tap script puts a tap at
       each end of every row piece. The read data register moves to the
       channel mouth and the channel is 10 to 14 um.
     - Early check on the placed design, and the floorplan check script.
   * - R10
     - Half the macros were planned in MY and R180, which the macro's LEF was
       taken to forbid.
     - none
     - Rejected. The LEF declares ``SYMMETRY X Y R90``, so every orientation
       is legal. The orientations changed anyway with R14.
     - The floorplan check script compares each macro's orientation with the
       specification.
   * - R11
     - The estimate of 37,000 placed instances at eight entries left out 5,500
       to 11,000 hold buffers at the SRAM inputs and about 2,000 for scan, so
       ``ENTRIES`` chosen from synthesis alone could be several entries off.
     - serious
     - The estimate is 41,000 to 46,000 placed instances at eight entries.
       ``ENTRIES`` is set from the growth that the first placement shows and
       confirmed at the first full pass before RTL freeze.
     - First synthesis and first placement counts in the run table, with the
       ``ENTRIES`` decision.
   * - R12
     - The size limit of 100,000 cells allows 150,000, and no limit holds the
       350 ps insertion or the 80 ps skew cap.
     - minor
     - No change to the limits. The size limit is a ceiling at twice the
       estimate, and the size is held by the placed-instance count against
       50,000. Insertion and skew are measured by our own clock script over
       every sink, SRAM clock pins included.
     - The clock script after every tree, and the placed-instance count in
       the run table.
   * - R13
     - Every instruction writes a register and loads return as well, so 1.25
       dirty victims per cycle meet one victim port, the buffer fills and
       issue stalls at 0.75.
     - serious
     - Each instruction writes at most one result, on either port, so
       sustained traffic needs at most one dirty victim per cycle. Fills yield
       the port, and the buffer absorbs bursts. The workload returns one
       result per instruction, mixing lane and load results.
     - ``test=workload``: sustained traffic with a load mix, issue rate
       measured (1.000000). Pipeline model for the buffer-full stall.
   * - R14
     - The clock pin at the middle of the south edge sat over bank 6 and the
       SRAM clock pins were at the die edge, so the farthest sink was about
       355 um away and insertion was estimated at 350 to 375 ps at SS.
     - serious
     - A gap of about 6 um between banks 5 and 6 takes the clock pin and the
       first buffer. The macros are turned so that their clock and address
       pins face the band, which brings the farthest sink to about 270 um.
     - The clock script (insertion and skew over every sink) after the first
       tree.

Cases raised without a worked failure were left to the specification and its
tests:

- A forced drain could delay an accepted instruction. Issue gives up a cycle at
  the port instead, and the drain uses that bubble.
- A drain could free an entry in the cycle an in-place overwrite targets it.
  There is no in-place overwrite: a result to a register with a live buffer
  entry retires that entry, so a second eviction always takes a new one.
- A dropped fill could still write its entry later. A fill is written only if
  its entry is still pending, and no fill takes an entry whose earlier fill is
  still in flight.
- Reset pulses shorter than the synchronizer. Each reset must be held for four
  cycles of its own clock, and shorter pulses are outside the specification.
- A flush finishing with lane results outstanding. This is the intended
  behaviour, and those results are cached after the flush.

Pipeline model findings
-----------------------

These faults in the reviewed plan came to light while the pipeline was modelled
in Murphi. Each changed the interface or the specification, and each case is a
bench test.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A is accepted with two misses in bank 0 and B one edge later. The
       plan's latency of five cycles plus an instruction's own conflict puts
       both on the operand port at one edge.
     - serious
     - Operands leave at ``max(e(n) + 5, o(n-1) + 1) + k(n)``. An instruction
       waits for the extra cycles of the one ahead of it.
     - ``test=model``: the same two instructions, latency checked by the
       rule.
   * - M2
     - An instruction held behind a conflict looks up late. A result to one
       of its sources, from an instruction accepted after it, arrives first,
       and the older reader gets the newer value.
     - serious
     - The scheduler contract returns a result only after the operands of the
       instruction that writes it have been sampled.
     - Kept by the bench's own issue generator, and checked by every run.
   * - M3
     - A result takes or hits an entry whose fill is still in flight. The fill
       lands after R2 and overwrites the newer data.
     - serious
     - The result cancels the fill. Earlier readers take the fill data through
       the bypass. No fill takes an entry whose earlier fill is still in
       flight, so the bypass cannot match the wrong fill.
     - ``test=bypass``: a fill behind a conflict, then a result to the filled
       register as soon as the contract allows, then reads of it.
   * - M4
     - A register is evicted again while the drain of its older copy is being
       chosen. An in-place overwrite then frees the entry and loses the newer
       value.
     - serious
     - A result to a register with a live buffer entry retires that entry,
       which no lookup sees again and which never drains. The buffer never
       holds two live copies of one register.
     - ``test=model``: a second eviction of a register whose first copy cannot
       drain, then reads of it.

Second plan review
------------------

A second review worked further cases through the plan as built. Three of them
held and are listed here. The others, a drain that takes a bank from an
accepted read and a core reset in the middle of an APB access, were already
covered by the plan (a drain only takes a bank that no read uses, and the APB
side ends a waiting access with an error once it sees the core reset state).
They have directed runs all the same (``test=drain``, ``test=corereset``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R15
     - Every entry is dirty, 64 load returns are queued and the lanes return
       one result per cycle. The ports alternate, each waits at most two
       edges, so issue never stops, and the lanes fall behind by half a result
       per cycle. They have no ready on the operands and must queue without
       bound.
     - serious
     - A new issue bit ``iss_lane`` marks the instructions that return on the
       lane port. The block counts those results outstanding and holds issue
       at 15, so at most 16 are outstanding. Waiting lane results take the
       turn before waiting load returns, and a load return takes it after
       seven waits in a row.
     - ``test=lanes``: the case with a fixed lane pipeline and a queue, also
       across a flush. The queue bound is checked in every run.
   * - R16
     - Every entry is dirty and every instruction writes a new register. Each
       result takes a dirty victim, and a drain waits whenever a read takes
       its bank, so four buffer entries cannot keep up with one victim per
       cycle when the sources miss.
     - serious
     - The buffer has six entries (``WBB_ENTRIES``). With four, the miss
       variant ran at 0.944 and the lanes were served at 0.938 per cycle,
       because one blocked drain withheld the victim port token. With six it
       runs at 0.999, as the hit variant does.
     - ``test=drain``: both variants, rates printed.
   * - R17
     - ``rst_n`` falls in mid-traffic. The ready flops and the input registers
       share the synchronized reset, so a transfer completes at the edge that
       resets the register behind it and is lost while the sender counts it
       as taken.
     - moderate
     - The ports close from the synchronizer output and the logic behind them
       is reset one edge later from a further flop. A transfer at the first
       three edges is taken and then dropped like any accepted instruction.
     - ``test=corereset`` and ``test=resets``, with valid held at every
       reset edge. Assertions in ``rfc`` that no transfer coincides with the
       reset of the logic behind its port.

Planted faults
--------------

Every finding whose fix lives in the RTL is also planted as a patch that
undoes the fix (``tests/faults``), and the sign-off run's ``faults`` check
holds that the testbench fails with each one. A patch brings back the case of
its finding, not just any fault.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - id
     - patch
     - runs that fail
   * - R1
     - ``r01_result_write_in_r1``
     - every run: the evicted register holds the data of the result that
       evicted it
   * - R2
     - ``r02_fill_ignores_results``
     - workload, bypass, resets, random, model (``a_victims_apart``)
   * - R3
     - ``r03_dirty_victim_per_requester``
     - workload, stalls, resets, random, model, lanes, drain
       (``a_one_victim_read``)
   * - R4
     - ``r04_hits_pinned_to_crossbar``
     - stalls, in its hit stream with four instructions hitting every entry
   * - R5
     - ``r05_no_skid_register``
     - stalls, bypass, resets, random, model, drain
   * - R6
     - ``r06_drain_before_data``
     - every run: a bank is written with the old contents of a slot
   * - R7
     - ``r07_forward_held_counted_free``
     - drain, in its buffer release rounds (``a_buffer_entry``)
   * - R8
     - ``r08_snapshot_reset``
     - resets, corereset
   * - R15
     - ``r15_lane_results_unbounded``, and ``revision3_lanes_unbounded`` on
       revision 3
     - stalls, lanes: issue after 15 lane results outstanding; on revision 3
       lanes and others: the lane queue over its bound
   * - R16
     - ``r16_four_buffer_entries``
     - drain: issue rate 0.944 against the bound of 0.99
   * - R17
     - ``r17_ports_reset_with_logic``, and ``apb_reset_edge`` for the APB port
     - resets, corereset (``a_no_transfer_in_reset``); resets, apbreset
       (``a_no_access_in_reset``)
   * - R23
     - ``gate_test_enable_high``, ``macros_on_core_clock``, and for the gate's
       enable ``gate_enable_early``, ``gate_closed_for_drains``
     - workload: ``a_no_idle_edge_low`` for the first two, operands unknown and
       ``a_gate_open_for_access`` for the other two
   * - R38
     - ``revision3_lanes_counted_from_acceptance``
     - lanes, in its lane streams: issue rate below 1.0
   * - R39
     - ``revision3_turn_from_last_edge``
     - the runs that check the turn order, and lanes on the rates of its
       phased streams

The other findings have no fix in the logic to undo. R9 and R14 were fixed in
the floorplan scripts (the read data register at the channel mouth, the
channel width, the clock pin gap and the macro orientation). R10 was rejected.
R11 changed a size estimate and the rule for choosing ``ENTRIES``. R12 left
the limits as they were, and the clock and count scripts measure them. R13 is
a rule of the scheduler contract, which the bench's issue generator keeps; the
one piece of logic it names, the fill yielding the victim port, is undone by
the R3 patch. The pipeline model findings M1 to M4 are not planted.

Write-back buffer as built
--------------------------

The second plan review added six buffer entries (R16) and the count of lane
results outstanding (R15). The RTL as built also drains the buffer once per
macro row, so up to two entries leave in one cycle, each row through its own
write data register. No review had seen these in the RTL, so we worked cases
through the tag unit, the buffer, the bank arbiter and the top level against
the interface and the specification. The evidence is the bench runs of the
design description and a few directed runs outside the testbench that watch
the buffer and the lane count from inside. No case needs a change to the RTL.
Two corrected the documents, and one (R18) was closed by a rule of the
interface on the lanes and the load unit at a core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R18
     - Sixteen lane results are outstanding when ``rst_n`` is held low for
       four cycles. The reset clears the lane count while the lanes still owe
       those results, and the block then takes sixteen more lane instructions.
       With 64 load returns contending, the lane queue held 32 results against
       the interface's bound of 16.
     - moderate
     - Closed by an interface rule, with no RTL change: ``rst_n`` is applied
       to the lanes and the load unit in the same cycles as to the block, and
       they drop every result owed at the reset (Crailsheim-RFC interface,
       Resets). The block cannot tell the results still owed from those of
       new instructions, so the rule lies with the chip.
     - The failing case: a directed run outside the testbench, lane results
       held across a core reset of four cycles, then a lane stream behind 64
       load returns (lane queue 32, bound 16). The rule: ``test=resets`` and
       ``test=corereset``, whose lanes drop the results owed at each core
       reset (4,094 instructions issued and 4,080 delivered in the first,
       1,202 and 1,178 in the second), while the bench checks the lane results
       outstanding against 16 at every edge.
   * - R19
     - The specification bounds a forward's hold on a buffer entry at three
       cycles. An instruction with two extra rounds holds its entry for five.
       A register that every instruction reads is forwarded again at each
       lookup, and each lookup closes its bank to that entry's drain, so the
       entry stays as long as the reads go on (196 cycles in a directed run,
       every operand correct).
     - minor
     - No RTL change. Such a register costs one buffer entry while the reads
       last, and a buffer full at two edges stops issue, which opens the bank.
       With five entries the drain throughput stays at 0.999, so six leave one
       entry for this case. The specification now says so.
     - A directed run outside the testbench (a register evicted while readers
       keep its bank closed, then read by 160 instructions in a row).
       ``test=drain`` rebuilt with five entries.
   * - R20
     - The interface says that a buffer full at two consecutive edges gives up
       one cycle of issue. The hold is taken from the buffer state of the
       cycle before, and a drain that only the empty lookup cycle allows leaves
       an edge later, so such a bubble holds ``iss_ready`` low for three
       cycles.
     - minor
     - No RTL change, since the bubble is rare (once per round of 48 readers
       in ``test=drain``, never in ``test=workload``). The interface and the
       specification now say one to three cycles.
     - ``test=drain``: longest stall from a full buffer 3 cycles. The directed
       run with both rows blocked: 3 cycles.

None of the three has a fix in the logic, so none is planted as a fault.

These cases held:

- A dirty eviction moves its tag into the lowest free entry at the end of the
  choice cycle, and the data can drain straight from the victim read port in
  the next. ``a_buffer_entry`` and ``a_one_victim_read`` held in every run.
- A source found in a live entry is forwarded. The lookup cycle closes the
  banks of all its misses, so that entry cannot drain and leave before the
  crossbar reads it, and later forward holds keep a drained entry.
  ``a_no_lost_forward`` held in every run, and ``test=bypass`` covers the
  forward at every offset from its eviction.
- Two drains in one cycle go to different rows, since each row picks its own
  oldest candidate. ``a_one_drain_per_group`` held in every run, and both
  rows drained in one cycle at 487 edges of ``test=workload``.
- A drain never takes a bank that is read in its cycle (``a_read_or_write``).
  In a directed run whose readers missed in a north bank and the south bank
  below it in every cycle, both rows had a blocked candidate and drained
  nothing in 154 cycles. One bubble per round freed them, and every register
  read back correctly.
- A result that misses retires the live entry of its register. A drain
  granted in that cycle still writes the older value, which the newer copy in
  the cache overwrites when it is evicted. Retires came 35 times in
  ``test=random``, ``test=model`` and ``test=resets``, 17 of them in the cycle
  of the entry's drain. The pipeline model checks the rule (at most one live
  entry per register, the first copy found is the newest).
- With every entry dirty, a result port is ready only with the victim port
  token, which needs one entry plus one for each allocation already promised.
  ``a_buffer_entry``, ``a_lres_served`` and ``a_ldr_served`` held in
  ``test=stalls`` and ``test=drain``, which fill the buffer.
- Issue stops in the cycle after the lane count reaches 15, and one more
  instruction is taken at that edge. ``test=lanes`` held issue for 52 cycles
  at 15. The count reached 16 in the directed run of R18, before its reset.
- After seven waits a load return takes the turn and holds issue. Load waits
  reached seven in ``test=resets``, ``test=random`` and ``test=lanes``, and the
  bench's bound of eight lane results ahead of a waiting load held in every
  run.
- A flush that starts with entries in the buffer waits for the buffer to
  empty. One or two entries were waiting at flushes in ``test=resets``,
  ``test=random`` and ``test=lanes``, and every register read back after them.
- A core reset empties the buffer. Two entries and twelve dirty lines were
  lost at a reset in ``test=corereset``. The bank enable registers share the
  reset, so a drain granted just before it is dropped or written whole. No run
  tells which, since the bench treats every dirty register as lost.
- ``test=workload`` ran at 1.000000 with a latency of 5 cycles. The drain
  throughput with every source missing ran at 0.999 with six entries, 0.999
  with five and 0.944 with four, which matches R16.
- Each row drains its oldest candidate, except that a new entry can go first
  in the cycle its data arrives, because the allocation order is recorded a
  cycle late. This is harmless, since the buffer never holds two live copies
  of one register.

The pipeline model now follows the buffer as built: three buffer entries, one
drain for each of its two banks, drains straight from the victim read port,
drained and retired entries hidden from lookups, the retire on a result miss,
the banks of all misses closed in the lookup cycle, the ready flops with the
victim port token and the turn order, the stall after two full edges, and the
lane count. It runs at two sizes. The base size keeps the earlier cuts. The
buffer size has five registers, so that two live entries can wait at once,
accepts one instruction, and may start with either uncached register in a
live buffer entry, with or without its result outstanding. Reads of
instructions beyond the budget may close a bank for two cycles of each run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - model
     - states
     - result
   * - pipeline, base size
     - 12,409,979
     - no error, 438 s on four threads
   * - pipeline, buffer size
     - 10,545,088
     - no error, 502 s on four threads

Both run past the five minutes that a model is otherwise cut to. The base size
needs a lane limit of three, the smallest at which a lane acceptance and a lane
handshake can meet at one edge, and the buffer size never fills its buffer
with only one cycle of closed banks.

The buffer size reaches two drains in one cycle, a full buffer, a withheld
token, a retired entry and a drained entry held by a forward. It fails when
the lookup cycle leaves the banks of its forwards open, and when a result miss
leaves the older entry live. The base size fails when a lane acceptance and a
lane handshake at one edge count up. The model leaves out these cases, which
the RTL assertions and the bench cover:

- At three cache entries the ready thresholds never make both result ports
  ready, so two results never meet in R1 and the second result's victim is
  not exercised (``a_victims_apart``, ``test=stalls``).
- A buffer full at two consecutive edges is not reached, so the issue bubble
  is not checked (``test=drain``).
- With the R1 and ready terms left out of the clean count, or the token given
  on one available entry, neither size finds an error, so the model does not
  show these terms to be needed (``a_buffer_entry``, ``a_lres_served``).
- The lane bound itself follows from the scheduler contract at this size. The
  model checks that the count is exact and that no waiting result is stuck
  while the count holds issue (``test=lanes``).
- A load return holds issue after three waits rather than seven, and the drain
  order is the exact allocation order.

SRAM clock gates
----------------

Release 1.1 clocks each bank's two macros through a clock gate of their own
(Crailsheim-RFC specification, SRAM clock gates). The planned change, the RTL
of the bank and the clock tree scripts were reviewed against the requirements,
the specification and the interface by a reviewer who had no part in them.
The reviewer ran every bench run of the design description on the changed
RTL, a bank-level testbench of its own (reads, back-to-back reads, a read and
a drain in neighbouring cycles on one row, long idle spells, every cycle busy,
scan shift and capture, a reset with a drain in flight, unknown inputs before
the first reset) and planted faults in copies of the RTL, and read the kit's
tables and static timing of the release 1.0 layout. Three faults came out,
none of them in the function.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R21
     - The plan said that a later macro clock gives the hold checks into the
       macros' inputs room. The macros capture on those paths, so each
       picosecond of gate delay comes off their hold slack. On the release
       1.0 layout at FF, 194 of the 2,208 macro input pins lay within 29 ps,
       and a gate of 18 to 21 ps at FF would have put them below the repair
       margin.
     - moderate
     - The plan was corrected, and the gate takes the place of the buffers at
       the macro clock pins rather than adding a stage (R22), which keeps the
       added delay to the gate's excess over those buffers. The extra hold
       buffers are counted in the layout record.
     - The hold buffers by class of each layout (``6_hold_buffers.rpt``, SRAM
       input class) and the sign-off hold check at FF.
   * - R22
     - The plan put the gate in front of the two macro clock buffers of
       release 1.0. The gate's 34 to 41 ps at SS would have taken the SRAM
       clock pins of closure-3 at the tree stage to 339 to 344 ps against the
       cap of 350 ps, and those of closure-2 over it, and the skew at the end
       to about 77 ps against 80.
     - moderate
     - The first gated layout (gate-1) confirmed it: SRAM clock pins at 336
       to 353 ps at the tree stage and 352 to 374 ps at global route. Feeding
       the gate one tree level higher (gate-2) hung the gates on long wires
       from the upper tree nets and made those nets slow: 347.5 ps and
       65.8 ps at the tree stage, 385.3 ps and 101.8 ps at global route. The
       tree stage now turns each gate into the kit's strongest gate, which
       drives both macro clock pins of its bank directly in place of the two
       buffers (gate-3): 335.0 ps and 43.7 ps at the tree stage.
     - ``make cts`` and ``make gds`` (clock check at the tree stage and on the
       extracted layout), with the figures of each layout in the layout
       record.
   * - R23
     - The two assertions of the plan restated the enable register's next
       state and reset, and never looked at the macro clock. With the gate's
       test enable tied high, or the macros put back on the core clock, every
       bench run passed, and the whole power saving was gone unseen.
     - low
     - Two assertions on the macros' clock pins (``a_no_idle_edge_low``,
       ``a_no_idle_edge_high``): every edge that reaches a macro finds the
       enable register set, or scan shift on.
     - Planted faults ``gate_test_enable_high`` and ``macros_on_core_clock``,
       which the bench now fails through those assertions.

These cases held, each checked in simulation by the reviewer and in the bench
runs: reads, back-to-back reads of one bank and the read data register's load
at the edge after the macro's read edge; a read and a drain of one row in
neighbouring cycles, in both orders; every bank busy at every edge and long
idle spells; a full write-back buffer and flush; each reset alone and in
mid-traffic, and the first edges after it, at which the gate is closed; unknown
inputs before the first reset, which the assertions ignore; scan shift, in which
the gate is open and the macros are neither read nor written, and capture, at
which they act as in function mode. The enable's setup and hold at the gate, the
expected power and the scripts' handling of the escaped instance names were
checked by reasoning and the kit's tables.

Every edge at which a macro acts must find its gate open. The bench fails on
two planted faults that break this: ``gate_enable_early`` (the gate opens a
cycle early, so every access meets a closed gate; operands come back unknown
and ``a_gate_open_for_access`` fires) and ``gate_closed_for_drains`` (drains
meet a closed gate, so registers read back from the banks come back unknown
in the bench's first check).

STALLS and ID revision 2
------------------------

We reviewed the ECO plan of release 1.3 (Release 1.3: STALLS counts refused
issue cycles, Plan) and the changed ``STALLS`` and ``ID`` rows against the
requirements. The cases were worked through the plan, the RTL with its patch
and the constraints, and checked in the bench runs of the design description on
the patched RTL and in a few directed runs outside the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R24
     - A flush runs with ``iss_valid`` at 0 throughout. ``STALLS`` does not
       change, as the new row requires, but the interface still says that
       ``STALLS`` grows during a flush and is checked only for its direction,
       and its list of exact relations leaves ``STALLS`` out. The plan changes
       only the two register rows, so a testbench written from the interface
       checks the old rule and fails on correct RTL.
     - minor
     - The plan also rewrites the counter rules (Crailsheim-RFC interface,
       Counters). ``STALLS`` equals the number of edges with ``iss_valid`` at
       1 and ``iss_ready`` at 0, and ``STALLS`` + ``ISSUED`` equals the number
       of edges with ``iss_valid`` at 1. Only ``EVICTS`` is left as a check of
       direction, and the sentence on ``CLEAR`` with ``FLUSH`` speaks of the
       refused cycles of the flush, which exist only while ``iss_valid`` is 1.
     - ``test=stalls`` and ``test=apb``, with flushes under a held valid and
       under stray instructions. Every counter check of the bench compares
       ``STALLS`` exactly, idle flushes included.
   * - R25
     - ``iss_valid`` is held at 1 through a core reset of six cycles, and the
       instruction is accepted at the fifth edge that samples ``rst_n`` high.
       At the fourth edge the logic already runs while ``iss_ready`` is still
       0 from the reset, so ``STALLS`` reads 1 where release 1.2 read 0. In
       test mode the same happens at the first edge. The new row drops "while
       the core is out of reset", and neither the row nor the plan says
       whether this edge counts.
     - minor
     - No RTL change. The interface states that ``STALLS`` counts from the
       fourth edge that samples ``rst_n`` high (the first in test mode), which
       is the edge from which ``ISSUED`` counts, so a valid held through a core
       reset adds one. ``STALLS`` + ``ISSUED`` then stays exact.
     - ``test=corereset`` and ``test=resets``, whose count of refused edges
       starts at that edge. A copy of the bench that started one edge later
       failed both (``STALLS`` 1 against 0, and 41 against 40).
   * - R26
     - In a four-state simulation the scheduler leaves ``iss_valid`` unknown
       until the fourth edge that samples ``rst_n`` high. ``ev_stall`` loads
       the unknown at that edge, and ``STALLS`` stays unknown until the next
       ``CLEAR`` or core reset. Release 1.2 read 0 in the same run, because a
       refused valid never reached a counter.
     - low
     - No RTL change. The handshake rules state that ``iss_valid`` must be 0
       or 1 from the fourth edge that samples ``rst_n`` high (the first in
       test mode), also while ``iss_ready`` is 0 (Crailsheim-RFC interface,
       Handshakes).
     - open. The bench never drives ``iss_valid`` unknown. The case was shown
       in a directed run outside the testbench.
   * - R27
     - The plan puts each new cell at the median of the cells that it connects
       to. For the ``AND3`` these include the driver of the core reset and the
       inverter at the head of the long wire, so the median need not lie next
       to ``iss_ready``, as the timing argument assumes. A trial with the
       ``AND3`` 100 um away missed setup by 2.4 ps, and the plan then only
       stops. Its budget of about 650 ps also leaves out the delay of the
       ``BUFx2`` driver into the port net, the 5 % derates on the path and on
       the capture clock, and the offset of the ``ev_stall`` clock from the
       reference pin, which is not held to 30 ps because ``ev_stall`` is not a
       port register.
     - moderate
     - The ``AND3`` and the inverter are placed beside the input buffer of
       ``iss_valid`` and the ``iss_ready`` register, and the budget is derived
       with the missing terms. With the cells next to their pins the trial
       gave +298.5 ps of setup at SS and +91.2 ps of hold at FF. As built,
       the median rule puts the ``AND3`` 1.2 um from ``iss_ready``. The 100 um
       of the trial came from the router's netlist change, which leaves a new
       cell beside one of its pins. The budget with these terms is in the run
       record (Release 1.3, The new paths).
     - ``make eco`` times every path to the changed registers and through
       the new cells in both modes at both corners on the extraction, and
       stops on a setup miss. The sign-off slack check of ``rfc-eco``.
   * - R28
     - The plan times the two read data bits as ``pclk`` paths at 10 ns. Their
       D pins also end the crossing from ``u_cdc.cdc_rdata[0]`` and ``[1]``,
       which the functional constraints bound at 1,250 ps without clock
       latency, and the new ``AO221`` and ``AO32`` sit on it. The trial gives
       its figure (over 1 ns of setup) for the ``pclk`` paths only.
     - low
     - The plan names the crossing bound for both bits, and the stage reports
       their worst path against it. The crossing keeps no hold check, as the
       constraints give it.
     - ``make eco`` reports the worst path to each D pin, which is the
       crossing (+1,107.8 and +1,079.3 ps at SS against the 1.25 ns bound),
       and the sign-off slack check of ``rfc-eco``.
   * - R29
     - The plan ends with the GDS. The chip would keep the netlist, extraction
       and timing views of release 1.2, whose ``AO32x2`` in front of
       ``ev_stall`` and old read data gates are not in the new layout, so its
       LVS and flat timing fail. A scan test set generated from the 1.2
       netlist expects ``ev_stall`` to capture 1 when ``issue_hold`` is 1 and
       ``iss_valid`` is 0, and ``apb_prdata[0]`` to capture 1 on an ``ID``
       read. A good die of release 1.3 fails both patterns.
     - moderate
     - The plan ends with the hand-off views built from the ECO database
       (netlist, extraction, timing views, constraints, pin list and chain
       file) and the model check on them. The integration notes say that the
       chains are unchanged but the capture logic of ``u_tag.ev_stall`` and
       of the ``apb_prdata[0]`` and ``[1]`` flops has changed, so the test set
       must be generated again from the new netlist.
     - ``make eco-handoff`` and ``make eco-model`` (views of the ECO layout,
       committed in ``handoff/eco/``, model check passed), ``rebuilt`` in the
       sign-off of ``rfc-eco``. Integration notes, Revision 2.

These cases held. A core reset alone closes ``iss_ready`` at the third edge and
clears ``ev_stall`` and the counters at the fourth, so the refusals and
transfers of its first edges are dropped with the counters. An APB reset alone
leaves ``ev_stall`` and the counters running, and the snapshot bounds held
across it (``test=resets``). ``ev_stall`` samples the same ``iss_ready`` flop
that drives the port, at the same edge as ``ev_issue``, with the same reset
and one edge of delay, so every edge with ``iss_valid`` at 1 is counted once,
in exactly one of ``ISSUED`` and ``STALLS``. Behind the skid register no
refused edge is counted twice or missed, and the timing of ``iss_ready`` is
that of release 1.2 (``test=stalls``). ``CLEAR`` in a refused cycle loses the
edge before the clear edge in ``STALLS``, as in ``ISSUED`` and ``RESULTS``, so
the relation holds across it (``test=apb``). A flush with ``iss_valid`` held
counts each refused edge once, and with ``CLEAR`` and ``FLUSH`` together the
first refusal comes after the clear. Hold of the new path at min 0 has margin.
In scan the new cells lie only on the D side, the chain connections are
unchanged, and capture in test mode takes the raw reset pin like every other
flop. The ``ID`` change reaches only bits 1:0 of the read data (``ID`` and its
alias 0x00E), and a read during an APB reset still ends without a response.
Eleven of the twelve bench runs of the design description were run on the
patched RTL with the patched bench in this review, and passed.

Compact derivative
------------------

We reviewed the plan of the compact derivative (Crailsheim-RFC specification,
Compact derivative) against the requirements, with the generated floorplan,
the kit's LEFs and track grid, and the first placement and clock tree of
``compact-1``. The cases were the pins of each edge and layer, the tracks
across the band and through the channels, the drop at the macro corners, the
farthest clock sinks against the insertion cap, and the port budgets with the
new pin places.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R30
     - The plan takes the SRAM clock pins of bank 0 (240 um from ``clk``) as
       the farthest sinks and expects about 275 ps. The placement puts 380
       registers more than 300 um from ``clk``, the farthest
       (``u_data.ldr_pin_q[29]``) 354 um away in the north-east corner of the
       strip, which the plan's segment delays put at about 343 ps. The first
       tree gave 311.3 ps, and the base's insertion grew by 16 to 38 ps from
       the tree to global routing.
     - moderate
     - The plan derives the insertion from the north-east corner and has it
       read over every sink on the extracted layout. The tree is not
       changed, since the routed layout stays under the cap.
     - Clock check of ``compact-1`` on the extraction: 322.4 ps, skew
       56.6 ps over 11,951 sinks. ``clocks`` in the sign-off of
       ``rfc-compact``.
   * - R31
     - Each macro has three M5 straps of each net, and the outer one serves
       up to 6.65 um of the macro. At the west corners of banks 0 and 4 the
       VDD M8 line also runs 12.15 um to the core edge without an M9 feed.
       The plan's model then gives 5.15 mV there, against its estimate of
       4.33 mV (4.64 mV next to the strip, 4.57 mV next to the clock gap).
     - moderate
     - No grid change, because 5.15 mV stays under the design target of
       5.25 mV and far under the block's share of 10.5 mV. The plan gives
       the corner figure.
     - ``ir`` in the sign-off of ``rfc-compact``, with 4 mW a macro.
   * - R32
     - A signal on M5 must stand 0.144 um from a strap's centre. 25 of the
       269 north pins and 11 of the 121 south pins stand closer, four of them
       (``ldr_data[239:236]``) over bank 3's high macro, where M4 is blocked,
       so their wires must jog. Skipping the strap tracks would take the
       north pins 16.3 um west of the strip.
     - moderate
     - No change to the pin spread. The router reached every pin with a jog,
       and the plan states the case.
     - Detailed routing of ``compact-1``: 0 violations. ``drc`` and
       ``routing`` in the sign-off of ``rfc-compact``.
   * - R33
     - The plan puts the load return registers about 85 um from the north
       pins. They sit by the tag unit, 198 to 251 um of wire away
       (``ldr_reg[3]`` through three buffers).
     - moderate
     - The plan gives the real distance. The budget of 509 ps still holds
       (+216 ps at placement).
     - Port budgets in the sign-off of ``rfc-compact``.
   * - R34
     - The band's 2,119 M2 tracks include a rail track in every row (1,816
       are free), and the channel's 208 M5 tracks include 20 under its two
       strap pairs.
     - low
     - Counts corrected in the plan. The margins still hold.
     - Global routing of ``compact-1``: no edge short of tracks.
   * - R35
     - The plan gives the logic current density as 0.73 rising to
       1.02 uA/um2. The generator uses 0.81 and 1.17 uA/um2.
     - low
     - Figures corrected. The drop estimate already used 1.17 uA/um2.
     - 
   * - R36
     - The plan's sum for the east strip gives 27.63 um, not the 27.72 um
       that it states.
     - low
     - The sum is written from the generated macro places.
     - Floorplan check of ``compact-1``: 27.722 um.
   * - R37
     - The starting utilization counts 557 um2 of taps from the outline
       estimate. The layout holds 264 um2, which gives 59.3 %, not 59.8 %.
     - low
     - No change, since the figure errs on the safe side. The plan says so.
     - Floorplan check of ``compact-1``.

These cases held. The east pins fit on M4 at 0.192 um with three free tracks
between them and no straps on that layer, and the west pins lie inside the band.
``clk`` and ``pclk`` stand 0.91 um clear of the gap's strap pair. Every channel
keeps 188 M5, 278 M3 and 148 M7 tracks free of straps and via stacks against at
most 86, 82 and 56 wires in the base, and every channel row piece holds a whole
M5 pair. With five ``BUFx2`` on each of the 276 macro inputs of a bank, the
fullest channel would be 54 % full. The placed utilization was 61.4 % after hold
repair, and every port budget had +216 to +330 ps at placement (farthest paths:
130 um from ``iss_valid``, 230 um for the lane results, 299 um for
``opnd_data2[19]``).

Revision 3
----------

We reviewed the block as built in revision 2 against the throughput rule of
the requirements ("one instruction per cycle whenever the misses fall on
distinct banks") with two streams that keep the scheduler contract, and the
scan constraints against the rule that setup and hold are checked in every
mode. The streams ran on the RTL of revision 2 in a directed run outside the
testbench and then as the bench runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R38
     - A lane stream whose sources lie in banks of their own, with each lane
       result offered at ``o(n) + 10`` and taken at once. Issue stops
       whenever 15 lane results are outstanding, although none waits: the
       count runs from acceptance to the handshake, so it holds the block's
       own five cycles and the lanes' pipeline. The rate is 3,000 in 3,560
       offered cycles (0.843), and 0.616 with the results at ``o(n) + 17``.
     - serious
     - The count is replaced by a debt of refused lane results, which grows
       at an edge that refuses a lane result and shrinks at an edge without a
       lane instruction. Issue is held while it is 8 or more. The lanes' queue
       is then bounded by ``P + 18`` for results due ``P`` edges after their
       operands (Crailsheim-RFC interface, Results), in place of 16 whatever
       the delay.
     - ``test=lanes``: its lane streams (results at ``o(n) + 10`` to
       ``+ 14`` and ``+ 17``), the bound and the debt
   * - R39
     - The sustained workload with its warps in phase: 32 loads, then 32
       multiply-adds, every entry dirty, so the block takes at most one result
       per cycle. The turn for cycle ``c + 2`` follows the valids of the last
       edge and goes to a port that has nothing left when the other port's
       stream starts, so about one result slot is lost at each change of
       phase. The backlog is never worked off and the old count stops issue:
       6,000 instructions in 6,092 offered cycles with the load returns at
       ``o(n) + 7``. With the warps staggered and a scheduler that waits for
       its load returns, a return waits up to 29 edges before it is taken,
       and the scheduler has nothing to offer in 736 of 6,736 cycles.
     - serious
     - The turn is decided from the valids at the pins in cycle ``c``. A
       result offered with its ready at 0 is certain to be offered in the
       next cycle, so it comes before a port that was merely active
       (Crailsheim-RFC specification, Result ports). The ready flops take the
       pins through a few gates, within the input budgets.
     - ``test=lanes``: its phased streams (load returns at ``o(n) + 5``,
       ``+ 7`` and ``+ 9``, and the staggered warps with a scheduler that
       waits for its loads)
   * - R40
     - ``scan_en`` is held at 0 in the functional constraints and at 1 in the
       shift constraints, so no path from it is timed in either mode, although
       it drives every scan mux, the test enable of every clock gate and the
       SRAM enable masks. The change from shift to capture is checked nowhere,
       and the timing views carry no arc for it.
     - moderate
     - The shift constraints time ``scan_en`` against ``clk`` with 5 ns and 0
       ns at the mean register clock, as the scan inputs. The flow repairs
       both modes and the sign-off times both, and the hand-off adds timing
       views of shift mode. The layouts of releases 1.2 to 1.4 keep the
       constraints that they were built with.
     - sign-off timing of ``rfc-compact`` in shift mode, the shift-mode
       timing views in ``handoff/compact/``

R38 and R39 are planted on revision 3 as patches that undo each fix
(Planted faults), with ``revision3_id_revision_2``, which leaves ``ID`` at
0x02, and ``revision3_lanes_unbounded`` for R15. The debt bounds the lanes'
queue by the lanes' own delay, where revision 2 bounded it by 16 for any delay
at the cost of issue. A lane design whose
results come at most ``P`` edges after their operands needs ``P + 18``
entries, for example 21 for the three-edge lanes of the testbench.
