Crailsheim-RFC interface
========================

The block ``rfc`` takes one instruction per cycle from the warp scheduler, reads
its three 256-bit source operands and hands them to the execution lanes a fixed
number of cycles later. Results come back from the lanes and from the load unit
and are written into the operand cache only. The cache drains dirty registers to
the banked backing file on its own. An APB slave on its own clock holds the
counters and starts a flush.

This document fixes what is seen at the ports and registers. The internal
structure is described in the specification.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 15 10 15 60

   * - name
     - default
     - legal
     - meaning
   * - ``ENTRIES``
     - 12
     - 6 to 12
     - Number of cache entries. It is visible only in the ``ID`` register,
       in the counters and in when ready signals fall.

Ports
-----

Every input is registered at its pin and every output comes straight from a
flop. Bit 0 is the least significant bit of every vector. Within a 256-bit data
port, lane ``l`` (0 to 7) carries bits ``32*l+31`` to ``32*l``, and an FP16 lane
pair shares one 32-bit lane.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 7 8 51

   * - name
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``iss_valid``
     - 1
     - in
     - west
     - clk
     - An instruction is offered.
   * - ``iss_ready``
     - 1
     - out
     - west
     - clk
     - The block accepts an instruction at the next rising edge.
   * - ``iss_warp``
     - 5
     - in
     - west
     - clk
     - Warp of the instruction (0 to 31).
   * - ``iss_src0``, ``iss_src1``, ``iss_src2``
     - 6 each
     - in
     - west
     - clk
     - Source register numbers for operand slots 0, 1 and 2.
   * - ``iss_src_en``
     - 3
     - in
     - west
     - clk
     - Bit ``i`` enables source ``i``. A disabled source is not looked up
       and not read.
   * - ``iss_dst``
     - 6
     - in
     - west
     - clk
     - Destination register. It is passed to ``opnd_dst`` and defines a
       result outstanding for the scheduler contract.
   * - ``iss_reuse``
     - 3
     - in
     - west
     - clk
     - Bit ``i`` marks source ``i`` as likely to be read again, so that a
       miss on it may be filled into the cache.
   * - ``iss_lane``
     - 1
     - in
     - west
     - clk
     - The instruction returns its result on the lane port. The block uses
       it to bound the lanes' result queue.
   * - ``opnd_valid``
     - 1
     - out
     - east
     - clk
     - Operands of one accepted instruction are on the port. There is no
       ready, so the lanes take every operand cycle.
   * - ``opnd_warp``
     - 5
     - out
     - east
     - clk
     - ``iss_warp`` of that instruction.
   * - ``opnd_dst``
     - 6
     - out
     - east
     - clk
     - ``iss_dst`` of that instruction.
   * - ``opnd_data0``, ``opnd_data1``, ``opnd_data2``
     - 256 each
     - out
     - east
     - clk
     - Values of the three source registers. A slot whose enable was 0
       carries unspecified data.
   * - ``lres_valid``
     - 1
     - in
     - east
     - clk
     - A lane result is offered.
   * - ``lres_ready``
     - 1
     - out
     - east
     - clk
     - The block accepts a lane result at the next rising edge.
   * - ``lres_warp``, ``lres_reg``
     - 5, 6
     - in
     - east
     - clk
     - Register written by the lane result.
   * - ``lres_data``
     - 256
     - in
     - east
     - clk
     - Lane result data.
   * - ``ldr_valid``
     - 1
     - in
     - north
     - clk
     - A load return is offered.
   * - ``ldr_ready``
     - 1
     - out
     - north
     - clk
     - The block accepts a load return at the next rising edge.
   * - ``ldr_warp``, ``ldr_reg``
     - 5, 6
     - in
     - north
     - clk
     - Register written by the load return.
   * - ``ldr_data``
     - 256
     - in
     - north
     - clk
     - Load return data.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - south
     - pclk
     - APB3 select, enable and direction.
   * - ``apb_paddr``
     - 12
     - in
     - south
     - pclk
     - Byte address. Bits 11:2 are decoded and bits 1:0 are ignored.
   * - ``apb_pwdata``
     - 32
     - in
     - south
     - pclk
     - Write data.
   * - ``apb_prdata``
     - 32
     - out
     - south
     - pclk
     - Read data, valid with ``apb_pready`` on a read that has no error,
       0 otherwise.
   * - ``apb_pready``
     - 1
     - out
     - south
     - pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - 1
     - out
     - south
     - pclk
     - Error, valid with ``apb_pready``.
   * - ``clk``
     - 1
     - in
     - south
     - 
     - Core clock, 1.25 ns. Also the shift clock of the core scan chains.
   * - ``rst_n``
     - 1
     - in
     - south
     - clk
     - Core reset, active low, synchronized inside the block.
   * - ``pclk``
     - 1
     - in
     - south
     - 
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - 1
     - in
     - south
     - pclk
     - APB reset, active low, synchronized inside the block.
   * - ``scan_en``
     - 1
     - in
     - south
     - clk
     - Scan shift enable. Held at 0 in functional use.
   * - ``test_mode``
     - 1
     - in
     - south
     - 
     - Static test mode. When 1, both resets bypass their synchronizers so
       that scan controls them. Held at 0 in functional use.
   * - ``scan_in``
     - 17
     - in
     - south
     - clk, pclk
     - Scan chain inputs. Chains 0 to 15 are in the ``clk`` domain and
       chain 16 is in the ``pclk`` domain.
   * - ``scan_out``
     - 17
     - out
     - south
     - clk, pclk
     - Scan chain outputs, in the same order. They are 0 until the chains
       are stitched in the layout.

Handshakes
----------

The issue port and both result ports use the same valid and ready rule:

- A transfer happens at a rising edge of ``clk`` at which valid and ready are
  both 1. The payload matters only at that edge.
- Valid need not be held until ready rises, and may be withdrawn at any time.
  Correctness never depends on it. The bound on how long a result port can be
  held off does, however: a lane or load unit that drops ``lres_valid`` or
  ``ldr_valid`` in exactly the cycles where its ready is 1 can be starved when
  both result ports contend. A result master must therefore hold valid, with
  the same payload, from the cycle it raises it until the handshake. The issue
  port has no such rule.
- Ready is a flop output. It does not depend on valid in the same cycle.
- Every ready is 0 while the core is in reset and until the block is ready
  after it.
- ``iss_valid`` must be 0 or 1, never unknown, from the fourth ``clk`` edge
  that samples ``rst_n`` high (the first in test mode), also while
  ``iss_ready`` is 0, because ``STALLS`` counts the cycles in which it is 1.

``opnd_valid`` is a plain strobe with no ready. It is 1 for exactly one cycle
for each accepted instruction, and the ``opnd_*`` payload is unspecified while
it is 0.

The APB port follows the APB3 protocol (AMBA APB Protocol Specification,
version 2.0). Its inputs are registered and its outputs come from flops, so the
master must wait for ``apb_pready``, which is 1 for one cycle at the end of each
access. ``apb_prdata`` is 0 except in the ``apb_pready`` cycle of a read without
error, and ``apb_pslverr`` is 1 only with ``apb_pready``. Counting from the edge
at which ``apb_penable`` is first sampled high (edge A):

- An access to ``SCRATCH``, ``STATUS`` or ``ID``, a read of ``CTRL``, a write of
  0 to ``CTRL``, and every error that needs no answer from the core, end at edge
  A + 2 (two wait states).
- A counter read, or a ``CTRL`` write with ``CLEAR`` set and ``FLUSH`` clear,
  crosses to the core and back and ends five or six edges after A, depending
  on the phase of the two clocks.
- A ``CTRL`` write with ``FLUSH`` set ends when the flush has finished, which
  depends on the dirty entries and the traffic in flight.

After ``apb_pready`` the slave decodes nothing until ``apb_penable`` has been
seen low, which the APB setup phase guarantees, so back-to-back accesses lose no
cycle.

``pclk`` may stop between accesses, after the ``apb_pready`` cycle, and the next
access then keeps the timing given above. While ``clk`` is stopped, the
accesses that end at A + 2 complete as usual, and a counter read, a ``CLEAR``
or a ``FLUSH`` ends once ``clk`` runs again.

Issue and operands
------------------

Edges are numbered in ``clk`` cycles. Instruction ``n`` is accepted at edge
``e(n)`` and its operands are sampled with ``opnd_valid`` = 1 at edge ``o(n)``.
Operands leave in issue order, one cycle each:

``o(n) = max(e(n) + 5, o(n-1) + 1) + k(n)``

Here ``k(n)`` is the number of extra bank read cycles of instruction ``n``. It
is the largest number of distinct enabled source registers of the instruction
that must be read from one bank, less one, and at least 0, so ``k(n)`` is 0, 1
or 2. A source that hits the cache, hits a pending fill or is found in the
write-back buffer is not read from a bank.

- The latency ``o(n) - e(n)`` is exactly 5 when ``k(n)`` is 0 and the
  instruction ahead of it has left in time. The term ``o(n-1) + 1`` only matters
  for an instruction accepted while the instruction ahead of it was still
  spending its own extra cycles.
- When all enabled distinct sources of an instruction lie in distinct banks,
  ``k(n)`` is 0 whatever the cache holds.
- The requirement of at most 8 cycles from issue to operands applies without
  bank conflicts. The block meets it with 5.

The bank of register ``r`` of warp ``w`` is ``(r + w) mod 8``. Consecutive
registers of one warp, and the same register of neighbouring warps, therefore
fall in different banks.

``opnd_data<i>`` is the value of register (``iss_warp``, ``iss_src<i>``) at the
acceptance edge. Every result whose handshake edge is earlier than the
acceptance edge is seen, and no later result is. A register named in two or
three enabled slots is looked up and read once and delivered to each of them.
A register never written since the backing file was powered up holds unknown
data.

Which registers are cached shows only in the counters, in bank conflicts and in
the timing of ready signals, never in the data:

- A source that hits the cache counts as a hit and makes its entry most
  recently used.
- A missing source whose reuse hint is set in any slot that names it, and which
  is not in the write-back buffer, is a fill candidate. The lowest-numbered
  candidate slot is filled, unless no entry can take it, and the others are
  delivered without being cached.
- Every accepted result is written into the cache.

Issue is held off (``iss_ready`` = 0) only for these reasons:

- the instruction's own bank conflict (the one-entry skid register behind the
  issue register is full),
- a write-back buffer that has been full at two consecutive edges (one to
  three cycles of issue are given up so that an entry can drain),
- the debt of refused lane results (see Results),
- a lane result that has waited (``lres_valid`` at 1 and ``lres_ready`` at 0)
  at three consecutive edges, or a load return at seven. From the cycle after
  that edge on, every cycle in which the port's ready is still 0 is followed
  by a cycle with ``iss_ready`` at 0, until the port's handshake or an edge
  with its valid at 0. Issue therefore stops from the second cycle after the
  third or seventh wait.
- a flush,
- a core reset.

With none of these, ``iss_ready`` stays 1 and the block takes one instruction
per cycle.

Scheduler contract
------------------

The block does not check register dependences. The scheduler and the lanes
must keep these rules, and the block's behaviour is unspecified when they are
broken:

- A result to register X is outstanding from the acceptance of an instruction
  whose ``iss_dst`` is X until the handshake of that result.
- An instruction that reads X is not offered while a result to X is
  outstanding. It may be offered in the cycle after that result's handshake.
- At most one result per register is outstanding. An instruction whose
  ``iss_dst`` has a result outstanding is not offered.
- Each instruction writes at most one result, on the lane port or on the load
  port. An instruction that writes nothing still names a destination, which
  is then not outstanding. ``iss_lane`` is 1 exactly for the instructions
  whose result returns on the lane port.
- A result is offered no earlier than the cycle after the edge at which the
  operands of the instruction that writes it were sampled. Results may
  otherwise return in any order, after any delay, and on either port.

It follows that two results in one cycle always name different registers. The
rule on a result's earliest return is needed because an instruction held behind
an earlier instruction's bank conflict looks up its sources only in the cycle
before its first bank read. A result that overtook it could otherwise reach a
register it reads.

Results
-------

A result writes only the cache, and the backing file is updated later when the
entry is evicted or flushed. ``lres_ready`` and ``ldr_ready`` are raised for
the next cycle only when a result arriving there can certainly be served. When
only one of the two can be served, the turn for the readies of cycle c + 1 is
decided from the pins in cycle c and goes, in this order, to

- a load return offered with ``ldr_ready`` at 0 that has waited (``ldr_valid``
  at 1 and ``ldr_ready`` at 0) at each of the last seven edges,
- a lane result offered with ``lres_ready`` at 0,
- a load return offered with ``ldr_ready`` at 0,
- the port whose valid is 1, the lane port first,
- otherwise the two ports in alternation.

A port whose ready is already 1 in cycle c does not count as waiting, since it
is taken at the coming edge, while the fourth step looks at valid alone. The
lanes go first because they cannot hold back their operands, while the load
unit can hold its returns. While a load return waits, the lane port takes at
most eight results before it. Issue is held off as given above when either
port waits too long, so a waiting result is always taken in the end. A flush
and a core reset hold both ports off.

The lanes have no way to stop operands, so they must queue the results that
the block does not take at once. The block therefore keeps a debt of refused
lane results. It grows by one at each ``clk`` edge at which a lane result is
offered and not taken, and shrinks by one, but not below 0, at each edge at
which no instruction with ``iss_lane`` at 1 is accepted. An edge with both
leaves it unchanged. While the debt is 8 or more, ``iss_ready`` is 0 from the
next cycle, and the debt never exceeds 9. A core reset clears it.

A lane result is due from the first edge at which the lanes could offer it.
If every lane result is due at most P edges after the edge that samples its
instruction's operands, and the lanes offer a result at every edge at which
one is due and not yet taken, they never hold more than P + 18 results that
are due and not taken, whatever the load traffic or a flush. A lane result
that is taken at once adds nothing to the debt, so such traffic never holds
issue through it, whatever the lanes' delay. The bound rests on the reset rule
below, by which the lanes drop every result owed at a core reset, so that the
debt and their queue start from 0 together.

Collision outcomes
------------------

Requests can meet on one cache entry, register, bank or buffer slot. The
outcome seen at the ports is as follows. Where the internal order is free, the
ports show no difference.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two results in one cycle
     - Both are accepted when both ports are ready and both are written. They
       always name different registers. The result that holds the victim
       port for that cycle, or else the lane result, chooses its entry first,
       and at most one of the two evicts a dirty entry.
   * - A result and a fill on one entry
     - Results choose first, and a fill never takes an entry that a result
       hits or may take in that cycle, so the result is kept and the fill goes
       elsewhere or is dropped.
   * - A result takes an entry whose fill has not landed
     - The result is written and the fill is dropped. Instructions that hit
       the pending entry still receive the fill data through the fill bypass.
   * - A result to a register whose fill is pending
     - The result is written into that entry and the fill is not written, so
       later readers see the result. Instructions that looked the register up
       before the result still receive the fill data. The scheduler contract
       makes this case unreachable, because the result comes after the
       operands of the reader that asked for the fill, but the block keeps
       this outcome.
   * - A fill dropped for lack of an entry
     - A fill is dropped when every entry it may take is pinned, has a fill
       in flight or is dirty while no dirty victim can be taken. The operand
       is still delivered from its bank, and the register stays uncached.
   * - A source that hits a pending fill
     - The source takes the fill data in the cycle it lands. Its latency is
       unchanged.
   * - A result to a register whose older copy waits in the write-back
       buffer
     - The result is written into the cache, and every later source takes
       the cache copy. The older copy is never seen by a lookup again, and the
       bank ends with the newer value once it is evicted or flushed. A source
       that found the older copy before the result still receives it.
   * - A source found in the write-back buffer
     - It is forwarded from the buffer entry, is not filled into the cache,
       and does not count as a hit. The entry is kept until the forward has
       been read.
   * - An eviction and a drain of one register
     - A register can be evicted again while an older copy of it is still in
       the buffer or being drained. The older value is written to the bank
       before the newer one, or not at all, so the bank always ends with the
       newer value.
   * - A drain and a read on one bank
     - A drain takes only a bank that no read uses in that cycle, so no
       accepted instruction is delayed. When the buffer has been full at two
       consecutive edges issue gives up one to three cycles, and the bubble
       lets entries drain.
   * - The same register in two or three slots
     - Looked up and read once, delivered to each slot, and counted once.
   * - A flush with results outstanding
     - The flush does not wait for them. Results that arrive after the flush
       are accepted and cached as usual, and are not written back by that
       flush.
   * - A result offered during a flush
     - Both result ports are held off during the flush. The result is
       accepted after the flush completes.

Flush
-----

A flush is started by writing 1 to ``CTRL.FLUSH``. The block holds off issue and
both result ports, waits until every accepted instruction has delivered its
operands and every accepted result has been written, writes every dirty entry
back through the victim read port and the write-back buffer, drains the buffer
into the banks and invalidates the cache. The APB write completes when all of
this is done. After a flush every register is in its bank, and the first read
of any register misses the cache.

Resets
------

Each reset must be held low for at least four cycles of its own clock, with
that clock running. Both must be applied at power-up. Each reset pin passes a
two-flop synchronizer and one more flop. The ready and response flops of the
ports are reset from the synchronizer, at the third edge of their clock that
samples the pin low, and the logic behind them one edge later, at the fourth.
No port therefore accepts a transfer while the logic behind it is in reset:

- ``iss_ready``, ``lres_ready`` and ``ldr_ready`` fall at the third ``clk``
  edge that samples ``rst_n`` low, so no transfer takes place from the
  fourth edge on. The core logic runs again from the fourth edge that samples
  ``rst_n`` high, and the readies rise at that edge at the earliest, so the
  first transfer after a core reset is at the fifth edge.
- A transfer at the first three edges that sample ``rst_n`` low is taken
  before the core is reset. It is then dropped by the reset like any other
  accepted instruction or result.
- ``apb_pready`` and ``apb_pslverr`` are 0 from the third ``pclk`` edge that
  samples ``presetn`` low. The APB logic is reset at the fourth edge and
  decodes again two cycles after it has left reset.
- In test mode (``test_mode`` = 1) the pins reset the ports and the logic
  directly, without the synchronizers, at the first edge that samples them
  low, so the ready outputs are 0 from the second edge on. ``iss_valid``,
  ``lres_valid``, ``ldr_valid`` and ``apb_psel`` must then be 0 at the first
  edge that samples their reset low, because that edge also resets the logic
  behind the port.

A core reset alone (``rst_n`` low, ``presetn`` high):

- empties the cache, the write-back buffer and the pipeline. Dirty data is lost,
  and the banks keep what was last written to them.
- drops accepted instructions whose operands have not left. Their operands never
  appear.
- holds ``iss_ready``, ``lres_ready`` and ``ldr_ready`` at 0 as given above.
  ``opnd_valid`` is reset with the core logic at the fourth ``clk`` edge that
  samples ``rst_n`` low and is 0 from the next edge on. Operands due at the
  fourth edge still leave, and the lanes drop them with the results owed at
  the reset. In test mode ``opnd_valid`` is 0 from the second edge, as the
  readies are.
- clears every counter.
- sets ``STATUS.CORE_RESET``. The core holds its reset state for 24 ``clk``
  cycles after its own reset ends, so that the APB side sees even a reset of
  four cycles, and the state then passes a synchronizer into ``pclk``.
  ``SCRATCH``, ``STATUS`` and ``ID`` keep working, as do a read of ``CTRL``
  and a write of 0 to it.
- drops the crossing's acknowledge and abandons a flush in progress. An APB
  access to a core register that the APB side has not yet seen acknowledged
  ends with ``apb_pslverr`` and ``apb_prdata`` at 0, a flush included. A
  counter read already seen acknowledged returns its whole snapshot, taken
  before the reset, without error. A request left over from before the reset
  is never served.
- ends an access to a core register that is waiting for its acknowledge when
  the core is reset within four ``pclk`` cycles of the ``clk`` edge at which
  the core is reset, however long ``rst_n`` stays low. The core serves no
  request after its reset until it has seen the request low, so an access
  already acknowledged is never served twice and its snapshot is never
  reloaded while the APB side takes it.

The lanes and the load unit must take ``rst_n`` in the same cycles as the
block and drop every result still owed at the reset, so that no result for an
instruction accepted before a core reset is returned after it. The block
cannot tell such a result from a new one. It would accept and write it like
any other, and a lane result of that kind would wait in the lanes' queue
without being accounted for in the debt, which the reset has cleared, so the
bound on that queue given under Results would no longer hold.

An APB reset alone (``presetn`` low, ``rst_n`` high):

- returns ``SCRATCH`` to 0 and ends any access in progress without a response.
- drops the crossing's request. The core side then drops its acknowledge and
  returns to idle.
- leaves the core running. Instructions, results and counters are unaffected.
  A flush that the core has already started runs to its end, and no
  acknowledge is raised for it, so the next request is served normally.

After a reset ends:

- An instruction offered with ``iss_valid`` held at 1 from the first cycle after
  ``rst_n`` rises is accepted at the fifth ``clk`` edge that samples it high
  and is delivered normally. The same holds for both result ports.
- An APB access started in the first ``pclk`` cycle after ``presetn`` rises
  waits, because the APB side decodes nothing in its first two cycles out of
  reset, and then completes normally.
- An APB access to a core register started in the first ``pclk`` cycle after
  ``rst_n`` rises may end with ``apb_pslverr`` or complete normally, depending
  on when ``STATUS.CORE_RESET`` falls. It never hangs. ``STATUS.CORE_RESET``
  falls within 8 ``pclk`` cycles after ``rst_n`` rises (3 ``clk`` cycles of
  reset delay and 24 of hold, 33.75 ns, then at most three ``pclk`` cycles),
  and an access started after that completes normally.

APB registers
-------------

Offsets are byte offsets on ``apb_paddr``. Every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 18 46

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - W, reads 0
     - 0
     - Bit 0 ``FLUSH``: writing 1 starts a flush, and the write completes when
       the flush has finished. Bit 1 ``CLEAR``: writing 1 clears every
       counter, and the write completes when that is done. With both bits at
       1 the counters are cleared and then the cache is flushed, in one access.
       Writing 0 to both completes at once. Bits 31:2 are ignored.
   * - 0x004
     - ``STATUS``
     - R
     - 
     - Bit 0 ``CORE_RESET``: the core domain is in reset, as seen through the
       synchronizer in the ``pclk`` domain. Bits 31:1 read 0.
   * - 0x008
     - ``SCRATCH``
     - RW
     - 0
     - Bits 31:0, a scratch register in the ``pclk`` domain.
   * - 0x00C
     - ``ID``
     - R
     - 
     - Bits 31:16 read 0x5246, bits 15:8 read ``ENTRIES`` and bits 7:0 read
       the revision, 0x03 (0x52460C03 at twelve entries).
   * - 0x010
     - ``ISSUED``
     - R
     - 0
     - Instructions accepted.
   * - 0x014
     - ``CYCLES``
     - R
     - 0
     - ``clk`` cycles since the counters were last cleared or reset.
   * - 0x018
     - ``HITS``
     - R
     - 0
     - Distinct enabled sources found in the cache at lookup, a hit on an
       entry whose fill is pending included.
   * - 0x01C
     - ``MISSES``
     - R
     - 0
     - Distinct enabled sources not found in the cache (served by the
       write-back buffer or a bank).
   * - 0x020
     - ``RESULTS``
     - R
     - 0
     - Results accepted on both result ports.
   * - 0x024
     - ``EVICTS``
     - R
     - 0
     - Dirty entries moved to the write-back buffer, flush write-backs
       included.
   * - 0x028
     - ``STALLS``
     - R
     - 0
     - ``clk`` cycles in which ``iss_valid`` is 1 and ``iss_ready`` is 0,
       the issue cycles that the block refused.
   * - 0x02C
     - ``CONFLICTS``
     - R
     - 0
     - Extra bank read cycles caused by bank conflicts (the sum of ``k``).

Offsets 0x030 to 0xFFC are unmapped.

Counters
--------

The counters at 0x010 to 0x02C are 32 bits wide, wrap at 2\ :sup:`32`, live in
the ``clk`` domain and are cleared by a core reset and by ``CTRL.CLEAR``. An APB
reset does not clear them. A counter read sends a request across to the core,
which loads a snapshot register and raises its acknowledge. The snapshot is
taken at one cycle between the start and the end of the access, so each read is
consistent in itself, but two reads are two different snapshots. Events in the
cycle in which ``CLEAR`` takes effect are lost. With ``CLEAR`` and ``FLUSH``
written together, the counters are cleared in the cycle the flush starts, so
the flush's own events (``EVICTS``, and ``STALLS`` while an instruction waits
at the port) are counted afterwards.

These relations hold and can be checked exactly when read in a quiet block:

- ``ISSUED`` equals the number of issue handshakes.
- ``STALLS`` equals the number of ``clk`` cycles with ``iss_valid`` at 1 and
  ``iss_ready`` at 0.
- ``RESULTS`` equals the number of handshakes on both result ports.
- ``HITS`` + ``MISSES`` equals the sum over accepted instructions of their
  distinct enabled sources.
- ``CONFLICTS`` equals the sum of ``k(n)``.

``ISSUED`` and ``STALLS`` count the same cycles at the port: each cycle in
which ``iss_valid`` is 1 adds to exactly one of them. Both take a cycle in at
the edge that ends it and add it one edge later, so ``CLEAR`` loses the same
cycle from both. After a core reset both
count from the cycle that ends at the fourth edge that samples ``rst_n`` high,
the first edge at which the core logic runs. ``iss_ready`` is still 0 in that
cycle, so an instruction offered from the end of the reset adds one to
``STALLS`` before it is accepted at the fifth edge. In test mode the count
starts at the first edge that samples ``rst_n`` high.
``EVICTS`` depends on the internal state and is checked only for its
direction (it grows when a flush writes dirty entries back).

Revisions
---------

``ID`` bits 7:0 give the revision. Revision 2 differs from revision 1 in
``STALLS`` alone. Revision 3 counts ``STALLS`` as revision 2 does and differs
from it in the turn of the result ports and in the issue hold for the lanes.
The ports and the other registers are the same in every revision.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - revision
     - ``ID`` at twelve entries
     - ``STALLS`` counts
     - release
   * - 1
     - 0x52460C01
     - every ``clk`` cycle with ``iss_ready`` at 0 while the core is out of
       reset, idle cycles included
     - 1.0 to 1.2
   * - 2
     - 0x52460C02
     - the ``clk`` cycles with ``iss_valid`` at 1 and ``iss_ready`` at 0
     - 1.3
   * - 3
     - 0x52460C03
     - as in revision 2
     - 1.5

In revisions 1 and 2 the turn of the result ports goes first to a load return
that has waited (valid 1, ready 0) at seven consecutive edges, then to a lane
result that waited at the last edge, then to a load return that waited at the
last edge, then to the port whose valid was 1 at the last edge, the lane port
first, and otherwise the ports alternate. A port whose ready is already 1 in
the current cycle does not count as waiting, while the step on valid at the
last edge looks at valid alone. In place of the debt, issue is held while 15
or more lane results are outstanding, counted from the acceptance of an
instruction with ``iss_lane`` at 1 to the handshake of a lane result, so at
most 16 are ever outstanding.

Errors
------

An access ends with ``apb_pslverr`` = 1 and has no effect in these cases:

- an unmapped offset,
- a write to ``STATUS``, ``ID`` or a counter,
- an access to a core register that starts while ``STATUS.CORE_RESET`` is 1,
  namely a counter read or a ``CTRL`` write with ``FLUSH`` or ``CLEAR`` set,
- an access to a core register that was not yet acknowledged when the core
  entered reset.

A read of ``CTRL`` is not an error and returns 0. Reads of ``SCRATCH``,
``STATUS`` and ``ID``, and writes of ``SCRATCH``, never give an error. On an
error ``apb_prdata`` is 0.

Crossings
---------

Commands to the core (read counter, clear, flush) cross by one four-phase
request and acknowledge handshake. The APB side starts no request until the
acknowledge of the previous one has fallen, so at most one command is in flight.
Each crossing is bounded by one core period. The only other crossing is the
core's reset state into the ``pclk`` domain.
