Crailsheim-RFC specification
============================

Crailsheim-RFC is the operand register cache and banked vector register file
of a mobile GPU shader core. It sits between the warp scheduler and the
execution lanes, takes one instruction per cycle, and delivers its three
256-bit source operands (768 bits) five cycles later, hit or miss, unless two of
the instruction's own reads fall in one bank. The backing file holds 2,048
registers (32 warps by 64) in eight single-ported banks, each made of two
256x128 SRAM macros side by side. A fully associative cache of flops in front of
the banks takes every result, so the banks see only reads and the write-back of
dirty victims.

The block is built flat as level ``rfc`` on ASAP7 and timed for 800 MHz at SS,
0.63 V, 100 C. The GPU has ten shader cores with two blocks each, so twenty
instances share one hardened layout. The behaviour at the ports and registers
is fixed in the interface document (Crailsheim-RFC interface). This document
gives the structure behind it and derives the main sizes and margins.

The organisation follows the register cache of Shioya et al. (Register Cache
System not for Latency Reduction Purpose), in which every instruction passes
through the backing file's read stages whether it hits or not. A miss then costs
nothing unless the banks run short of ports in that cycle.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - instance
     - content
   * - tag lookup and replacement
     - ``u_tag``
     - ``ENTRIES`` tags with valid, dirty and fill-pending bits, an age matrix
       for LRU, five compare ports (three sources, two results) and a compare
       against the write-back buffer's tags, victim choice, fill grant and the
       result ready flops
   * - bank arbiter
     - ``u_arb``
     - per-bank read and drain grant, the conflict stall, bank address and
       enable registers
   * - banks
     - ``u_bank[0..7]``
     - two ``rfc_sram`` wrappers (bits 127:0 and 255:128), address registers
       and the 256-bit bank read register
   * - cache data array
     - ``u_data``
     - ``ENTRIES`` x 256 flops with three operand read ports, a victim read
       port, two result write ports and the fill write port
   * - crossbar with bypass
     - ``u_xbar``
     - two stages of three 256-bit staging registers, the operand select over
       the eight bank read registers, the staging register and six buffer
       entries, the fill bypass and the operand registers
   * - write-back buffer
     - ``u_wbb``
     - ``WBB_ENTRIES`` = 6 entries of 256 data bits and an 11-bit register tag, with
       data-valid and forward-hold bits, the drain selects and two bank write
       data registers, one for each macro row
   * - APB register set
     - ``u_apb``
     - control, status, scratch and ID in the ``pclk`` domain
   * - crossing and counters
     - ``u_cdc``
     - the request and acknowledge handshake, the eight 32-bit counters, the
       snapshot register and the flush request, in the ``clk`` domain

SRAMs, clock gates and synchronizers stand behind the wrappers ``rfc_sram``,
``rfc_clock_gate`` and ``rfc_sync``. The SRAM is simulated with our own model,
in which a write replaces the word, read data is registered, a read in the cycle
of a write to the same word returns the old word, and a cycle without chip
enable leaves the read data unchanged. The kit's behavioural model ORs each
write into the old word, so it is not used.

Pipeline
--------

An instruction moves through six stages. Edge ``e`` is its acceptance.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - cycle
     - stage
     - work
   * - 0
     - IS
     - Issue handshake at the end of the cycle. The instruction enters the
       issue register at the pin, or the one-entry skid register behind it
       while the issue register is held.
   * - 1
     - TG
     - The instruction sits in the issue register. Tag compare of the three
       sources against the cache and the write-back
       buffer, victim choice, fill grant, bank conflict check and LRU update.
   * - 2
     - BA
     - Bank address, enable and write registers drive the macros. Hit data is
       read from the array into the three staging registers, and a victim
       chosen in the cycle before is read out.
   * - 3
     - BR
     - Macro read. The read data is registered at once in the bank read
       register, and the staging registers advance.
   * - 4
     - XB
     - The crossbar selects each operand from a bank read register, its
       staging register or a buffer entry. A fill writes its entry.
   * - 5
     - OUT
     - The operand registers at the east edge drive ``opnd_*``.

Results have a pipeline of their own:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - R0
     - Result handshake, data and tag into the pin register.
   * - R1
     - Lookup in the cache, victim choice and tag write. The entry becomes
       dirty.
   * - R2
     - A dirty victim is read out through the victim read port, and the result
       data is written into the entry.

The tag is written in R1 and the data in R2 so that a victim is always read in
the cycle after it is chosen, before anything overwrites it (R1 of the plan
review).

Latency
~~~~~~~

The five cycles follow from the macros and the floorplan:

- The bank grant is only known at the end of TG, and the macro pins are up to
  about 130 um from the tag unit. The bank address and enable registers are
  therefore loaded at the end of TG and drive the macros through BA.
- The macro's read data arrives about 240 ps after its clock (218 ps typical,
  derated by 10 %) and is registered at once in the bank read register at the
  channel mouth (BR).
- The crossbar selects among 15 sources over up to about 360 um of wire. It
  takes about 500 ps and gets a cycle of its own (XB).
- Every output comes from a flop, which adds OUT.

TG, BA, BR, XB and OUT take one cycle each, which gives five cycles from the
acceptance edge to the edge at which the operands are sampled. The
requirement's limit of eight cycles without bank conflicts leaves three stages
spare. They may be added at XB or at
the result side if placed timing asks for them, and the interface then changes
by the same number.

Bank mapping and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Register ``r`` of warp ``w`` lies in bank ``(r + w) mod 8``, row ``{w, r[5:3]}``
(eight bits, 256 rows). The mapping is one to one: the row gives ``w`` and
``r[5:3]``, and the bank then gives ``r[2:0] = (bank - w) mod 8``. Consecutive
registers of one warp lie in different banks, and so does one register of
neighbouring warps, so the common access patterns spread over the banks.

Each bank has one port. An instruction with ``m`` distinct sources that must be
read from one bank needs ``m - 1`` extra read cycles. It stays in the issue
register for ``k + 1`` cycles and issues one round of bank reads per cycle,
the lower slot first within a bank. A read from an earlier round is parked in
the slot's second staging register in that round's XB cycle, before the next
round overwrites the bank read register. The next instruction waits in the skid
register, and ``iss_ready`` is low until the skid is empty. Operands therefore
leave at ``o(n) = max(e(n) + 5, o(n-1) + 1) + k(n)``, where ``k(n)`` is the
instruction's own number of extra rounds.

The lookup (TG) is made in the first cycle that an instruction sits in the
issue register, the cycle right before its first BA cycle, and not while it
waits in the skid. The entries that it hits are kept out of every victim choice
for as long as it sits in the issue register, and their data is read from the
array in the BA cycle of the last round. A result that takes such an entry in
the next cycle writes its data two edges later, after that read. A lookup made
from the skid would not be covered by this protection.

For three misses in random banks, the chance that all fall in distinct banks is
``7/8 x 6/8 = 0.66``, and the mean cost is 0.36 cycles. The scheduler is
expected to avoid this by register allocation, and the target rate of one
instruction per cycle is stated for misses in distinct banks. At most three
banks are read in any cycle, so at least five are free for a drain.

Cache rules
-----------

Lookup and fill
~~~~~~~~~~~~~~~

- A hit makes its entry most recently used. Its data is read into the slot's
  staging register as given above.
- A missing source is looked up in the write-back buffer. If it is found there
  it is forwarded from the buffer entry in XB and is not cached.
- A missing source that is not in the buffer is read from its bank. It becomes a
  fill candidate only if the reuse hint of a slot that names it is set, and the
  fill port goes to the lowest-numbered candidate slot. Other misses are
  delivered without being cached.
- A register named in two or three slots is looked up and read once and
  delivered to each slot.
- A fill writes its tag and marks its entry fill-pending at the end of TG. A
  dirty victim of the fill is read out through the victim port in the next
  cycle. The fill data is taken from the bank read register in the XB cycle of
  the round that read the register, and written at the end of that cycle if the
  entry is still pending.
- A source that hits a pending entry is a fill waiter. It takes the fill data
  into its first staging register if the fill lands in its BA cycle, or into its
  second if it lands in its BR cycle. If the fill lands while the waiter is
  still in the issue register, the waiter reads the array as for a hit.

Victim choice
~~~~~~~~~~~~~

Each cycle the results choose first, then the fill. A result that hits needs no
victim. The candidates are the entries not hit in this cycle by either result,
and not hit by the instruction in the issue register in any of its cycles there.
Of these we take

- ``O1``, the least recently used candidate,
- ``K1``, the least recently used clean candidate,
- ``K2``, the least recently used clean candidate other than ``K1``.

Invalid entries are always the oldest, because the age matrix is set to index
order at reset and after a flush, so an invalid entry is taken before any valid
one and the lowest-numbered first. The result that holds the victim read port
for this cycle, or else the lane result, takes ``O1`` if it holds the port and
``K1`` if not. The other result takes ``K1`` if the first took a dirty entry,
and ``K2`` if it took a clean one.

The fill chooses among the candidates, leaving out entries whose own earlier
fill is still in flight, whether cancelled or not, and, when a result is in R1,
leaving out ``O1``, ``K1`` and ``K2``, which a result may take. It takes the
least recently used one if it may take a dirty victim (no result that holds the
victim port misses in this cycle, and a buffer entry stays free for the next
cycle's token holder), and otherwise the least recently used clean one. With
none it is dropped, and its source is delivered without being cached. Since a
fill never takes an entry with a fill in flight, the entry number identifies a
fill, and waiters match on it.

A result that takes an entry whose fill has not landed cancels that fill. The
fill is then not written, and the waiters that looked up before still get the
fill data through the bypass. Without the cancel the fill would land after R2
and overwrite the newer result. Under the scheduler contract a result can never
hit a pending entry, because the fill's reader is still in flight, but the RTL
cancels the fill on a hit as well.

A hit, in TG or by a result, and an allocation make the entry most recently
used. Within one cycle the updates are applied in the order TG hits by slot,
lane result, load return, fill. A register named in two or three slots is
touched at each of them, so it ends as recently used as its highest-numbered
slot.

Three sources and two results pin at most five entries in one cycle, so with at
least six entries a result always has a candidate. This is the reason for the
lower limit of six on ``ENTRIES``.

Result ports
~~~~~~~~~~~~

At most one dirty victim is chosen per cycle, over both results and the fill,
and the victim read port reads it in the next cycle. A result may take a dirty
victim only if it holds the victim port token for that cycle, and the fill
yields the port to a result.

The ready flops for a handshake at edge ``c + 2`` are computed in cycle ``c``.
We count ``clean_floor`` from registered state only, as the clean or invalid
entries in cycle ``c``, less the results in R1 in that cycle, less the ready
flops already set, so that the result's R1 cycle ``c + 2`` is certain to find
an entry. The victim port token for cycle ``c + 2`` goes to the port whose
turn it is whenever at least ``1 + use(c) + token(c + 1)`` buffer entries are
free or certain to leave at edge ``c + 1``, whatever ``clean_floor`` is. Here
``use(c)`` is 1 if a result, a fill or the flush may take a dirty victim in
cycle ``c``. That port is made ready if it holds the token or ``clean_floor``
is at least 4, and the other port as well if ``clean_floor`` is at least 5. The token port may take a dirty victim, and any
other result takes a clean one. A lone result whose port holds the token
therefore takes ``O1``, the least recently used candidate, dirty or not, even
with five or six clean entries, which shows in ``HITS`` and ``EVICTS``. A flush
and a reset hold both readies low.

The turn is decided from the valids at the pins in cycle ``c`` and goes, in
this order, to

- a load return offered with ``ldr_ready`` at 0 that has waited at each of the
  last seven edges,
- a lane result offered with ``lres_ready`` at 0,
- a load return offered with ``ldr_ready`` at 0,
- the port whose valid is 1, the lanes first,
- otherwise the two ports in alternation.

A port whose ready is already 1 in cycle ``c`` does not count as waiting, since
it is taken at the coming edge, while the fourth step looks at valid alone. A
result offered with its ready at 0 is certain to be offered in the next cycle,
so the turn never goes to a port that has nothing left when only one of them
was offered.

The order favours the lanes because they have no way to stop operands, while
the load unit holds its returns behind ``ldr_ready``. When both ports keep a
result waiting and every entry is dirty, the block takes one result per cycle
and the plain alternation of the first plan gave each port half of that. The
lanes, which produce up to one result per instruction, then fell behind by
half a result per cycle for as long as the loads kept coming, with issue
running on (R15). The order alone does not bound the lanes' queue, which the
debt below does.

Each result port counts the consecutive edges at which its valid is 1 and its
ready is 0. The count clears on a handshake or at an edge with valid at 0. Once
the load port's count has reached seven, or the lane port's three, every
cycle in which that port's ready is low sets ``iss_ready`` low for the next
cycle, until the port's handshake or an edge with its valid low. A starved port
that is ready in the current cycle does not hold issue, since its handshake is
at this edge. Stopping issue frees the pinned entries and the fill, and lets
the buffer drain into idle banks, so the port is served in a bounded time.

The lanes cannot stop operands, and with every entry dirty the block takes at
most one result per cycle over both ports, so the lanes must queue what it
refuses. Their queue grows only at an edge that refuses a lane result, and
each edge that accepts no lane instruction means one result fewer reaching the
queue later, so a refusal is paid back by a gap in the lane instructions. The
block keeps this balance as a debt in a four-bit counter in ``u_tag``
(``lane_debt_q``), counted as the interface gives it (Crailsheim-RFC
interface, Results), and holds issue while it is 8 or more. One more lane
instruction can be accepted at the edge after the debt reaches 8, so it never
exceeds 9.

The bound on the queue follows. A result joins the queue when it is due, at
most ``P`` edges after ``o(n)``, and the lanes offer a result at every edge
while the queue is not empty. Take any edge ``t``, the last edge ``t0`` before
it after which the queue was empty, and the ``N`` edges after ``t0`` up to
``t``. A lane result is offered at each of them, so ``N - R`` of them take
one, where ``R`` counts the refusals. A result joins the queue 6 to ``P + 9``
edges after its acceptance, because ``o(n)`` lies 5 to 9 edges after it (9
when the instruction and the one ahead of it both take two extra rounds). The
results that joined since ``t0`` were therefore accepted in a span of
``N + P + 3`` edges, and they number at most its length less its lane gaps.
The span holds all ``G`` lane gaps of the ``N`` edges except those in the last
six, whose results would join after ``t``. ``R - G`` is at most the debt at
``t``, so the queue holds at most

``(N + P + 3 - G + 6) - (N - R) = P + 9 + (R - G) <= P + 18``

results, through flushes and load traffic too. A lane result taken at once
adds nothing to the debt, so such traffic never holds issue, whatever the
lanes' delay, and issue runs at one instruction per cycle on traffic whose
misses fall on distinct banks. The sustained workload keeps its rate of
1.000000, and in the phased stream of the testbench, whose loads and
multiply-adds meet at the result ports, the debt reaches at most 5.

Write-back buffer
~~~~~~~~~~~~~~~~~

- The victim's tag moves from the cache to the buffer at the end of its choice
  cycle, and its data follows through the victim read port in the next cycle.
  Only an entry whose data has arrived, or arrives in that cycle straight from
  the victim port, can drain (R6 of the plan review).
- A lookup searches the cache, then the buffer, then the bank, and the first
  copy found is the newest. An entry that has drained, or drains in that cycle,
  is no longer found, and the source goes to its bank, whose write is issued
  before any read that a later lookup can send there.
- Each macro row (banks 0 to 3 north, 4 to 7 south) has its own write data
  register, and each row drains its oldest candidate, so up to two entries
  drain per cycle. A write data register is loaded at the end of the drain
  cycle and the macro is written at the next edge.
- In an instruction's lookup cycle the bank of every enabled source that misses
  the cache is closed to drains, which is a superset of its reads and shortens
  the timing path. In its later rounds exactly the banks of that round are
  closed.
- A source found in the buffer takes a forward hold at TG, released when its XB
  cycle has read the entry. A forward holds an entry for three cycles, five
  with two extra rounds, and a register that every instruction reads is
  forwarded again at each lookup, so its entry stays while the reads go on
  (R19).
- A result that misses the cache while its register has a live entry in the
  buffer retires that entry. The entry is no longer seen by lookups, never
  drains, and still serves the forwards taken before. The register then lives
  dirty in the cache. The buffer therefore never holds two live copies of one
  register, and a second eviction always takes a new entry.
- An entry is freed when its data has arrived or is arriving, it has drained,
  is draining or has been retired, and no forward still needs it.
- When the buffer is full at two consecutive edges, ``iss_ready`` is held low
  for one to three cycles, and again for as long as it stays full (R20). The bubble leaves a
  cycle with no bank reads, so an entry can drain, and no accepted instruction
  is delayed.

Write-back buffer depth
~~~~~~~~~~~~~~~~~~~~~~~

Each instruction writes at most one result, on either port, so the result rate
is at most one per cycle. Only results make entries dirty, and fills make clean
ones, so in the long run the dirty victims, whether a result or a fill chose
them, cannot outnumber the results. Sustained traffic therefore needs at most
one dirty victim per cycle on average (R13 of the plan review), which one victim
read port carries.

Each dirty victim holds a buffer entry from the end of its choice cycle at
least until its data comes through the victim read port in the next cycle, when
it can drain straight into its row's write data register. The token for a
result port is only given when ``1 + use(c) + token(c + 1)`` entries are free
or certain to leave, which at one victim per cycle is three. A drain waits when
a read takes its bank, which has a chance of up to 3/8 with three reads in the
cycle, and a forward can hold an entry for three cycles or more (R19). With the four
entries of the first plan, one blocked drain left only two entries available,
the token was withheld and the result port waited. With every entry dirty,
every instruction writing a new register and the sources missing in distinct
banks, issue then ran at 0.944 and the lanes were served at 0.938 per cycle
(R16). With six entries the same traffic runs at 0.999, as with hits. Each macro
row drains on its own, so up to two entries leave per cycle, and issue gives up
a cycle only when the buffer is full at two consecutive edges.

The two extra entries cost 586 flops and two more buffer terms in each operand
select. Every empty entry loads the victim tag in every cycle rather than only
the entry being allocated, which keeps the late allocation out of the tag
enables. An empty entry's tag is never read, since every use is gated by the
entry's valid bit or a drain grant. Synthesis gave 42,126 cells at six entries
against 41,427 at four.

The sustained workload of the testbench is the inner loop of a matrix multiply
on eight warps: four loads on the load port, then four multiply-adds into four
accumulators on the lane port, one result per instruction, all sources in
distinct banks and ``iss_valid`` held every cycle. It runs at an issue rate of
1.000000 over 6,000 offered cycles, with a latency of 5 cycles. In that workload
practically every result evicts a dirty entry, fills are nearly always dropped
for lack of a clean candidate, and hits are rare, because an entry lives about
twelve cycles while the accumulators return later than that.

Note that R13 holds on average but not in every cycle. The token is only given
when enough entries are certain two cycles ahead, so a burst of blocked drains
can still withhold it for a cycle.

Flush
~~~~~

A flush (``CTRL.FLUSH``) holds off issue and both result ports and waits until
the issue and skid registers, BA to XB, R1, R2, the victim read port and the
result readies and tokens are all idle. It then writes back the lowest-numbered
dirty entry in each cycle in which a buffer entry is free, so that each passes
through the victim read port and the buffer like any eviction. When the buffer
is empty it invalidates every entry, sets the age matrix to index order and
reports the flush done to the crossing for one cycle. Issue and the result
ports are ready again in the next cycle. Results still outstanding at the lanes
arrive after the flush and are cached as usual.

The event flags that the core sends to the counters are registered, so every
counter lags its event by one cycle.

Data array ports
~~~~~~~~~~~~~~~~

The array has four read ports and three write ports:

- Three operand read ports, because all three sources of one instruction can hit
  and are read in the same BA cycle.
- One victim read port, because at most one dirty victim is chosen per cycle.
- Two result write ports, because both result ports can deliver in one cycle
  and their R2 writes go to different entries.
- One fill write port, because at most one fill is granted per instruction. It
  lands in XB, which can coincide with both result writes, and the victim rules
  keep the three on different entries.

Each write port is a one-hot enable and a three-way select per entry, behind the
entry's clock gate, and each read port is a one-hot AND-OR over ``ENTRIES`` rows.
With eight entries this is 2,048 flops, about 2,048 three-way selects and about
8,192 AND-OR terms, close to the 6,466 cells that synthesis gave for ``u_data``.
Twelve entries take half as much again.

Clocks, resets and test
-----------------------

``clk`` (1.25 ns) clocks everything but the APB register set, which runs on
``pclk`` (10 ns). The two are asynchronous. The APB side reads counters and
sends the clear and flush commands through one four-phase request and
acknowledge handshake:

- The APB side sets a four-bit command with the request and holds it until the
  next request. Commands ``0iii`` read counter ``iii`` (offset 0x010 + 4 x
  ``iii``), and ``10cf`` carries ``CLEAR`` (c) and ``FLUSH`` (f).
- The request passes a synchronizer in the core, whose output enables the
  capture of the command. In the next cycle a read loads the snapshot register
  and raises the acknowledge, a clear zeroes the counters, and a flush raises
  a flush request to the core. The acknowledge of a flush rises in the cycle
  after the core reports the flush done.
- The snapshot register has no reset and is loaded only for a read, so it is
  stable from the acknowledge until the next request.
- The acknowledge falls one cycle after the core sees the request low. The APB
  side captures the snapshot in the cycle it sees the synchronized acknowledge,
  and starts no request until the last acknowledge has fallen.

The core's reset state crosses into ``pclk`` through its own synchronizer. The
core holds that state for 24 cycles after its reset ends, so that the APB side
sees even a reset of four core cycles. Without that, a request swallowed by a
short reset would wait for an acknowledge that never comes. After a core reset
the core side serves no request until it has released its reset state and seen
the request low, so a request from before the reset is never served. The hold
assumes a ``pclk`` period of at most 15 ns. The request, acknowledge and reset
state use synchronizers, and the command and the snapshot are captured under
their enables. Every crossing is bounded by one core period in the constraints.

Each reset passes a two-flop synchronizer and one more flop in its own domain,
and every flop resets synchronously. The ready and response flops of the ports
take the synchronizer's output and the rest of the domain the flop behind it,
so a port is closed one edge before the logic behind it is reset, and a
transfer is never taken at the edge that resets its input register (R17). In
test mode the raw pins replace both, so that scan controls them. The bypass is
written as an AND of a pin term and a synchronized term, each ORed with the
test mode, and synthesis keeps the terms apart. Otherwise it merges the bypass
into each register's reset logic with a consensus term, and the raw pin then
reaches the registers in function mode, which the crossing check rightly
refuses. Each reset must be
held low for at least four cycles of its own clock, which covers the
synchronizer and the four-phase handshake. What a reset of one domain alone does
at the ports is stated in the interface document.

Scan replaces every flop. There are sixteen chains in the ``clk`` domain and one
in the ``pclk`` domain, so no chain mixes clocks, and no chain ends on a
synchronizer's first stage. Shift runs at 10 ns on both clock pins. The SRAM
chip and write enables are held off while ``scan_en`` is 1. Clock gates with
their test enable on ``scan_en`` sit on every cache entry, bank read register,
staging register and buffer entry, on both bank write data registers, on the
two result data registers of R2, on the operand registers, and from release
1.1 in front of each bank's two macros (SRAM clock gates).

The chains are stitched twice. After the first placement they follow the
location of the flops. Once the clock tree stands they are stitched again, so
that consecutive flops share a leaf net of the tree, or at least a clock gate,
and the chains keep their count and balance. A shift path between flops on
different branches sees the whole non-common tree path with its derates at
the hold check, and needs hold buffers that a path within one leaf does not.

Cells and area
--------------

The plan's estimate is for eight entries. The first synthesis at eight entries
(flat, with the hierarchy kept for the unit counts) is set beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - estimate
     - first synthesis
     - note
   * - ``u_tag``
     - 4,000
     - 1,824
     - 
   * - ``u_arb`` and the top level
     - 1,000
     - 3,836
     - pin registers included
   * - ``u_bank[0..7]``
     - 2,400
     - 2,439
     - 
   * - ``u_data``
     - 6,500
     - 6,466
     - 
   * - ``u_xbar``
     - 12,000
     - 13,283
     - 
   * - ``u_wbb``
     - 2,500
     - 3,722
     - 
   * - ``u_apb``, ``u_cdc``
     - 1,500
     - 1,761
     - 
   * - synthesized total
     - about 30,000
     - 33,417
     - 10,001 registers
   * - hold buffers at SRAM inputs
     - 4,400 to 11,000
     - 
     - 2,208 inputs, 2 to 5 each, after the tree
   * - scan hold buffers, clock tree, repair
     - 4,000 to 8,000
     - 
     - 
   * - placed instances
     - 41,000 to 46,000
     - 
     - taps and fill not counted

Placement with repair, before the clock tree, grew the cell count by 19 %. Each
further entry adds about 1,600 cells in synthesis and 1,830 after placement
(256 flops, their write selects, a row of four read terms, a tag and an age
row). ``ENTRIES`` is chosen within 6 to 12 to come nearest 50,000 placed
instances, counting the hold buffers and the tree that come after placement,
and confirmed at the first full pass before the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 28 14 18 20 20

   * - run
     - ``ENTRIES``
     - synthesized cells
     - placed, before the tree
     - placed setup WNS at SS
   * - first synthesis and placement
     - 8
     - 33,417
     - 39,731
     - +240 ps
   * - chosen
     - 12
     - 39,771
     - 47,050
     - +235 ps

We take ``ENTRIES`` = 12, which comes nearest 50,000 placed instances. The run
record (Cache entries from the first synthesis and placement) holds the figures.
Timing
does not limit the choice, since the worst placed paths at twelve entries keep
more than 150 ps. The count after the clock tree and the
hold buffers at the SRAM inputs confirms the choice at the first full pass.

The flops are mostly data: the array (2,048), the staging registers (1,536),
the bank read registers (2,048), the buffer with its two write data registers
(1,580), the operand registers (780), the result pin registers (534) and the
issue and skid registers (66), about 8,700 at eight entries with the control
state. Synthesis gave 10,001 at eight entries and 11,467 at twelve. We estimated the standard-cell area from the flops
at 0.29 um2 (``DFFHQNx1``) and the rest at an average of 0.13 um2, about
7,400 um2 before scan, and synthesis gave about 5,600 um2. Taps, at a 25 um
pitch and at both ends of every row piece, add about 600 um2. The sixteen macros
take 16 x 16.72 um x 84 um = 22,470 um2.

Floorplan
---------

The floorplan is generated by script from the netlist and the macro's LEF.
The outline was fixed when the RTL was frozen (commit 114b357, ``ENTRIES`` =
12 and six buffer entries) and no longer follows the netlist. Later RTL changes
need a reason from a report, a review or a failing test.

Outline
~~~~~~~

The core is sized for a starting utilization of 48 %, counting standard cells,
taps and macros over the core area. Every flop is counted as the scan flop that
replaces it after the floorplan. The frozen netlist gives 8,006 um2 of standard
cells, the taps 557 um2 and the macros 22,472 um2:

``(8,006 + 557 + 22,472) um2 / 0.48 = 64,656 um2``

At an aspect of 1.2 (taller than wide) and snapped to the placement grid
(0.054 um sites, 0.270 um rows), the core is 232.146 um wide and 278.64 um
tall, inside a die of 234.306 um by 280.80 um (65,793 um2, 1.198:1).

The macros stand flush with the core's north and south edges, so the height
leaves a logic band of ``278.64 - 2 x 84 = 110.6 um``. A bank with its channel
is ``2 x 16.72 + 12 = 45.44 um`` wide. The four banks of a row abut, and the
south row also leaves the 6 um clock gap, so the east strip is
``232.146 - 4 x 45.44 - 6 = 44.4 um`` wide, less the spacing between
abutting banks (44.08 um in the generated floorplan).

Macros
~~~~~~

Banks 0 to 3 stand along the north edge and banks 4 to 7 along the south edge,
from the west. In each bank the low macro (bits 127:0) stands on the west and
the high macro on the east. The macro's pins all lie on its left edge on M4, with
the read data at the bottom, the write data in the middle and the address,
enables and clock at the top. We turn each macro so that its pin edge faces the
bank's channel and its clock and address pins face the logic band:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - row
     - macro
     - orientation
     - pin edge, control pins
   * - north
     - low (west)
     - R180
     - east, at the south end
   * - north
     - high (east)
     - MX
     - west, at the south end
   * - south
     - low (west)
     - MY
     - east, at the north end
   * - south
     - high (east)
     - R0
     - west, at the north end

The macro's LEF declares ``SYMMETRY X Y R90``, so every orientation is legal
(R10 of the plan review). The read data pins then lie at the die edge and the
16 SRAM clock pins lie at the band, close to the clock spine.

Channels
~~~~~~~~

The channel between a bank's two macros holds the bank's address and enable
registers and the hold buffers on the macro inputs, and its read data register
sits at the channel's mouth on the band. Each bank has 276 data, address and
enable inputs (2 x (128 + 8 + 2)) that need two to five hold buffers each at
every corner, about 550 to 1,400 buffers or 40 to 100 um2, and 256 read data
flops of about 75 um2. The macros block M1 to M4, so their 512 data pins escape
on M4 into the channel and rise to M5 there. A channel of 12 um gives 250 M5
tracks and 187 M7 tracks, and the rest of the data wires run north or south over
the macros on M5 to M7. Below about 10 um the pin escapes and the taps at both
ends of the channel's rows no longer fit, and above 14 um the width costs core
area in every bank. We use a channel of 10 to 14 um, and every row piece in it
must end in tap cells, which the early sign-off check confirms (R9 of the plan
review).

Logic band and pins
~~~~~~~~~~~~~~~~~~~

The band of about 105 um between the macro rows holds the logic. The issue
registers lie at the west edge, the tag unit, the arbiter and the write-back
buffer in the middle, and the cache data array, the staging registers and the
operand registers at the east. The crossbar's terms run east along the band. A
strip about 40 um wide at the east edge (at least 30 um) is kept free of macros
for the port registers. The result pin registers sit near the tag unit, because R1 shares its
state.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - interface
     - edge
     - order
   * - issue
     - west
     - within the band
   * - operands, lane results
     - east
     - in lane order, lane 0 at the north, each lane's 32 bits of every
       operand and of the lane result together
   * - load returns
     - north
     - over the east strip
   * - APB, resets, test
     - south
     - 
   * - ``clk``, ``pclk``
     - south
     - in the 6 um gap between banks 5 and 6 (x from 92.0 to 98.0 um)

Power grid
----------

The standard-cell rails run on M1 and M2. Pairs of VDD and VSS straps on M5
(0.12 um) and M6 (0.288 um), 5.4 um apart, cover the core and the macros. A mesh
of 1.6 um straps at a 16.2 um pitch on M8 and M9 forms the block's supply pins.
Signals use M1 to M7 only, and there are no M7 straps. The macros' own supply
stripes are horizontal on M4 and are picked up by the M5 straps that cross
them.

The M8 straps lie exactly over M6 straps of the same net, since both layers are
horizontal and can only be joined where they overlap. They are joined by single
stacks (a V6 bar, an M7 pad on an M7 track and a V7 cut) every 1.28 um, which is
every 20th M7 track. A solid join would lay an M7 bar under the whole strap and
cut every vertical M7 route at each M8 line. The stacks take the same M7 columns
at every line, so M7 loses about 5 % of its tracks for long vertical runs. The
vias between M8 and M9 use a cut pitch of 0.114 um to meet the kit's rules. One
VSS and VDD pair of M5 straps is centred in the clock gap, and every channel row
piece holds at least one whole pair.

The limit is a static drop of 3 % per rail, judged at the typical supply of
0.70 V, which is 21 mV. The block's drop adds to that of the chip grid above its
pins, so the block takes half the limit, 1.5 % or 10.5 mV, and leaves the other
half to the chip. We design to half of the block's share (5.25 mV), to cover the
current crowding at feed points and the macros' own stripes, which the model
below leaves out.

The load is 4 mW for each of the 16 macros, which is 4.07 uA/um2 over a macro's
16.72 um by 84 um. We use this density, the worst in the block, for every strap
level. The standard cells are taken at 3 mW per 1,000 um2 of cell area (about
20 mW), spread over the core outside the macros (0.73 uA/um2), for the rails.

Each level is treated as a strap loaded evenly by the current density below it
and fed at both ends by the level above. Its worst drop is then

``J x (own pitch) x (resistance per um) x (feed pitch)^2 / 8``

and each via array adds ``J x (area served) x R_cut / cuts``. The levels add in
series, and the M9 pins are taken as ideal. Sheet resistances come from the
kit's extraction rules (M1 0.563, M2 0.535, M5 0.456, M6 0.380, M8 0.338 and M9
0.356 ohm/sq) and the via resistances from its RC settings (V2 and V3 17.2, V4
and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut). M5 collects current between the
M6 lines that carry M8, so the M8 pitch sets the M5 term.

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - level
     - drop (mV)
   * - M1 and M2 rails
     - 0.02
   * - rail vias
     - 0.10
   * - M5
     - 2.74
   * - V5
     - 0.18
   * - M6 to M8 stacks
     - 0.77
   * - M8
     - 0.46
   * - V8
     - 0.004
   * - total
     - 4.26 (0.61 % of 0.70 V)

Mesh pitches from 43.2 um down to 16.2 um were computed, in steps of 5.4 um so
that M8 lands on M6. 16.2 um is the widest within 5.25 mV, and 21.6 um would
give 7.3 mV. The drop is an estimate, since the macros carry no power model, and
it stands until the sign-off drop analysis runs on a routed block.

Clock structure
---------------

The clock enters at the middle of the south edge, in the gap between banks 5
and 6, so that the first buffer sits at the pin. A trunk runs north through the
gap to the middle of the band, a spine runs east and west along the band, and a
branch enters each bank channel to the SRAM clock pins and the bank registers.
The SRAM clock pins hang on the register tree, not on a separate macro tree,
because a separate tree clocked the macros far from their flops and cost many
hold buffers.

The farthest sinks are the SRAM clock pins of bank 0, about 71 um west and
190 um north of the clock pin, so about 260 um of wire away, against 355 um
before the clock gap and the macro turns (R14 of the plan review). The
insertion budget:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - segment
     - length
     - buffers
     - delay (ps)
   * - pin buffer
     - 
     - 1
     - 30
   * - trunk to the middle of the band
     - 137 um
     - 2
     - 80
   * - spine west to bank 0
     - 71 um
     - 1
     - 40
   * - branch to the SRAM clock pins
     - 53 um
     - 1
     - 35
   * - local tree and clock gate
     - 
     - 2 to 3
     - 100
   * - total
     - 261 um
     - 
     - 285

Segments are estimated for buffered M5 and M6 clock wire at 19 ohm/um and
0.17 fF/um at SS. From release 1.1 the last stage of each SRAM branch is the
bank's clock gate instead of a buffer, a few picoseconds slower (SRAM clock
gates). The total leaves about 65 ps below the cap of 350 ps, which
also holds the skew of at most 80 ps over the whole core domain, SRAM clock pins
included. The scheduler and the lanes balance their own trees to the same cap,
so no skew can be borrowed across either boundary.

SRAM clock gates
----------------

From release 1.1 each bank clocks its two macros through a clock gate of its
own (``u_bank[i].u_macro_gate``, the ``rfc_clock_gate`` wrapper). Release 1.0
clocked all sixteen macros at every edge, and their clock pins took 34.4 mW of
the 117.3 mW that the sign-off run of release 1.0 (record-1) gives for the
sustained workload.

Bank activity
~~~~~~~~~~~~~

``make activity`` runs the sustained workload (``test=workload``) on the RTL with
a monitor bound into every bank (``tests/activity/bank_activity.sv``) and counts
the core cycles after reset in which each bank is asked to read, asked to
drain, and in which its macros act. A bank writes only by a drain. The macros
act at an edge exactly when the bank's enable register (``ce_q``) is set, so
that is when their clock is needed. On the RTL of release 1.0 and on the gated
RTL the run gives the same counts, 7,532 cycles a bank:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - bank
     - read
     - drain
     - macro clock needed
     - idle
   * - 0, 2, 3, 5
     - 10.5 %
     - 9.3 %
     - 19.8 %
     - 80.2 %
   * - 1, 4, 6, 7
     - 10.6 %
     - 9.3 %
     - 19.8 to 19.9 %
     - 80.1 %

The banks are evenly loaded, as the bank mapping intends: 1,490 to 1,496 macro
edges a bank, 790 to 796 reads and 698 to 700 drains. Reads and drains never
meet in one bank and cycle. The gate-level activity that the sign-off run of
release 1.0 took from its own simulation of the netlist agrees: the enable
register's input is high 19.7 to 19.8 % of the time in every bank.

Expected power
~~~~~~~~~~~~~~

The SRAM view charges 1.345 pJ for each rising and each falling transition of
the clock pin, so a macro clocked at every edge of 1.25 ns takes 2.15 mW at its
clock pin, 34.4 mW for sixteen. Record-1 splits the 117.3 mW into 64.0 mW that
the sign-off adds for the macros (4 mW each, the macro assumption of the
requirements), 37.1 mW of the SRAM view (internal 34.5 mW, nearly all of it the
clock pins, switching 0.5 mW, leakage 2.1 mW) and 16.2 mW in the standard
cells, of which the sixteen buffers that drive the macro clock pins take
0.27 mW. With each bank's gate open in 19.8 % of the edges:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - release 1.0 (mW)
     - gated, expected (mW)
   * - macros, sign-off assumption
     - 64.0
     - 64.0
   * - macro clock pins
     - 34.4
     - 6.8
   * - rest of the SRAM view
     - 2.7
     - 2.7
   * - buffers at the macro clock pins
     - 0.3
     - 0.1
   * - eight clock gates
     - 
     - below 0.1
   * - other standard cells
     - 15.9
     - 15.9
   * - total
     - 117.3
     - 89.5

The expected 89.5 mW is 10.5 mW below the goal of 100 mW. In the layout the
gates took the place of the sixteen buffers (Clock tree with the gates), and
the recorded sign-off run of the gated layout (``record-2``) gave 89.35 mW. The goal holds as
long as the macro clock is needed in at most half of the cycles, since each
percent of activity costs 0.35 mW; a workload that keeps every bank busy at
every edge gains nothing. The figure is an estimate like every SRAM figure,
since the SRAM view is typical only and carries no power model beyond its clock
pin.

Enable timing
~~~~~~~~~~~~~

The gate latches its enable while the clock is low and passes the clock while
the latched enable is high. Its enable is the bank's enable register ``ce_q``,
which is set at the edge after the read or drain is asked for and is exactly
the condition under which the macros act at the next edge. So the enable is a
register-to-gate path of one whole cycle, launched by the register's clock and
checked against the rising edge at the gate's clock pin, which the timer treats
as the setup and hold checks of the gate cell (clock gating checks), at SS and
FF like every other path. The gate is fed one buffer ahead of the bank's
registers (see below), so its clock edge comes 20 to 40 ps before theirs and
the setup check loses that much: about 1,250 - 40 - 38 - 40 (gate setup) =
1,130 ps remain for the register's clock-to-output and its wire, against about
100 ps, since the register stands beside the macros' control pins. The hold
check gains the same lead, since the enable changes only after the register's
later clock edge.

The read data register of the bank loads at the edge after the macros' read
edge (``read_q``). The macro's read data change only at its own clock edges, so
at that load either the gate is closed and the data stay, or the macros act
again and their new data come only after the edge, as in release 1.0. No
register relies on the macro holding its data past the next edge.

Resets, scan and test
~~~~~~~~~~~~~~~~~~~~~

- The enable register resets to 0, so the gates are closed at every edge in
  reset and at the first edge after it. An access asked for in the cycle in
  which the core reset arrives is dropped, as in release 1.0. The macros have
  no reset and keep their contents across a reset. The APB reset does not reach
  the banks.
- The gate's test enable is ``scan_en``, like every other clock gate in the
  block. In scan shift the gates are open and the macros are clocked at the
  shift clock, as in release 1.0, while the SRAM wrapper holds their chip and
  write enables at 0, so a shift never reads or writes a macro. The macros are
  not on the chains.
- In capture (``scan_en`` 0) the gate follows ``ce_q``, a scan flop, so a
  capture edge reaches the macros only where the loaded pattern sets it; the
  macro then reads or writes as in function mode. ``test_mode`` acts only on the
  reset paths and leaves the gates alone.
- Flush drains the buffer by ordinary drains, each of which opens its bank's
  gate.

Two assertions in the bank (``a_gate_open_for_access``,
``a_gate_closed_after_reset``) check that the gate's enable equals the access
asked for in the cycle before, and that it is closed at the first edge after a
reset, so no access meets a closed gate and no idle edge reaches the macros.

Clock tree with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM clock branches start at the gates. Each gate takes the place of the
two buffers that release 1.0 had at the bank's macro clock pins. It stands
midway between the two pins, at the band end of the bank channel, drives both
pins directly, and is fed from the input of the register leaf driver nearest
to it, as those buffers were. The macros are therefore clocked at about the
time of that leaf's registers, later by the amount that the gate is slower
than the buffer it replaces.

The gate wrapper instantiates the kit's smallest gate, which cannot drive two
macro clock pins (about 50 fF with the wire across the channel, against its
limit of 46 fF). The clock tree stage turns each SRAM gate into ICGx8DC in the
SLVT flavour of the clock buffers. At SS its delay at that load is 44 to
46 ps in the layout gate-6, against 37 to 44 ps for the buffers that it
replaces in closure-3. The gate's function and pins are those of the
wrapper's cell, and the other gates of the block keep the smallest cell.

In gate-6 the SRAM clock pins come at 290.6 to 317.2 ps at SS, and the
registers at 265.7 to 317.5 ps, so insertion is 317.5 ps and skew 51.8 ps
over every sink (clock check on the extracted layout). The gate enables have
834.8 to 934.0 ps of setup slack and 82.3 to 123.7 ps of hold slack at SS.

A later macro clock takes hold slack from the paths into the macros, which
capture at that edge, and gives it to the read path, whose data the macros
launch. The read path has about 800 ps to spare (see Timing budgets). The
macro inputs get more hold buffers (R21 of the design review).

Two other arrangements were laid out first. With the smallest gate in front
of the two buffers of release 1.0 (gate-1), the gate added a stage to the
branch, and the SRAM clock pins came at 336 to 353 ps at the tree stage and
352 to 374 ps at global route, over the cap. Fed one tree level higher
(gate-2), the gates hung on wires of 41 to 114 um from the upper tree nets,
which then slowed every register below them: 347.5 ps of insertion and
65.8 ps of skew at the tree stage, and 385.3 ps and 101.8 ps at global route.

Timing budgets
--------------

Timing is closed at SS, 0.63 V, 100 C, with 5 % OCV and 38 ps of setup
uncertainty (10 ps for hold), and hold is also met at FF. Port delays count from
the mean clock arrival at the registers, and the port registers must lie within
30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - path
     - external delay
     - internal budget (1,250 ps period)
   * - issue to its pin register
     - 563 ps
     - 1,250 - 563 - 38 - 15 (setup) = 634 ps, so a few gates and the wire
       from the west pin
   * - lane results to their pin register
     - 625 ps
     - 572 ps
   * - load returns to their pin register
     - 688 ps
     - 509 ps, over the north pins above the east strip
   * - operand and ready outputs
     - 500 ps
     - 1,250 - 500 - 38 = 712 ps from the output flop's clock to the pin
   * - APB in and out
     - 5 ns
     - about 4.9 ns against ``pclk``

Inside the core:

- TG is the critical stage. The compare, victim choice, fill grant and
  allocation must finish in one cycle so that back-to-back instructions see each
  other's allocations. They are built as flat one-hot AND-OR terms and an age
  matrix, about 25 gate levels, and every stage output is registered.
- BR has the macro's 240 ps, the wire to the channel mouth and the register
  setup, with about 800 ps to spare. Figures that rest on the SRAM model are
  estimates, because its view is typical only.
- XB selects among 15 sources over up to 360 um of wire and is expected to fit
  in about 500 ps.
- Crossings are bounded to one core period by ``set_max_delay``.

In the placements at twelve entries so far, with ideal clocks, the worst setup
slack at SS stayed between +160 ps and +240 ps, with the worst paths inside
``u_tag`` (the result ready flops) and from ``u_tag`` to ``u_wbb``, so the stages
have room for the clock tree and routing.

LVT is used throughout. SLVT cells are barred in synthesis and allowed only in
timing repair, which keeps them far below the limit of 25 % of the cell count
(under 3 % after placement).

Technology set-up
-----------------

A script generates the technology set-up from the installed kit at build time:
layer tracks, the dont-use, clock, hold and filler cell lists, the per-layer RC
used before routing, and the stage margins. It only tightens or removes, so the
kit's decks still apply. Its records must show that the pre-route RC is within
5 % of the extracted per-unit-length values on M2 to M7, that setup WNS after
global routing is within 30 ps of the extracted figure, and that each stage's
worst setup slack less its margin (after placement, clock tree and global
routing) is within 25 ps of the routed, extracted result. The next blocks
inherit the set-up unchanged.

- Tracks on M1 to M7 follow the kit's grid as the technology LEF gives it.
- The pre-route RC per layer is fitted to the kit's extraction rules for M2 to
  M7, and M8 and M9 get the resistance of those rules, so that the power
  analysis runs.
- The dont-use list adds to the kit's own: ``DFFHQx4`` and ``DFFLQx4``, which
  have no scan twin, ``DFFASRHQNx1`` and the latches.
- Two cells stay on the kit's dont-use list although the layout holds them,
  because they are placed by name and no tool should choose them. The clock
  gate ``ICGx1_ASAP7_75t_L`` is instantiated in the RTL, and a resized or added
  gate would move the balance points of the tree. The scan flop
  ``SDFHx1_ASAP7_75t_L`` is swapped in for every flop after the floorplan.
  Synthesis warns about the barred clock gate, and the set-up script stops if
  either cell is missing or no longer barred.
- Clock buffers are the SLVT ``BUFx4`` to ``BUFx12``. With the SRAM clock pins
  on the register tree, an LVT tree reached about 370 ps of insertion against
  the 350 ps cap, and the SLVT tree about 305 ps. The hold buffer is the LVT
  ``BUFx2``, and the fillers are a subset of the kit's LVT fill and decap cells.

The stage margins are the setup slack we expect to lose from the end of each
stage to the routed, extracted result, and are used as that stage's repair
margin. Each is the middle of the range of its loss over the routed layouts
built while it was fitted, two seeds of the placer for each trial, because
the placement figure is what the placement repair reaches and moved by 92 ps
between layouts of one flow. Global routes estimate long nets slower than they
route, so that stage gains slack at extraction and its margin is negative. Its
repair still aims at 0, because a negative repair margin ends the repair
early. Before the fit, the flow was changed so that the stage figures follow
the routed result: a clock model before the tree, a tree-stage repair that
keeps placement's sizing, and a global-route repair on constraints read after
its wires are estimated (Crailsheim-RFC flow notes, Repairs after placement).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - setup margin (ps)
     - loss over the layouts of the fit (ps)
   * - placement
     - 72
     - 44.6 to 99.6
   * - clock tree
     - 14
     - 1.4 to 27.3
   * - global routing
     - -20
     - -38.6 to -0.5

The hold margin is 10 ps at every stage. It must cover the difference between
the flow's routed hold slack and the sign-off figure, which was 4.0 ps on the
frozen layout (+10.8 ps in the flow against +6.8 ps at sign-off, both at FF).
The remaining 6 ps are kept for the chip, whose flat timing reads hold inside a
block a few picoseconds worse than the block alone.

Compact derivative
------------------

The chip floorplan offers a derivative a slot of 210.0 um by 252.0 um (52,920
um2), 19.6 % under the die of release 1.2. The derivative, level
``rfc-compact``, holds revision 3 from release 1.5 (revision 2 in release
1.4). It keeps the ports and their edges, the port budgets, clocks, modes,
scan with 17 chains, the SRAM clock gates and the technology set-up, and takes
the function and the shift constraints of revision 3. Only the floorplan and
the flow settings that follow from it are its own. The floorplan script and the checks take these as
parameters, and the base's values stay their defaults.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - parameter
     - base
     - derivative
   * - outline
     - fixed core, 232.146 x 278.64 um
     - largest core in the slot
   * - bank channel
     - 12 um
     - 10 um
   * - east strip, at least
     - 30 um
     - 25 um
   * - north pins west of the strip, at most
     - 0
     - 16 um
   * - placed utilization, at most
     - 0.60
     - 0.72
   * - starting utilization
     - 0.46 to 0.50
     - 0.58 to 0.62
   * - placement density
     - 0.60
     - 0.60
   * - buffers on port nets held through the repairs
     - no
     - yes
   * - padding of each cell side in global placement
     - 0
     - 2 sites

Outline
~~~~~~~

The die edge lies 1.08 um outside the core, as in the base. The largest core on
the placement grid inside the slot is
``floor((210.0 - 2.16) / 0.054) = 3,848`` sites (207.792 um) by
``floor((252.0 - 2.16) / 0.270) = 925`` rows (249.75 um). The die is then
209.952 um by 251.91 um (52,889 um2, 1.200:1). The synthesis of the patched
copies gives 8,016 um2 of standard cells counted as scan flops, the taps
557 um2 and the macros 22,472 um2, a starting utilization of

``(8,016 + 557 + 22,472) um2 / 51,896 um2 = 59.8 %``

against 48 % in the base. The tap area is the script's estimate for the
outline. The layout holds 264 um2 of taps, so the figure errs on the safe
side. The placed utilization may rise by the same 12 points as the base's
limit allows, to 72 %.

Banks, channels and the band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks keep their order, rows, orientations and pin edges. The two rows of
macros take ``2 x 84 = 168 um`` of the height, so the logic band is 81.72 um
tall (110.6 um in the base). Four banks and the 6 um clock gap do not fit the
width with 12 um channels and a 30 um east strip
(``4 x (2 x 16.72 + 12) + 6 + 30 = 217.8 um`` against 207.79 um). We use the
narrowest channel of the plan, 10 um, which leaves an east strip of 27.72 um.
In the generated floorplan the south row ends at x = 181.15 um (three banks of
43.52 um, the last of 43.45 um and the gap of 6.12 um from the core edge at
1.08 um), so the strip is ``208.87 - 181.15 = 27.72 um``. The north row has no
clock gap and ends 6.05 um further west.

In the routed layout of release 1.2 (``margin-11``), the most vertical wires
through a channel, counted at the middle of the macro row, were 86 on M5, 82 on
M3 and 56 on M7 (bank 7). A 10 um channel holds 208 M5, 277 M3 and 156 M7
tracks, of which its two M5 strap pairs take 20, so the narrowest channel
keeps more than half its tracks free. The cells in the east strip of that
layout took 1,865 um2 over 12,250 um2 (15 %),
and the band west of x = 60 um held almost none, so the narrower strip and the
lower band take area that release 1.2 left empty.

Wires across the band
~~~~~~~~~~~~~~~~~~~~~

The crossbar's terms and the three operand read ports run east along the
band. In ``margin-11`` the busiest vertical cut (x = 150 um) crossed 1,310
wires on M4, 1,056 on M6 and 795 on M2 inside the band, and 895 on M6 over the
macro rows, where M4 is blocked. Across the derivative's band and macro rows:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - layer, region
     - tracks
     - wires in ``margin-11``
     - use
   * - M4, band
     - 1,702
     - 1,310
     - 77 %
   * - M6, band (straps take 15.6 %)
     - 1,078
     - 1,056
     - 98 %
   * - M6, over the macro rows
     - 2,201
     - 895
     - 41 %
   * - M2, band (one track a row is the rail)
     - 1,816
     - 795
     - 44 %
   * - M4 and M6 together
     - 4,981
     - 3,261
     - 65 %

M6 inside the band is full at the old wire count, so about 300 wires must move
to M6 over the macro rows or to M4. The layers together keep a third of their
tracks free, and global routing must show no overflow before detailed routing
starts.

Pins
~~~~

Names and edges stay. The pin order of the east edge stays in lane order, and
the places change:

.. list-table::
   :header-rows: 1
   :widths: 15 10 15 30 30

   * - edge
     - pins
     - layer
     - derivative
     - base
   * - east
     - 1,049
     - M4
     - 0.192 um (every fourth track), y 25.4 to 226.6 um
     - 0.24 um over 252 um
   * - north
     - 269
     - M5
     - 0.144 um (every third track), x 167.7 to 206.3 um
     - 0.144 um over the strip
   * - south
     - 121
     - M5
     - 0.192 um, x 183.7 to 206.4 um, clocks in the gap
     - 0.336 um
   * - west
     - 38
     - M4
     - 1.92 um within the band
     - 

The east edge offers ``249.75 - 4 = 245.75 um`` between its corner keep-outs,
0.234 um a pin, and pins stand on M4 tracks (0.048 um), so the pitch is
0.192 um. Three free tracks remain between pins for their escape. The north
pins at the base's pitch need 38.7 um, so they reach 13.4 um west of the strip,
over the east end of bank 3's high macro. Their wires cross that macro on M5,
which it does not block. The load return registers sit by the tag unit, as in
the base, 200 to 250 um of wire from the north pins, and the first placement
met the budget of 509 ps with +216 ps to spare. Some north and south pins lie
closer to an M5 strap than a signal wire may run (R32 of the plan review), so
their wires leave with a jog, which the router must show without a violation.

Power grid
~~~~~~~~~~

The strap plan is the base's, and the script derives it again for the new
outline. The macros' current density (4.07 uA/um2) is still the worst, so every
strap term is unchanged. The same cell power on the smaller area between the
macros raises the logic density from 0.81 to 1.17 uA/um2, which moves only the
rail terms. The estimate is 4.33 mV (0.62 % of 0.70 V) with the M8 and M9
mesh at 16.2 um, against 4.28 mV in the base. At the west corners of banks 0
and 4 the outer M5 strap serves 6.65 um of the macro and the VDD M8 line runs
12.15 um to the core edge without an M9 feed, which gives 5.15 mV there (R31
of the plan review), still under the design target of 5.25 mV and far under the
block's share of 10.5 mV. The sign-off drop analysis judges the layout.

Clock tree
~~~~~~~~~~

The clock pins stay in the gap between banks 5 and 6 (x 88.1 to 94.2 um). The
SRAM clock pins of bank 0 lie about 240 um of wire from them, against 261 um in
the base. The farthest registers are the load return registers in the
north-east corner of the east strip, about 354 um away (126 um of trunk, 110 um
of spine east and 117 um up the strip). At the base's segment delays that is
about 343 ps against the cap of 350 ps (R30 of the plan review), so the
insertion over every sink must be read on the extracted layout. The first tree
gave 311 ps.

Placement and hold
~~~~~~~~~~~~~~~~~~

The placement density stays at 0.60. The cells take about 30 % of the free
area, and the first placement was judged on its congestion before any change.
With revision 3 the middle of the band was twice as congested as with
revision 2, and the global routes cost its worst paths 84 ps, so global
placement pads each cell by two sites on either side (run record Release
1.5).
The repairs after placement hold the buffers on port nets, the scan ports
aside, because sign-off requires a buffer between each port and its logic
and the setup repair removed one on the first layout. Hold repair should add
about as many buffers as in the base (3,663 in ``margin-11``), since the SRAM
inputs, the scan paths and the clock structure are the same. The layouts of
the derivative took 4,456 and 4,837, most of the difference on short register
paths and at the input ports (run record Release 1.4), and the padded layout
of revision 3 took 6,181.

Model checking
--------------

The cache protocol (cache, write-back buffer and banks) is checked in Murphi,
once at message level and once as this pipeline, cycle by cycle, with its
stalls and bypasses. ``make model`` runs the models outside CI. The cycle-level
rules in this document (lookup timing, conflict rounds, fill, fill bypass and
cancel, victim choice, result ready, buffer and flush) were fixed while the
models were written, and the latency rule and the rule on a result's earliest
return came from working cases through the pipeline model.

The message-level model keeps three registers, two cache entries, two buffer
entries, two operand reads and two fills in flight, one result in flight and
one bit of data. A bank request takes effect in the step that issues it and
only the reply is delayed, which is exact for a single-ported bank that serves
requests in order. Bank conflicts and timing are therefore left to the pipeline
model. A message that a state does not expect is an error. The model checks
these properties:

- at most one cache line and at most one live buffer entry per register,
- the first copy that a lookup finds holds the newest value,
- a clean or filling line has no newer copy elsewhere,
- a live fill matches its line, and a forward reads the entry it was given,
- the protocol can always return to idle (no deadlock).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - model
     - states
     - result
   * - message level
     - 1,270,800
     - no error, 68 s on four threads, liveness included

Each property was seen to fail on an injected fault, switched by a constant
that is false in the real model:

- without the fill cancel, "a live fill matches its line" fails after 60 states,
- a drain before its data has arrived (R6 of the plan review) breaks "the first
  copy found holds the newest value",
- a drain that frees an entry still held by a forward breaks the forward
  check.

The model also showed that under the scheduler contract a result never hits an
entry whose fill is pending, since the fill's reader is still in flight. The
cancel is needed only for a result that takes a pending entry as its victim.

The pipeline model follows the plan's rules cycle by cycle. Its data is one
bit per stored copy that says whether the copy holds the newest value of its
register. A result marks every stored copy of its register old, and every
operand must read a new copy. This is exact under the scheduler contract,
because no read or fill of a register is in flight when a result to it is
accepted. It also asserts that a waiter never reaches XB before its fill lands,
that a lookup in the cycle before a fill lands needs no bypass, and that at
most one dirty victim is read per cycle.

With every input free (four registers, three entries, two buffer entries, two
source slots, both result ports free) the first version of the model had not
finished after 25 minutes (over 60 million states, no error), so it is cut
down. It fails without the fill cancel and without the fill bypass. The model
also showed that a result master that drops valid in exactly the cycles where
its ready is 1 can be starved when both result ports contend, which is why the
interface requires held result valid. Reset, APB, the counters and the
crossing are not modelled.

The model follows the write-back buffer as built: three buffer entries,
one drain for each of its two banks, drains straight from the victim read
port, drained and retired entries hidden from lookups, the retire on a result
miss, the ready rule with the victim port token, and the turn order and the
lane count of revision 2. It runs at two sizes, each past the five-minute
limit (about 8 minutes on four threads). Its sizes, results and what its cut
leaves out, with the assertions and runs that cover that, are in the design
review (Write-back buffer as built). Hit data read in the last round's BA cycle and
the fill identified by its entry number are not modelled; the RTL's own
assertions and the testbench cover them.
