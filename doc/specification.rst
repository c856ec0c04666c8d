RCC specification
=================

Design
------

The retransmission context cache (RCC) keeps the send-side retransmission
state of the queue pairs (QPs) of one transport pipeline of an 800 Gb/s RDMA
NIC. The NIC carries two RCCs, one per pipeline. In each cycle the RCC can take
one ACK/NAK event and one transmit event, update the context of the QP that
each one names, and issue retransmit requests. Contexts that are not cached
live in context memory, which is reached through a credit-based port to DMA.

The block is built in ASAP7 at 800 MHz. The top level ``rcc`` holds four
copies of one hardened partition, ``rcc_slice``, and a spine of its own logic
and macros between them.

An event enters at the west edge, is steered by its QPN to one of the four
slices and is applied there to the QP's cached context. A hit that calls for
a retransmission leaves the slice as a request and goes out on ``rtx_data``.
A miss leaves the slice as a miss record, is parked in the top's miss queue
and is replayed into the slice once the fill and evict engine has fetched the
context through the context memory port at the east edge. Boundaries of
messages that do not fit in the cached line are spilled to a ring in context
memory and brought back by refill, or by the rewind engine when a NAK points
into them. A 512-bit receive bus of the other direction passes through the
spine from west to east and has no logical tie to the cache.

The port formats, the register map and the outcome of colliding requests are
given in the Interface document. This document gives the structure, the sizes
and the rules that the RTL and the testbench must both follow.

Levels and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 44

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - slice
     - ``rcc_slice``
     - ``u_slice0`` to ``u_slice3``
     - 24,000 each
     - tag (``fakeram7_128x64``), context banks 0 and 1 and boundary banks
       0 and 1 (``fakeram_256x128``)
   * - top
     - ``rcc``
     - one
     - 16,000 own
     - miss queue (``fakeregfile_128x64``), segment buffers 0 and 1
       (``fakeram_256x64``)

The design therefore has 112,000 cells and 23 macros, counted as placed.

The sizing parameter is ``COALESCE_DEPTH``, the number of ACK coalescing
window entries in a slice. It is planned at 8 and accepted from 4 to 16. It is
a package constant because a hardened partition is instantiated without
parameter overrides. Cells are counted after the first synthesis and again on
the placed and repaired netlist, and the parameter is set against the placed
count. If the count is still off with the parameter at either end of its
range, the planned size in this section is corrected. No logic is added or
removed to reach a count.

Hold repair adds cells after placement, mostly at the about 2,800 data,
address and control inputs of the 23 macros (each needs 50 ps of hold) and on
scan paths between slices. Because macro hold is met with delay cells rather
than strings of buffers, about one cell per macro input is expected. The
measured share is entered in the table below once the first placed and
repaired netlist exists.

.. list-table::
   :header-rows: 1

   * - Count
     - Slice
     - Top (own)
     - Total
   * - Synthesis
     - not measured yet
     - not measured yet
     - not measured yet
   * - Placed and repaired
     - not measured yet
     - not measured yet
     - not measured yet
   * - Hold repair share
     - not measured yet
     - not measured yet
     - not measured yet

Each macro sits behind a wrapper (``rcc_sram_*``) that contains its MBIST
collar, each clock gate is an ``rcc_clock_gate`` (``ICGx1_ASAP7_75t_R`` with
its test enable), and each synchronizer is an ``rcc_sync_2ff``,
``rcc_reset_sync`` or ``rcc_cfg_sync``. The macros have only a typical timing
view, so the figures that rest on them are estimates.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 1.25 ns (10 ns in shift)
     - slices and the units of the top not listed below
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and configuration registers (top only)
   * - ``tck``
     - 40 ns, asynchronous to ``clk``
     - TAP controller, segment-select network, test data registers (top
       only)

Each clock has an active-low reset: ``rst_n`` for ``clk``, ``presetn`` for
``pclk`` and ``trst_n`` for ``tck``. ``rst_n`` and ``presetn`` are asserted
asynchronously and released through a reset synchronizer. All other flops of
those domains have a synchronous reset or none, because ASAP7 scan flops have
no reset pin and this keeps all flops but the synchronizers scannable. A
slice receives the raw ``rst_n`` from the top and synchronizes it locally.
With ``test_mode`` at 1 the synchronizers are bypassed and the domain reset
comes from the pin.

IEEE 1149.1 requires ``trst_n`` to reset the TAP asynchronously, so the TAP
controller, its instruction register, the segment-insertion bits and the
MBIST start bits are asynchronously reset flops on ``trst_n``.

Both groups are kept out of the scan chains. The TAP domain is left out
because its flops need the asynchronous ``trst_n`` that scan flops lack, and
because shifting it would change the instruction and the start bits while the
chains are being loaded. The reset synchronizers are left out because their
first stage samples an asynchronous reset, and a scanned synchronizer would
let shift data reset its domain in the middle of a load.

Initialization
~~~~~~~~~~~~~~

The SRAM contents are not reset. After each release of ``rst_n``, and after
each MBIST run ends or is aborted, each slice writes zero to its 128 tag
words, one per cycle, and then raises ``init_done``. While any slice or the
top is not done, and while any MBIST controller runs, the top keeps
``ack_ready`` and ``tx_ready`` low and the timer sweeps off. The context
memory port runs its restart handshake after the same events. No port
accepts a transfer while the logic behind it is in reset or initializing.

What each reset alone does, seen from the ports, is given in the Interface
document under Resets.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` 800 MHz, ``pclk`` 100 MHz, ``tck`` 25 MHz, all asynchronous
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - all scanned clocks driven from their pins at 100 MHz, in phase
   * - ``mbist``
     - ``test_mode`` = 0, controllers started through the TAP
     - as in ``func``, controllers run on ``clk``

Each mode has its own SDC at each level. Uncertainty is 40 ps for setup and
10 ps for hold in all modes. Timing is closed at the SS corner (0.63 V,
100 C) and checked at TT and FF.

In ``func`` and ``mbist``, paths between the three clocks carry a
``set_max_delay`` of 1.25 ns and ``set_false_path -hold``. Each such path
ends in a synchronizer. In ``shift`` the tester drives the scanned clocks in
phase, so they are timed as one synchronous group with no crossing
exceptions, and the lockup latches are checked for setup and hold.

Configuration moves from ``pclk`` to ``clk`` as one set through a
free-running request and acknowledge handshake (``rcc_cfg_sync``). Each
completed transfer starts the next, so the ``clk`` copy follows the ``pclk``
registers within a few cycles after any write and after either reset. MBIST
start levels cross from ``tck`` to ``clk``, and MBIST status and the sticky
status bits cross back, as held levels through two-flop synchronizers.

Slice
-----

Lookup
~~~~~~

A slice caches 512 contexts in 128 sets of 4 ways. The slice and the set are
taken from the QPN by an XOR fold and the tag is the upper 15 bits of the
QPN, so that slice, set and tag give back the QPN:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - slice
     - ``qpn[1:0] ^ qpn[10:9]``
   * - set
     - ``qpn[8:2] ^ qpn[17:11]``
   * - tag
     - ``qpn[23:9]``

A tag word holds the four ways' tags and valid bits (4 x 16 = 64 bits). Set
bit 6 chooses bank half 0 or 1, and a line's bank address is
``{set[5:0], way}``. An operation reads and writes the context line and
the boundary line at the same address in the two banks of its half.
Replacement state (LRU) is held in flops.

Inputs and scheduling
~~~~~~~~~~~~~~~~~~~~~

Transmit events enter an 8-entry transmit FIFO. ACK events enter the
coalescing window of ``COALESCE_DEPTH`` entries, where an ACK merges into a
waiting ACK of the same QP and the later cumulative PSN wins. This lets one
ACK and one transmit event enter a slice in the same cycle. A NAK bypasses
the window. A NAK or a transmit event takes the window's entry for its QP
with it. The combined operation applies the window's ACK after a transmit
event and ahead of a NAK.

The pipeline takes one operation per cycle. Sources are chosen in this
priority order: replay, fill, NAK, transmit FIFO, window, timer sweep. The
window and the sweep are each granted a slot at least once in 8 cycles,
so neither is starved by a steady transmit stream.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - choose the operation, reserve the credits for the records that it can
       emit, form set and tag, present the tag address
   * - S1
     - take the tag word from the macro or the tag bypass, compare four
       ways, choose the hit way or the victim, present both bank addresses
       through the MBIST collar unless the read is skipped
   * - S2
     - register the bank macro outputs
   * - S3
     - forward the newest copy of both lines, apply the update, form the
       request, miss, spill, refill, rewind or evict record
   * - S4
     - hold the result, write changed lines into the bank's write buffer,
       push records to the top
   * - S5, S6
     - hold the result for forwarding only

The S1 path from the tag macro to the bank address passes the collar mux, so
it is the slice's critical path. It is kept to one macro, one compare and one
mux level.

Forwarding
~~~~~~~~~~

Forwarding takes one cycle. The S4 register feeds the input mux of S3
directly, so an operation on the same line as the one ahead of it does not
stall. Each operation's S3 result for both of its lines stays a forwarding
source through S4, S5 and S6, whether the line changed or not. When several
sources hold the line, S3 takes the first in this order:

.. list-table::
   :header-rows: 1

   * - Rank
     - Source
     - Holds
   * - 1
     - S3 feedback (S4 register)
     - the operation one cycle ahead
   * - 2
     - S5
     - the operation two cycles ahead
   * - 3
     - S6
     - the operation three cycles ahead
   * - 4
     - write buffer
     - merged writes not yet drained, one entry per line
   * - 5
     - last two drained writes
     - writes that reached the bank after this operation's read
   * - 6
     - S2
     - the bank read

Bank access and write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single-ported, so a read-modify-write of a distinct line needs
two accesses. S1 therefore skips the bank read when the line is in S2, S3 or
S4 or in the write buffer. An operation whose read is skipped reaches S3 at
most three cycles behind the operation that holds its line, which is within
reach of S4, S5 and S6.

Each bank has a write buffer of four entries with these rules:

* A write to a line that already has an entry merges into that entry.
* Only changed lines are written.
* Reads win the bank port, and writes drain in cycles without a read.
* S0 issues an operation only when the buffer of its bank has room for all
  writes that the operations in S1 to S4 and the new one can still add.

A hot QP therefore runs at one operation per cycle. Distinct lines of one
bank half need a read and a write each, so they run at up to 0.5 operations
per cycle. Traffic hashed over many QPs brings about 0.5 events per cycle to a
slice and about 0.25 to 0.3 operations per cycle to each bank half, which the
port serves with room to drain.

Context updates
~~~~~~~~~~~~~~~

PSNs are compared modulo 2\ :sup:`24` and times modulo 2\ :sup:`16`. "Before"
means earlier in that order. A QP has messages outstanding while ``snd_una``
differs from ``snd_nxt``. The oldest outstanding message is cached boundary
slot 0, or the first spilled boundary when no boundary is cached. An error QP
(``error`` = 1) is left unchanged by later events.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Event
     - Update
   * - transmit (WQE ``w``, last PSN ``e``)
     - The message starts at ``snd_nxt``. If fewer than four boundaries are
       cached and ``spill_count`` is 0, ``{w, e}`` is appended as the next
       slot (and ``msg_start`` is set to the message start when the line held
       none). Otherwise the boundary is spilled at ring index
       ``spill_head + spill_count`` (modulo 32) and ``spill_count`` is
       incremented. Then ``snd_nxt`` becomes ``e + 1``, ``last_wqe`` becomes
       ``w``, and an unarmed timer is armed with ``deadline`` = now +
       TIMEOUT.
   * - ACK (PSN ``p``)
     - An ACK with ``p`` before or equal to ``snd_una`` is stale and changes
       nothing. An ACK with ``p`` beyond ``snd_nxt`` is dropped. Otherwise
       ``snd_una`` becomes ``p``, ``retry`` becomes 0, and the cached
       boundaries whose end PSN is before ``p`` are retired (the rest move
       down to slot 0). When any is retired, ``msg_start`` becomes the last
       retired end PSN plus 1. If nothing is left outstanding the timer is
       disarmed, else ``deadline`` = now + TIMEOUT.
   * - NAK (PSN ``p``)
     - A NAK with ``p`` before ``snd_una`` or beyond ``snd_nxt`` is dropped.
       Otherwise the ACK part for ``p`` is applied first. If messages are
       still outstanding, ``retry`` is incremented and ``deadline`` = now +
       TIMEOUT. If ``retry`` now exceeds RETRY_MAX, an ``RQ_ERROR`` request
       is issued, ``error`` is set and the timer is disarmed. Else, if a
       boundary is cached, an ``RQ_NAK`` request is issued for ``p``, with
       slot 0's WQE index and ``offset`` = ``p - msg_start``. Else a rewind
       record is emitted and the rewind engine issues the request.
   * - timeout (sweep or ``EV_TIMEOUT``)
     - Only an armed line whose deadline is reached is changed. ``retry`` is
       incremented and ``deadline`` = now + TIMEOUT. If ``retry`` exceeds
       RETRY_MAX, an ``RQ_ERROR`` request is issued, ``error`` is set and
       the timer is disarmed. Else an ``RQ_TIMEOUT`` request is issued for
       ``snd_una`` in the same way as a NAK, through the rewind engine when
       no boundary is cached.

After an update, a line with fewer than four cached boundaries, a nonzero
``spill_count`` and no refill pending emits a refill record and sets
``refill_pending``, whichever operation made it so.

Misses, MSHRs and the replay lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses are parked only by the slice, so the parked events of a QP are in the
slice's own order. A slice has 8 MSHRs (``MSHR_DEPTH``). At S3 an event whose
QP misses becomes a miss record. If an MSHR already holds the QP, its count
is incremented and the record carries ``miss_first`` = 0 and that MSHR's
index. Otherwise an MSHR is allocated and the record carries ``miss_first`` =
1. S0 issues an event operation only while the free MSHRs outnumber the event
operations in S1 to S3, so allocation never fails.

When the fill has installed the line, the MSHR records its set and way and
becomes the line's replay lock. An event that hits a locked line is parked
too, and the count is incremented. Each replayed event decrements the count.
At zero the MSHR is freed and the line unlocks. The top replays the QP's list
in order until it is empty, so the parked events of a QP are applied, in
order, before any later event of that QP.

Fill and tag bypass
~~~~~~~~~~~~~~~~~~~

The tag word holds all four ways of a set, so a fill is a read-modify-write
of it. A fill takes two S0 slots, one to read the tag word and one to write
it. Each operation behind it compares against the newest tag word of its
set through the tag bypass. An event of the victim QP right behind the fill
therefore misses and is parked.

The victim is chosen among ways that are neither locked nor waiting for a
refill, first among those without an armed timer and then among the rest, by
LRU within the candidates. When no way qualifies, the slice keeps the fill and
issues it again after a locked line unlocks. The fill reads its victim's
lines through the same forwarding as any operation, so the evict records
carry all earlier updates. Because a line waiting for a refill is not
evicted, a refill or rewind answer always finds its QP still cached.

Boundaries, spills and refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary line holds the four oldest outstanding messages, which is where
a go-back-N NAK points. ``spill_count`` in the context line counts the
boundaries spilled to the QP's ring in context memory (32 entries, from
``spill_head``). While it is not zero each new boundary spills too, so the
cached four stay the oldest. A QP may have at most 36 messages outstanding.
A transmit event beyond that sets STATUS.spill_overflow and its boundary is
not kept.

A refill record asks the top for as many boundaries as there are free slots,
starting at ``spill_head``. The answer arrives as an ``FB_REFILL`` beat. The
slice installs the boundaries that are not yet acknowledged, skips the
acknowledged ones, reduces ``spill_count`` and advances ``spill_head`` for
each boundary it takes or skips, moves ``msg_start`` past each skipped one,
and clears ``refill_pending``. A cumulative
ACK that passes the cached four therefore costs one or more refills that skip
what it acknowledged, and never installs a retired message.

Timers
~~~~~~

The time base counts ``clk`` cycles divided by TICK_DIV + 1 and is broadcast
to the slices as ``time_now``. Each slice sweeps its 512 lines, one line per
sweep slot, while CTRL.sweep_enable is 1. A sweep operation on an armed line
whose deadline is reached applies the timeout update above. A pass takes 512
cycles when the slice is otherwise idle and at most 4,096 cycles under full
load. Because deadlines are compared modulo 2\ :sup:`16`, TIMEOUT plus the
pass time in ticks must stay below 32,768 ticks.

Record credits
~~~~~~~~~~~~~~

The record paths from a slice to the top (requests, miss records and memory
records) are credit-based. An operation reserves at S0 a credit for each
record that it can emit, so a slice neither drops a record nor waits at
S4. An evict needs two memory credits, reserved together. The start credits
are given with the slice ports in the Interface document.

Top
---

The spine holds these units, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - Ingress and steering
     - skid registers for ACK and transmit events, slice choice, timeout
       injection, a second register stage toward the east slices, throttle
       of ``ack_ready`` and ``tx_ready``
   * - Request arbiter
     - round robin over the four slices and the rewind engine, ``rtx`` skid
       register
   * - Receive bus stage 1
     - 521 flops near the west pins, loaded when ``valid`` is 1
   * - Miss queue
     - flop FIFO taking up to four miss records per cycle into the 128x64
       1R1W macro, with a linked list per pending fill in flops
   * - Fill and evict engine
     - pending-fill table keyed by slice and MSHR, context and boundary line
       reads, install and replay beats, victim write-back, evicted-armed
       table with its overflow ring
   * - Spill collector
     - four entries that gather spilled boundaries into masked ring writes
   * - Rewind engine
     - loads a spill ring into a segment buffer, finds the message holding
       the PSN, issues the request, returns the freed slots
   * - Context memory port
     - request and response registers at the east pins, credit counters,
       restart handshake
   * - Receive bus stage 2
     - 521 flops near the east pins, loaded when ``valid`` is 1
   * - Configuration
     - APB slave and registers in ``pclk``, handshake into ``clk``, time base
   * - Test
     - TAP, segment-select network, top MBIST controller

Ingress throttle
~~~~~~~~~~~~~~~~

No slice ever waits for the miss queue, so the miss queue must have room for
all events that could still become a miss record. Ingress keeps
``ack_ready`` and ``tx_ready`` low while the free entries of the miss queue
are fewer than the sum of three terms: the events held in the slices (each
slice reports ``held_events``), the events in the top's skid, steering and
east registers, and a margin of 12 for events admitted while the registered
sum catches up (two per cycle over four register stages, plus one timeout).

With ``COALESCE_DEPTH`` at 8 a slice holds at most 8 transmit FIFO entries, 8
window entries and about 6 events in its input registers and S0 to S3, which
is 22. Four slices hold 88, the top's stages at most 17, and with the margin
the demand is at most 117 of the 128 entries. An empty miss queue therefore
never throttles a full load. At ``COALESCE_DEPTH`` 16 the worst case is 149,
so the ports can be throttled with a nearly empty queue while all four
slices are full, which costs throughput but not correctness.

Fill, evict and the evicted-armed table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a miss record with ``miss_first`` = 1 the engine reads the context and
boundary lines of the QP, after any write of that QP's lines still waiting
to be sent. The install sends the two
lines as ``FB_INSTALL_CTX`` and ``FB_INSTALL_BND`` beats, and the parked
events follow as ``FB_REPLAY`` beats in the order parked.

Evict records are written to context memory. When the evicted context is
armed, its QPN and deadline go into the evicted-armed table of 16 entries,
which keeps the earliest deadlines. An entry that does not fit, because the
table is full and its deadline is later than all entries or because an
earlier deadline displaced it, is appended to an overflow ring of 4,096
entries in context memory. The top reads entries back from the ring as the
table frees. Evicted armed QPs therefore never block a fill. Only a full
overflow ring stalls the fills that would evict an armed line. This residual
limit needs more than 4,112 evicted armed QPs at once.

The table is swept against the time base. An expired entry is removed and the
top injects an ``EV_TIMEOUT`` event for its QP through ingress steering. The
slice handles it like a sweep expiry, so a request is issued only if the
context, fetched again if needed, is still armed and its deadline is
reached.

Spill collector
~~~~~~~~~~~~~~~

Spill records go to a collector of four entries, each holding a QPN, a ring
word and up to four boundaries with a valid mask. Spills to the same word
merge. A full word, or the least recently used entry when a new word needs
room, is written as one masked write. Refill and rewind check the collector
before reading memory and take its lanes over the memory data. A streaming
QP then costs one context memory write per four spilled boundaries rather
than one per boundary.

Rewind
~~~~~~

A rewind record carries the QPN, the ring position, the PSN, the retry count,
the request kind and ``msg_start``. The engine loads the ring words into one
of the two segment buffers, walks the boundaries from ``spill_head`` to find
the message that holds the PSN, and issues the request through the request
arbiter with that message's WQE index and offset. It then returns an
``FB_REFILL`` beat with the boundaries from that message on, which the slice
installs by the refill rules. Two segment buffers let one rewind load while
the other is searched.

Ordering rules
~~~~~~~~~~~~~~

These rules hold at all times:

* The parked events of a QP are replayed, in order, before any later event of
  that QP updates its line.
* No slice ever waits for the miss queue.
* A fill read for a QP is never issued ahead of that QP's outstanding victim
  write.
* Evicted armed QPs never block a fill, except when the overflow ring is
  full.
* A refill or rewind never installs an acknowledged boundary, and events of
  the QP that arrive meanwhile are applied in order around it.

These rules, together with the slice pipeline, its tag bypass, line
forwarding and write buffers, are checked by the Murphi models before the
RTL of those units is written. Their findings and what each model leaves out
are given in the document on the Murphi models.

NAK latency
-----------

A NAK that hits a cached boundary must reach ``rtx_data`` within 11 cycles
when nothing contends. Latency is counted from the clock edge that takes the
NAK from ``ack_data`` to the edge that launches its request on ``rtx_data``.
The path has ten registers for a west slice, so nine edges separate the first
from the last.

.. list-table::
   :header-rows: 1

   * - Register
     - West slice edge
     - East slice edge
   * - ingress skid
     - 0
     - 0
   * - steering
     - 1
     - 1
   * - east stage
     - none
     - 2
   * - slice input
     - 2
     - 3
   * - S0 (tag macro address)
     - 3
     - 4
   * - S1 (bank macro address)
     - 4
     - 5
   * - S2
     - 5
     - 6
   * - S3 result (S4)
     - 6
     - 7
   * - request record (S4 out)
     - 7
     - 8
   * - arbiter
     - 8
     - 9
   * - ``rtx`` output
     - 9
     - 10

The worst case is 10 cycles for ``u_slice1`` and ``u_slice3`` against the
limit of 11. No stage may be added on this path. A NAK into a spilled message
goes through the rewind engine and is bounded by a context memory round trip
instead.

Test
----

Scan
~~~~

Scan is inserted after synthesis. Flops are swapped for ``SDFHx*`` after the
floorplan and stitched in placement order after global placement. Clock gates
are held open by ``scan_en`` on their test enable.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Inputs
     - Outputs
   * - slice k
     - 4
     - ``scan_in[3:0]``, broadcast to all four slices
     - ``scan_out[4k+3:4k]``, separate per slice
   * - top
     - 4
     - ``scan_in[7:4]``
     - ``scan_out[19:16]``

Slice outputs stay separate so that a failing copy can be identified. Chains
of one level are balanced within 5% of each other in length. A lockup latch
(``DLLx1``) ends each slice chain, because the slices are clocked from their
own roots and the mirrored slices see opposite skew to the spine. A top chain
gets a lockup latch wherever it changes clock. The TAP domain and the reset
synchronizers are not in any chain, for the reasons given under Clocks,
resets and modes.

MBIST
~~~~~

Each slice has an MBIST controller for its five macros, and the top has one
for its three. Collars are placed at the macro pins, as described in
*Tessent DFT硬件架构和物理实现要点* (Tessent DFT hardware architecture and
physical implementation), section 4.4. A controller runs March C- on all its
macros at once over 256 addresses, skipping addresses 128 to 255 of the
128-word macros, and keeps a sticky fail bit per macro. March C- has 10
operations per address, one per cycle, so a run takes 2,560 cycles plus a
3-cycle flush.

A controller starts on its synchronized start level and stops when the level
falls. While any controller runs, all functional ``clk`` state of the top and
the slices is held in reset. After the last controller stops, the tag clear
runs and the context memory port restarts.

TAP and segment-select network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP (IEEE 1149.1) has a 4-bit instruction register with BYPASS, IDCODE
and SEGSEL. Under SEGSEL the data register is a chain of five
segment-insertion bits, one each for the top and slices 0 to 3. Opening a bit
inserts its controller's test data register (start, done and fail bits) into
the chain, which follows the segment-insertion bit (SIB) scheme of
*Tessent DFT硬件架构和物理实现要点*, sections 1.3 and 4.1. Instruction
codes, bit order and the test data register layout are given in the Interface
document.

MBIST sequence length
~~~~~~~~~~~~~~~~~~~~~

The whole sequence from the TAP must read pass for all 23 macros within 50,000
core cycles. One TCK period is 32 core cycles. With all five segments open
the chain is 5 + 5 + 4 x 7 = 38 bits.

.. list-table::
   :header-rows: 1

   * - Step
     - TCK cycles
   * - reset the TAP and go to Run-Test/Idle
     - 6
   * - load SEGSEL
     - 10
   * - open the five segments (5 bits)
     - 10
   * - set all start bits (38 bits)
     - 43
   * - wait for the controllers: (2,560 + 3 + about 6 for synchronizers) /
       32, plus 2 for the status synchronizers
     - 83
   * - read done and fail, clear the start bits (38 bits)
     - 43
   * - total
     - 195

The expected length is 195 x 32 = 6,240 core cycles, and about 6,400 with
the tag clear that follows. Each extra poll of the done bits costs 43 TCK
(1,376 core cycles), so even ten extra polls give about 20,200 core cycles,
well inside the limit.

Floorplan
---------

Die and slice outline
~~~~~~~~~~~~~~~~~~~~~

A slice holds four bank macros of 16.72 x 84 um and a tag macro of 16.72 x
21.6 um, which together cover 4 x 1,404.5 + 361.2 = 5,979 um\ :sup:`2`. At
an average of about 0.15 um\ :sup:`2` per cell, 24,000 cells cover
3,600 um\ :sup:`2`. At 53% utilization (cells and macros over the core) the
slice needs (5,979 + 3,600) / 0.53 = 18,070 um\ :sup:`2`. The width is set by
the macro columns (below) at 196 um, which gives a height of 92 um and a
core of 18,032 um\ :sup:`2`. The average cell area is replaced by the first
synthesis' figure, and the outline is recomputed from it.

Two slices and a channel of at most 10 um make a row 2 x 196 + 10 = 402 um
wide. Two rows and the spine make 2 x 92 + 80 = 264 um. With a core margin
of 4 um at the sides and 5.5 um at the top and bottom, the die is 410 x 275
um (112,750 um\ :sup:`2`), a ratio of 1.49, close to 3:2.

``u_slice0`` (north-west) and ``u_slice1`` (north-east) are placed R0, and
``u_slice2`` (south-west) and ``u_slice3`` (south-east) are placed MX, so that
the pin edge of each slice faces the spine.

Macro columns
~~~~~~~~~~~~~

The four bank macros of a slice stand in two columns, bank half 0 at the west
end and half 1 at the east end, flush with the slice's north edge (before
mirroring) and with their pins toward the logic between the columns. A
bank macro has all 267 signal pins on one long edge. The outer macro of each
column faces the back of the inner one across a 15 um channel, which holds
rows for its collar and hold buffers. Rows in a gap of less than 14 um beside
a macro are blocked, so the channel must be wider than that.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - outer macro
     - 16.72
   * - collar channel
     - 15
   * - inner macro
     - 16.72
   * - column
     - 48.44, taken as 48.4
   * - logic between the columns: 196 - 2 x 48.4
     - 99.2

The tag macro is flush with the north edge in the middle, above the lookup
logic. The remaining area for cells, between the columns, in the two
channels and below the macros, leaves the cells at about a third of the
placeable area, which gives room for collars and hold repair.

The top's macros are placed in the spine: the miss queue (8.36 x 33.6 um)
near the ingress units and the two segment buffers (16.72 x 42 um each) near
the rewind engine. Together they cover 1,685 um\ :sup:`2`.

Spine
~~~~~

The spine is about 80 um high, set by the wires that run along it rather than
by area. Across its middle run the receive bus between its two stages (521
wires), the steered events to the two east slices (2 x 132), the requests
from the east slices (2 x 98), the fill beats and memory records of the two
west slices (2 x 324) and the configuration broadcast (37), about 1,670 wires
in all. The horizontal layers M4 and M6 offer 1 / 0.048 + 1 / 0.064 = 36.5
tracks per um. With 60% of them usable after power straps and vias, 1,670
wires need about 76 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Interfaces
     - Pins
   * - west, within the spine
     - ``ack_*``, ``tx_*``, ``rtx_*``, ``rxbus_in_*``, ``clk``, ``rst_n``
     - 753
   * - east, within the spine
     - ``rxbus_out_*``, ``cm_*``
     - 830
   * - north
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 35

The west and east pins fit in 80 um at 0.106 um and 0.096 um per pin, which
is two M4 tracks per pin with M6 to spare. APB crosses the north slices and
the test pins cross the south slices on M7.

A slice has 687 signal pins on its south edge (before mirroring), between the
macro columns. In 99 um that is 0.144 um per pin, three M5 tracks.

Routing and power
~~~~~~~~~~~~~~~~~

Slices route on M1 to M6 and have their supply pins on M6. The top routes on
M1 to M7. M8 and M9 carry only power. Bumps sit at a 50 um pitch on each
rail, and sign-off feeds each bump as points on the M9 straps under its 16 um
pad. Over the 410 x 275 um die that is 8 x 5 bumps per rail.

Budgets
-------

Top port budgets
~~~~~~~~~~~~~~~~

Each budgeted top port is registered right at its pin. The path inside is
the period less the external delay and the setup uncertainty, and it must
hold the pin wire, the input or output buffer and the setup or
clock-to-output of the edge register. The clock insertion delay of the edge
register adds to an input's share and comes out of an output's share.

.. list-table::
   :header-rows: 1

   * - Ports
     - External (ns)
     - Inside: 1.25 - external - 0.04 (ns)
   * - ``ack_*`` in and out
     - 0.50
     - 0.71
   * - ``tx_*`` in and out
     - 0.55
     - 0.66
   * - ``rtx_*`` out and in
     - 0.60
     - 0.61
   * - ``rxbus_*`` in and out
     - 0.56
     - 0.65
   * - ``cm_*`` in and out
     - 0.65
     - 0.56
   * - ``apb_*`` (10 ns period)
     - 4.0
     - 5.96

Port drivers are ``BUFx2_ASAP7_75t_R`` and port loads are 10 fF. Scan, TAP,
reset and clock ports carry no functional budget. The receive bus hop from
stage 1 to stage 2 is about 350 um, which at about 1.5 ps/um is 525 ps and
leaves more than 0.6 ns of the period.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each slice port is driven from or captured by a register on both sides. The
top's registers for a slice are placed in the spine opposite its pin field,
so a wire runs at most half the spine's height (40 um) plus about 80 um along
it, about 120 um. Outside the slice, a top register then needs a
clock-to-output of about 50 ps and a repeated wire of 120 x 1.5 = 180 ps,
which is 230 ps of the 450 ps given below. The remaining 220 ps cover the
setup of the top register and the skew between the top's clock tree and the
slice's own.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Value
   * - input delay, max and min
     - 0.45 ns and 0 ns
   * - output delay, max and min
     - 0.45 ns and 0 ns
   * - inside the slice: 1.25 - 0.45 - 0.04
     - 0.76 ns, at least 0.75 ns

Requests from the east slices run farther, to the request arbiter, about
240 um. At 1.5 ps/um that is 360 ps plus about 30 ps of setup, which still
fits the 450 ps outside the slice but leaves little for skew. Those arbiter
input registers are therefore placed toward the middle of the spine.

IR drop
~~~~~~~

The static IR drop limit is 3% per rail at 1.25 times the larger of the
functional load (receive bus toggling at 50%) and all MBIST running. Drop is
linear in load, so sign-off holds the drop at 1.0 times the load to
3% / 1.25 = 2.4%. The drops of the two levels add along the path from a bump
to a slice cell, so the 2.4% is shared as 1.9% for the top (bumps to the
slices' M6 supply pins) and 0.5% for a slice (its M6 pins to its cells).

Each macro is counted as active, at 4 mW for a 256x128 macro and 2 mW for a
smaller one, which covers the MBIST case. That is 16 x 4 + 4 x 2 = 72 mW in
the slices (18 mW each) and 3 x 2 = 6 mW in the top. The power of the cells
comes from the functional workload at the typical corner.

Cell mix
~~~~~~~~

Flops and the clock tree use RVT cells, and critical paths use LVT or SLVT.
SLVT cells are at most 32% of cells, and hold buffers take less than 10% of
cell area. The macros need 50 ps of hold at each input, so their clock pins
are hung on the register tree after clock tree synthesis and their hold is
met with delay cells.
