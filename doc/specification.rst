RCC specification
=================

Design
------

The retransmission context cache (RCC) keeps the send-side retransmission
state of the queue pairs (QPs) of one transport pipeline of an 800 Gb/s RDMA
NIC. The NIC carries two RCCs, one per pipeline. In each cycle the RCC can take
one ACK/NAK event and one transmit event, update the context of the QP that
each one names, and issue retransmit requests. The testbench's workload
measures that rate at a hit rate of at most 95%, with context memory
answering every read in request order, 25 cycles after the cycle in which
the read is on ``cm_req_valid``. Contexts that are not cached live in context
memory, which is reached through a credit-based port to DMA.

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
memory, and the rewind engine reads them back when a NAK or a timeout
points into them. A 512-bit receive bus of the other direction passes through the
spine from west to east and has no logical tie to the cache.

Port formats, the register map and the outcome of colliding requests are in
the RCC interface document. The rules below bind the RTL and the testbench
alike.

Levels and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 14 44

   * - Level
     - Module
     - Instances
     - Cells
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

The design has 23 macros and is specified at about 112,000 cells as placed.
Sign-off's size check accepts a synthesized count of up to 1.5 times a
level's figure, so at most 36,000 cells per slice and 24,000 for the top's
own logic. Both levels miss these counts.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Count
     - Slice
     - Top (own)
     - Total as placed
   * - Specification
     - 24,000
     - 16,000
     - about 112,000
   * - Synthesis
     - 57,850 (``make slice-synth`` on this RTL)
     - 102,730 (``make top-synth`` on this RTL)
     - not applicable
   * - Routed, on the RTL before the design repairs
     - 63,134 (run ``rcc_slice-flow-10``)
     - 168,519 with buffers, ties and hold cells, 116,847 own logic cells
       (run M)
     - 421,055 (four slices of run ``rcc_slice-flow-10`` and run M)

The sizing parameter ``COALESCE_DEPTH``, the number of ACK coalescing window
entries in a slice, cannot close a gap of this size. A window entry holds
about 82 flops (QPN, PSN, bound of ``snd_nxt``, order count and flags) with
its compare logic, so
taking the window from 8 to 4 entries saves a few thousand cells in the whole
design against a gap of more than 100,000. ``COALESCE_DEPTH`` stays at 8
(accepted from 4 to 16). It is a package constant because a hardened
partition is instantiated without parameter overrides. No logic is added or
removed to reach a count. Most of the top's own logic is in the fill and
evict engine, the miss queue's lists and the record inbox.

Hold repair adds cells after the clock tree, mostly at the about 2,800 data,
address and control inputs of the 23 macros (each needs 50 ps of hold) and on
scan paths between slices. Because macro hold is met with delay cells rather
than strings of buffers, about one cell per macro input is expected.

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
slice receives ``rst_n`` from the top and synchronizes it locally. With
``test_mode`` at 1 the synchronizers are bypassed and the domain reset comes
from the pin.

IEEE 1149.1 requires ``trst_n`` to reset the TAP asynchronously, so the TAP
controller, its instruction register, the segment-insertion bits and the
MBIST start bits are asynchronously reset flops on ``trst_n``.

Both groups are kept out of the scan chains. The TAP domain is left out
because its flops need the asynchronous ``trst_n`` that scan flops lack, and
because shifting it would change the instruction and the start bits while the
chains are being loaded. The reset synchronizers are left out because their
first stage samples an asynchronous reset, and a scanned synchronizer would
let shift data reset its domain in the middle of a load.

Clock gates
~~~~~~~~~~~

Wide registers that load rarely are clocked through ``rcc_clock_gate``,
whose enable is the register's load condition and whose test enable is
``scan_en``. In shift every gate is therefore open. A slice has 19 gates:
the two fill holding registers, the seven entries of the memory record
queue and, in each bank half, the four write buffer entries and the pair of
drained writes. In the top the gates cover
the skid and queue entries, the miss queue pointers, the fill slots, the
memory record inbox, the spill collector's three words, the armed table, the
request store of the arbiter, the request register of the context memory
port, the rewind engine's word registers and the two receive bus stages. The receive bus
stages are gated by ``valid``.

Initialization
~~~~~~~~~~~~~~

The SRAM contents are not reset. After each release of ``rst_n``, and after
each MBIST run ends or is aborted, each slice writes zero to its 128 tag
words, one per cycle, and then raises ``init_done``. The top opens
``ack_ready`` and ``tx_ready`` only when every slice is done, the context
memory restart handshake has completed, the configuration has reached ``clk``
and no MBIST controller runs. A slice starts its sweep after its own tag
clear, when none of its lines is armed yet. No port accepts a transfer while
the logic behind it is in reset or initializing. ``ack_ready`` and
``tx_ready`` fall in the same cycle in which ``rst_n`` is asserted, because
the ready flops would only clear at the next edge.

What each reset alone does, seen from the ports, is given under Resets in the
RCC interface document.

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
registers within a few cycles after any write and after either reset. The
same handshake carries the ``bad_event`` and ``spill_overflow`` events back
to the sticky STATUS bits in ``pclk``, because a two-flop synchronizer would
lose a one-cycle pulse. The ``clk`` side takes the synchronized ``presetn``
through a two-flop synchronizer of its own and clears the events it holds
while the ``pclk`` side is in reset. That reset lasts at least one ``pclk``
period (eight ``clk`` cycles), so the clearing always happens, and no event
from before the reset reaches the sticky bits after it. MBIST start levels
cross from ``tck`` to ``clk``, and MBIST status, ``init_done`` and
``mbist_active`` cross back, as held levels through two-flop synchronizers.

Done and each fail bit of an MBIST controller have synchronizers of their
own, so their order at the TAP is set by their order at the synchronizer
inputs. A controller raises done 64 ``clk`` cycles after its last fail update,
and the top's copy of a slice's fail bits lags the slice by one cycle, so
every fail bit is final at least 63 cycles (78.75 ns) before its done rises.
The skew between those bits at the synchronizer inputs is at most the 1.25 ns
bound plus the difference in ``clk`` insertion delay, well under one ``tck``
period of 40 ns. Every fail synchronizer has therefore taken its final value
at least one ``tck`` edge before the first edge at which the done
synchronizer can take 1, and a Capture-DR that reads done at 1 reads the
final fail bits.

The APB slave drives ``apb_pready`` low while ``presetn`` is low and raises
it one ``pclk`` edge after its reset synchronizer releases, which is the
third rising edge of ``pclk`` after ``presetn`` rises.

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
Replacement state (pseudo-LRU) and a copy of every line's armed bit are held
in flops. Each slice learns its own number from its ``slice_index`` port,
which it needs to rebuild a QPN from a set and a tag.

Inputs
~~~~~~

A slice takes ACK, NAK and timeout events into a 2-entry ACK FIFO and
transmit events into an 8-entry transmit FIFO. From the ACK FIFO, ACKs move
into the coalescing window of ``COALESCE_DEPTH`` entries, while NAKs and
timeouts issue from the FIFO head.

Every event taken on the ACK input carries the number of transmit events
still in the transmit FIFO at that moment, plus the number that the top
still holds for the slice and that are ordered before the event (bits 57:56
of the event, see the RCC interface document, and Ingress for the order of a
timeout). The count falls as each of them issues. A window entry, a NAK or a
timeout issues only when its count is zero. An event accepted on the ACK
port therefore takes effect after every transmit event of its slice accepted
in an earlier cycle, for all QPs of the slice. The order of events accepted
in the same cycle is free.

The window merges ACKs of one QP. An ACK merges only into the newest waiting
entry of its QP, only when that entry is not being taken in the same cycle,
and only when both wait for the same transmit events or the entry's count is
already zero. When at most two entries are free, it merges whatever the
counts, and the merged entry waits for the later count. Otherwise the ACK
takes a free entry, which becomes the QP's newest, and older waiting entries
of the QP that wait as long or not at all and whose PSN is not after the new
one are dropped. On a merge the later cumulative PSN wins. Keeping an older
entry that waits for fewer transmit events lets the transmit event that it
waits for take it along, so up to four QPs of a slice that together send an
ACK and a transmit event in every cycle keep to one operation per cycle.
Merging whatever the counts while two entries are still free leaves an entry
for an ACK whose QP has none to merge into, for example because its newest
entry is being taken.

Because an ACK after ``snd_nxt`` changes nothing, a later PSN may replace a
waiting one only when the line will take it. Each entry therefore keeps a
lower bound of its line's ``snd_nxt``. Every operation that leaves S3 with a
line gives that line's ``snd_nxt`` to the entries of its QP, and a new entry
starts from the value given in the same cycle, else from the bound of the
QP's newest entry, else with no bound. A merge or a drop takes place only
when the PSN that is kept is not after the bound, or when both PSNs are
equal. Otherwise the ACK takes an entry of its own, so each of the two ACKs
reaches the line and is applied by the rules below. An entry whose own PSN
is not after its bound fits. An ACK whose PSN is not after that of a fitting
entry of its QP, waiting or taken, is accepted and dropped.

An ACK is flagged as sent when its PSN is not after the last PSN plus 1 of a
transmit event of its QP that is applied before it. Two records give such
transmit events:

* The ingress keeps the last transmit event taken on the transmit port and
  flags an ACK of its QP taken in a later cycle (bit 58 of the ACK-port
  event).
* Each slice keeps the newest transmit event of each of four QPs that
  entered its transmit FIFO. A transmit event of any other QP replaces one
  of the four, taking them in turn. The record is written one cycle after
  the transmit event enters, and it flags an ACK of one of those QPs as it
  enters the ACK FIFO.

A transmit event taken on the port in an earlier cycle, or one that entered
the transmit FIFO before the ACK entered the ACK FIFO, is applied before the
ACK by the counts above, and a QP's ``snd_nxt`` never falls, because its
messages arrive in PSN order and only transmit events move it. A flagged ACK
therefore counts as not after the bound whatever the entry has learnt. ACKs
of up to four QPs that send in turn keep merging while the transmit events
that they acknowledge still wait in the transmit FIFO. The ingress record
also covers a transmit event that still waits in the top because the
slice's transmit FIFO is full.

A transmit event takes a waiting entry of its QP with it when that entry's
count is zero and its QP holds no MSHR at the choice. That ACK was accepted
after every transmit event ahead of this one, so the operation applies the
ACK first and then the transmit event. The entry stays reserved until the
operation reaches S3. It is removed when the transmit event is applied, and
released back to the window when the transmit event is parked. A parked
transmit event is therefore replayed before that ACK, which issues later from
the window. A transmit event whose QP holds an
MSHR will park, so it leaves the entry in the window.

A NAK does not take the window entry of its QP. If its QP has a waiting ACK,
that ACK issues first as an operation of its own at NAK priority, and the NAK
follows in a later cycle. A NAK also waits while a transmit event in flight
holds its QP's window entry.

A transmit event at the head of the transmit FIFO waits while the ACK FIFO
holds an ACK, NAK or timeout of its QP whose count is zero, because that event
arrived before it. An ACK applied after a later transmit event of its QP
leaves the same ``snd_una``, but in between the line holds one boundary more
than the QP has outstanding, beyond the limit that the rules of the spill
ring count on.

These rules lose no ACK and apply none after a later ACK of its QP. A
flagged ACK is not after ``snd_nxt`` when it is applied, and neither is an
entry into which it merges, because that entry waits for the later count. A
merge, a drop and a dropped ACK each keep a PSN that is not before the one
that goes, in an entry that fits or with equal PSNs, so the line takes the
kept PSN when it is applied and ``snd_una`` reaches at least the PSN that
went. An ACK that goes is never applied itself, so it cannot be applied
after the later one that kept its place. The counts, the take-along rule
and the rules for NAKs and timeouts are unchanged, so the orders stated
here still hold.

Scheduling
~~~~~~~~~~

The pipeline takes one operation per cycle. Sources are chosen in this
priority order: replay, fill, NAK or timeout, transmit FIFO, window, timer
sweep. The window and the sweep each count the cycles in which they wait,
the window only those in which no entry leaves with a transmit event. A
source that has waited six cycles takes the next slot for which it is
eligible, ahead of the fixed order, so neither is starved by a steady
transmit stream. The window waits ten cycles instead when one of its
entries has left with a transmit event since its last slot. Its QPs are
then sending, so a waiting entry most often leaves with the next transmit
event of its QP, and a slot of the window's own would cost a transmit
event. The window also counts the cycles in which it holds an entry that
could issue and that is neither chosen nor taken along, across entries of
other QPs that leave, and takes the next slot once that count reaches 255.
An ACK of a QP that sends nothing therefore issues within about 255 cycles
while another QP's entries leave with its transmit events in every cycle. The window also goes first while it holds at least 7 entries
and the transmit FIFO at most 3, both as registered in the cycle before. A
burst of ACK-port events into one slice then fills the transmit FIFO's
slack rather than the ACK skids, whose ready flops stop the whole port.

An operation is eligible only when its credits, its MSHR and its write buffer
room are available and no rule under Record credits holds it, as the sections
below describe.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - choice
     - while the source holds it (input FIFO head, window, fill holder or
       sweep), choose the operation and reserve the credits for the records
       that it can emit
   * - S0
     - present the tag address, write the tag word for a fill's second slot
   * - S1
     - compare the four ways, choose the hit way or the victim, present both
       bank addresses through the MBIST collar unless the read is skipped
   * - S2
     - register the bank macro outputs, choose the forwarding source, look up
       the MSHRs by QPN
   * - S3
     - forward the newest copy of both lines, apply the update, decide the
       request, miss and memory records, act on the MSHR
   * - S4
     - register the result, the request and the miss record, form the memory
       records, write changed lines into the write buffer of the half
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
source through S4, S5 and S6, whether the line changed or not. The source is
chosen at S2 from registered state and applied at S3 as a one-hot select. When
several sources hold the line, the first in this order is taken:

.. list-table::
   :header-rows: 1

   * - Rank
     - Source
     - Holds
   * - 1
     - S4
     - the operation one cycle ahead
   * - 2
     - S5
     - the operation two cycles ahead
   * - 3
     - S6
     - the operation three cycles ahead
   * - 4
     - write buffer entry
     - merged writes not yet drained, one entry per line
   * - 5
     - drained writes, newest first
     - the write draining in this cycle and the last two drained writes
   * - 6
     - bank
     - the bank read

Bank access and write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks are single-ported, so a read-modify-write of a distinct line needs
two accesses. S1 therefore skips the bank read when the line is in S2, S3 or
S4, found either by QPN or by set and way, or when it is in the write buffer
of its half. S5 and S6 are forwarding sources but never cause a skip,
because an unchanged line there is still correct in the bank. An operation
whose read is skipped reaches S3 at most three cycles behind the operation
that holds its line, which is within reach of S4, S5 and S6.

Each bank half has one write buffer of four entries. An entry holds both
lines of one set and way, with a dirty bit for each line and the tag of the
line, and these rules apply:

* A write to a line that already has an entry merges into that entry, also
  when the entry drains in the same cycle.
* Only changed lines are written, and only dirty lines reach the bank.
* A read wins the bank port. In any cycle in which S1 does not claim the
  half, the buffer drains its lowest entry that is not pending into both
  banks of the half. An entry is pending while a flagged operation (below)
  will merge into it.

An operation carries a flag, with the index of its entry, when its write
will merge into an entry. Only operations that write carry one, and it is
set in these cases:

* at the choice of a transmit event, when its set and tag match the line of
  an entry that does not drain in that cycle, or its QPN matches that of an
  operation in S4 whose write makes or keeps the entry of its line in that
  cycle,
* at S1, when the way found by the tag compare has an entry that does not
  drain in that cycle,
* in any stage, when the write in S4 of an older operation on its line makes
  or keeps that entry, found by QPN in S0 and by set and way from S1 on.

A pending entry does not drain, so a flag stays set until its operation has
written. An operation that carries a flag at S1 does not claim the bank
port, because its line is in the buffer, and the half can drain in that
cycle.

The new lines in flight to a half are counted over the operations in S0 to
S4 of the half, leaving out these, whose writes need no entry of their own:

* the first slot of a fill and a sweep operation of the pass, which never
  write,
* an operation behind an older operation of the same QP in S0 to S4 that
  writes, because both write the same line or the later one writes nothing,
* an operation that carries a flag.

An operation is chosen only while the entries of its half's buffer plus the
new lines in flight are at most 3, so that it can take the fourth entry. A
transmit event whose line adds nothing to the half is chosen while that sum
is at most 4. The choice knows this when the event's set and tag match the
line of an entry, or its QPN bits above the two that select the slice match
those of an operation in S0 to S4 that writes. The choice reads only
registered flags and counts, and these compares of the transmit FIFO's
head. A match with an entry that drains in the same cycle still lets the
event go at a sum of 4, because the drain lowers the buffer count by one
as the event starts to count as a new line. The window's candidate is picked too late in the cycle for them, so a
window operation always counts as a new line. The second slot of a fill
counts as a line of its own until its flag is set at S1, even when an older
operation of the victim QP writes the same line.

Four lines of a half whose operations follow each other closely can keep a
write in flight all the time, so their entries never drain and a fifth line
would never get one. When an operation with a new line has waited six
cycles for room in its half, transmit events whose line adds nothing also
wait for a sum of at most 3 there, until the new line is chosen.

The rule makes every write find an entry. Take the set of lines of the half
that hold an entry or that an operation in S0 to S4 has still to write. The
sum is never below the size of that set. A line of the set either holds an
entry, which the buffer count covers, or has only unflagged operations
still to write it. Of those, the oldest counts unless it follows an older
operation of its QP that writes, and every later operation of that QP
writes the same line or nothing. A flagged operation's line holds its
entry until the operation has written, because a pending entry does not
drain. A drain therefore takes only a line whose writes in flight carry no
flag, and those writes are counted from then on. The tag of an entry
changes only when a fill installs a new QP in its way, at the fill's write
in S4. No event of the victim QP is chosen from the fill's tag write on
(see Record credits), and the victim's operations chosen before it write
before it, so a transmit event whose set and tag match an entry at the
choice writes that entry's line. A choice with a sum of at most 3 adds at
most one line to the set, and a choice whose line holds an entry or has a
write in flight adds none, so the set never holds more than 4 lines. A
write whose line has no entry finds at most three other entries and takes a
free entry or the one that drains in the same cycle.

As far as the banks are concerned, a hot QP therefore runs at one operation
per cycle, and so do three hot QPs whose lines lie in one half, and four as
long as their ACKs are taken along by their transmit events. Their lines
keep their entries while their writes are in flight, a line that drained
gets its entry back from the next write, and their transmit events are
known to add no line. A window operation of such a line waits until the half
has room for a new line. Distinct lines of one bank half need a read and a
write each, so they run at up to 0.5 operations per cycle. Traffic hashed
over many QPs brings about 0.5 events per cycle to a slice and about 0.25 to
0.3 operations per cycle to each bank half, which the port serves with room
to drain.

A sweep operation of the pass needs no room, but its read claims S1, and a
full buffer drains only in a cycle that S1 leaves to its half. While the
pointer walks armed lines of one half, pass sweeps would then hold the half
full for as long as the walk lasts, so a pass sweep is chosen only while its
half's buffer holds at most three entries or has no entry that can drain.

Context updates
~~~~~~~~~~~~~~~

PSNs are compared modulo 2\ :sup:`24` and times modulo 2\ :sup:`16`. "Before"
means earlier in that order. A QP has messages outstanding while ``snd_una``
differs from ``snd_nxt``. The cached boundaries are the QP's newest
outstanding messages, and its older ones are in its spill ring (see
Boundaries and spills). While any boundary is cached, ``msg_start`` is the
first PSN of slot 0's message, which is also the PSN after the newest ring
entry. ``retry`` saturates at 15.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Event
     - Update
   * - transmit (WQE ``w``, last PSN ``e``)
     - The message starts at ``snd_nxt``. If a slot is free, ``{w, e}`` is
       appended as the next slot. Otherwise the four slots are spilled as
       one ring word at ring index ``spill_head + spill_count`` (modulo 64),
       ``spill_count`` grows by 4, or ``spill_head`` moves on by 4 when
       ``spill_count`` is already 64 (see Full ring), ``{w, e}`` becomes
       slot 0 alone and ``msg_start`` becomes ``snd_nxt``. When the same
       operation's ACK part empties the ring, the word goes to the new
       ``spill_head`` and ``spill_count`` becomes 4. Then ``snd_nxt`` becomes ``e +
       1``, ``last_wqe`` becomes ``w``, the timer is armed, and an unarmed
       timer gets ``deadline`` = now + TIMEOUT.
   * - ACK (PSN ``p``)
     - An ACK with ``p`` not after ``snd_una``, or after ``snd_nxt``,
       changes nothing. Otherwise ``snd_una`` becomes ``p`` and ``retry``
       becomes 0. If ``p`` is not before ``msg_start``, the ring is
       emptied. The cached boundaries whose end PSN is before ``p`` are
       retired and the rest move down to slot 0. When any is retired,
       ``msg_start`` becomes the last retired end PSN plus 1. If ``p``
       equals ``snd_nxt`` the timer is disarmed, else ``deadline`` = now +
       TIMEOUT.
   * - NAK (PSN ``p``)
     - The ACK part for ``p`` is applied first, as above. A NAK with ``p``
       at ``snd_nxt`` or after it changes nothing more. Otherwise ``retry`` is
       incremented (to 1 when the ACK part moved ``snd_una``). If ``retry``
       now exceeds RETRY_MAX, an ``RQ_ERROR`` request is issued for ``p``,
       ``error`` is set and the timer is disarmed. A NAK that takes retry
       past RETRY_MAX issues only the ``RQ_ERROR`` request, also when its
       PSN is before ``snd_una``. Else a stale NAK (``p`` before
       ``snd_una``) stops here and sends nothing. Else, if the ring is empty
       after the ACK part, the message of ``p`` is cached in slot 0, and an
       ``RQ_NAK`` request is issued for ``p`` with slot 0's WQE index and
       its offset from ``msg_start``. Else ``p`` is before ``msg_start``,
       its message is in the ring, and a rewind record is emitted, from
       which the rewind engine issues the request. In both cases the timer
       is armed with ``deadline`` = now + TIMEOUT.
   * - timeout (sweep or ``EV_TIMEOUT``)
     - Only an armed line whose deadline is reached is changed. ``retry``
       is incremented and ``deadline`` = now + TIMEOUT. If ``retry``
       exceeds RETRY_MAX, an ``RQ_ERROR`` request is issued for
       ``snd_una``, ``error`` is set and the timer is disarmed. Else, if
       the ring is empty, an ``RQ_TIMEOUT`` request is issued for
       ``snd_una`` with slot 0's WQE index and offset ``snd_una -
       msg_start``. Else the oldest outstanding message is in the ring, and
       a rewind record of the timeout kind is emitted, from which the rewind
       engine issues the ``RQ_TIMEOUT`` request.

A timeout is skipped while an accepted ACK or NAK of its QP is still in
the ACK FIFO, the window, S0 or S1. Issued then, it would follow an event
that was accepted before it fired. That event either re-arms the timer or
leaves the line for a later sweep.

An ACK, or the ACK part of a NAK, that is not before ``msg_start`` has
acknowledged every ring entry, because the ring holds only messages before
slot 0. It empties the ring: ``spill_head`` advances by ``spill_count`` and
``spill_count`` becomes 0. An ACK of everything (``p`` = ``snd_nxt``) also
retires every slot, and ``msg_start`` becomes ``snd_nxt``.

An error request and the ``error`` bit are reports only. The RCC does not
check ``error`` on later events, so software must stop the QP and set its
context up again before it sends further events for it.

Misses, MSHRs and the replay lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Misses are parked only by the slice, so the parked events of a QP are in the
slice's own order. A slice has 8 MSHRs (``MSHR_DEPTH``). At S2 the MSHRs are
looked up by QPN, corrected for the action of the operation in S3, and the
decision is applied at S3. An event whose QP misses, or whose QP already
holds an MSHR, becomes a miss record. If an MSHR holds the QP, its count is
incremented and the record carries ``miss_first`` = 0 and that MSHR's index.
Otherwise an MSHR is allocated and the record carries ``miss_first`` = 1. An
event operation is chosen only while the free MSHRs outnumber the event
operations in S0 to S3 that can still allocate one, so allocation never
fails. Those are the events in S0 and S1, the events in S2 that missed, and
the events in S3 that allocate.

When a fill writes the tag word, its MSHR records the set and way and becomes
the line's replay lock. Each replayed event decrements the count. At zero the
MSHR is freed, the line unlocks and the slice reports the MSHR on
``miss_unlock``. The slice finds the MSHR of a replay beat
by its QPN, so the beat's ``fill_mshr`` is not used. The top replays the QP's
list in order until it is empty, so the parked events of a QP are applied, in
order, before any later event of that QP. The sweep leaves alone a line whose
QP holds an MSHR.

While the MSHR is the line's replay lock, a transmit event at the head of
the transmit FIFO waits there instead of parking when its QP is hot. A QP is
hot when the transmit event issued last was of the same QP, or when an event
of the QP has parked since the install. For the second case each MSHR keeps
a hot bit, which is set when an event parks on the MSHR while it is a replay
lock and cleared when the MSHR is allocated. The ACK-port events behind the
waiting event wait for it by their counts. Only the events already past the
choice park, so the list of a hot QP empties after one round of replays, and
each later event of the QP takes one operation. This holds for any number of
hot QPs in a slice, in any order of their events.

The wait stops the other QPs of the slice only for that round. While a
transmit event waits, the QP's list no longer grows, because only the
operations in S0 to S3 and the ACK-port events that wait for no transmit
event can still park, and replays come first in the slice's priority order.
Parked instead, every later event of a hot QP would take two operations, one
to park and one to replay, for as long as the QP sends, and the other QPs of
the slice would lose those slots. A transmit event of a locked QP that is
not hot parks, so that a QP with a single event during its replays does not
stop the slice.

Before the install, a transmit event that follows one of its own QP parks
until four events of its QP are parked, the first one included, and then
waits at the head in the same way. The list and the transmit FIFO then hold
at most 12 transmit events of the QP at the install, which reach the line
ahead of the ACKs that trail them and spill at most ceil((12 + ``b`` - 4) /
4) ring words for a line installed with ``b`` slots in use, so three at
most. Each spill record reserves its own queue entry at the choice. A
longer list would make the replays of the QP take every slot of the slice
for as long as it lasts. While the transmit event waits, the transmit FIFO
fills and the transmit port stops until the install.

Fill and tag write
~~~~~~~~~~~~~~~~~~

The tag word holds all four ways of a set, so a fill is a read-modify-write
of it. The slice takes both install beats into a holding register and then
gives the fill two S0 slots. The first reads the tag word and the victim is
chosen when it reaches S1. The second writes the new tag word, at the earliest
when the first is in S2. Operations chosen between the two slots compare
against the old tag word and are ordered before the fill. Operations after
the second slot read the new word from the macro. An event of the victim QP
behind the fill therefore misses and is parked.

The victim is chosen among invalid ways first, then among unlocked ways
without an armed timer, then among any unlocked ways, by pseudo-LRU within
the candidates. When every way is locked, the fill waits and tries again
after a lock is released. The fill reads its victim's lines through the same
forwarding as any operation, so the evict records carry all earlier updates.

Install and replay beats share the fill input, so a fill that found all four
ways locked would hold the fill port, and the replay beats that unlock a way
would wait behind it. The top therefore holds an install while four MSHRs of
the same slice and set hold their lock, and keeps sending replays meanwhile.
It counts an MSHR as locked from the cycle after it hands over the install
until the slice reports the MSHR free on ``miss_unlock``. The slice sets the
lock later than that, at the fill's tag write, and clears it before its
report, so the top never counts fewer locks than the slice holds. The top's
count lags an install by two cycles, so the next install to that slice waits
as long.

A fill in the holding register therefore always finds a victim. It then
waits only for record credits and write buffer room, never for a replay, so
an install at the head of the fill input is always taken, and the replay
beats queued behind it reach the slice.

Boundaries and spills
~~~~~~~~~~~~~~~~~~~~~

The boundary line caches up to four boundaries of a QP, those of its newest
outstanding messages. Its older outstanding messages lie in the QP's spill
ring in context memory, 64 entries in 16 words from ``spill_head``, so the
ring always comes before the cached slots in PSN order. ``spill_count``
counts the ring entries from ``spill_head``, including acknowledged ones.
The ring is written only in whole words, so ``spill_head`` and
``spill_count`` are multiples of 4. A QP may have at most 36 messages
outstanding.

A transmit event that finds the four slots full spills them as one ring
word. Its spill record carries the whole word and its ring index to the
spill collector, which writes it to context memory in one request. The new
boundary takes slot 0. A QP that keeps more than four messages outstanding
therefore costs one memory record and one context memory write per four
transmit events, whatever the number of QPs that spill, and the top keeps
no open word for any QP.

Nothing is brought back from the ring. An ACK before ``msg_start`` only
moves ``snd_una``, and the ring entries that it passes stay counted until
an ACK reaches ``msg_start`` and empties the ring. While the ring is not
empty, slots are retired only by such an ACK, so a line with a ring always
has at least one slot in use.
A NAK into a ring message, and a timeout whose oldest outstanding message
is in the ring, emit a rewind record, and the rewind engine reads the ring
for the request (see Rewind).

A ring word holds its four boundaries in the layout given in the RCC
interface document: lane 0 whole, the PSNs of lane 0's message before its
end, and lanes 1 to 3 as steps from the lane before. The slice forms it
from the four slots and ``msg_start``. A word therefore gives the first PSN
of every message in it, and the rewind engine needs no PSN from the line
to find the start of a message in the ring.

The slice keeps no boundaries beyond the four slots. A QP that sends a
message and gets an ACK in every cycle, with more than four messages
outstanding, spills one word every four cycles and reads nothing back, which
the record queue and the context memory port carry at the full rate (see
Record credits). A store of more boundaries for one line per slice would
only save some of those writes and keep more NAKs of that one line within
the latency bound (see NAK latency).

Full ring
~~~~~~~~~

The slice does not see the end PSNs of ring entries, so it cannot tell
which of them an ACK has passed. It counts the ring up to 64 entries. A word
spilled while ``spill_count`` is 64 takes the places of the oldest word, at
``spill_head``, and ``spill_head`` moves on by 4 while the count stays.
When a word is spilled, the four slots and the new boundary are
outstanding, so under the limit at most 31 ring entries are, and they are
the newest 31 of the ring. The oldest word is then acknowledged.

These rules keep two facts, which the rewind and the evict rely on:

* Every outstanding ring entry is at its place in context memory, in the
  spill collector, or in a spill record on its way to the collector (in
  S4, the record queue, the inbox or its output register), which every
  later rewind of its QP waits for. A place is only taken again when its
  entry is acknowledged.
* At most 35 ring entries are outstanding, one slot at least being in use,
  and they are the newest of the ring, so they lie in its newest nine
  words.

The slice cannot tell in general which ring entries an ACK has passed, so a
QP with more than 36 messages outstanding can lose the ring entries of its
oldest messages. One case is certain: ``ring_fresh`` in the context line is
set when a word is spilled into an empty ring and cleared by every ACK that
moves ``snd_una``, so a word spilled into a full ring while it is set finds
all 64 entries outstanding. Its QP is past the limit, and the slice pulses
``spill_overflow``. The word still takes the oldest word's places. Past the
limit the rewind engine also refuses a message that the ring can no longer
name (see Rewind), so no request names a wrong message.

An evicted context keeps its ring fields, and an install brings them back.

Timers
~~~~~~

The time base counts ``clk`` cycles divided by TICK_DIV + 1 and is broadcast
to the slices as ``time_now``. Each slice sweeps its 512 lines while
CTRL.sweep_enable is 1. The sweep pointer steps past lines whose armed copy is
0 without using a slot, so a sweep slot is spent only on an armed line.
An event operation that holds the pointer's line in S2 also stands for the
pass's visit. The pointer steps on, and the event puts the line in the list
of four due lines when it finds the deadline reached. A QP with an
operation in every cycle therefore loses no slot to the sweep, which its
full transmit FIFO could not make up.

A sweep operation of the pass only looks at its line. It reserves no credit
and no write buffer room and changes nothing, so a NAK never waits for the
sweep. When it finds the line's deadline reached, it puts the line in the
list of four due lines and notes whether its timeout needs a rewind, that is
whether the ring is not empty and retry would not pass RETRY_MAX. A line
that needs a rewind is listed only while another place stays free, so the
last place is always left to lines that need none. A full list drops the
line, and the next pass finds it again.

A second sweep operation then visits a listed line with a request credit and
write buffer room, and applies the timeout update above. A visit of a line
that needs a rewind also takes an entry of the record queue and waits for
rewind room (see Record credits). The first listed line goes when there is
rewind room, and otherwise the first listed line that needs no rewind, so a
timeout that needs none never waits for the rewind engine. When a visit that
took no entry finds at S3 that the timeout now needs a rewind, because a
transmit event spilled in the meantime, it changes nothing, returns its
credit and lists the line again as one that needs a rewind.

A pass takes at most 512 cycles when the slice is otherwise idle and at most
4,096 cycles under full load. A cached line whose timeout needs no rewind
times out within one pass of its deadline when the pass finds a place for
it in the list. The list holds four lines and each visit needs one of the
slice's two request credits, so when more lines fall due together than the
visits keep up with, the pass drops some of them and a later pass finds
them again. Because deadlines are compared modulo 2\ :sup:`16`, TIMEOUT
plus the time from the deadline to the visit must stay below 32,768 ticks.
A line that is dropped by passes or waits for rewind room for longer is no
longer found due, and times out a turn of the time base later.

Record credits
~~~~~~~~~~~~~~

The record paths from a slice to the top (requests, miss records and memory
records) are credit-based. An operation reserves at choice a credit for each
request and miss record that it can emit, and an entry of the slice's memory
record queue for each memory record, so a slice neither drops a record nor
waits at S4. A reservation that turns out unused is given back at the point
in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Record
     - Credits
     - Reserved by
     - Unused reservation returned
   * - request
     - 2
     - NAK and timeout operations, sweep operations that visit a listed
       line, and replays of NAKs and timeouts
     - in the cycle after S3
   * - miss
     - 4
     - every event operation from an input
     - at S2, when the operation will not park
   * - memory
     - 7 queue entries
     - 1 for a NAK, transmit or timeout operation, for a replay of one and
       for a sweep that visits a listed line whose timeout needs a rewind, 2
       for a fill with a valid victim. ACKs reserve none
     - at S3, usable by the choice in the same cycle, and the rest at S4.
       At S3 an operation keeps its entry only when it is a transmit event
       into a line whose four slots are full, or a NAK or timeout of a line
       whose ring is not empty, both judged on the line before the update.
       An entry kept by a NAK whose ACK part empties the ring is returned
       at S4.

Memory records wait in a queue of 7 entries (``MEM_QUEUE_DEPTH``). A record
leaves the queue only with one of the slice's 6 memory credits of the top
(``MEM_CREDITS``), which the top returns as described under Memory record
inbox, and the first evict record of a fill leaves only with two, so that
the two evict records leave in consecutive cycles. The queue is strictly
first in, first out, so a first evict record that waits for two credits
also holds the records behind it. The queue grants the next
record its credit a cycle ahead, so ``mem_valid`` comes from a flop. An entry
is free again in the cycle in which its record leaves, and the choice counts
it at once. A record in every cycle therefore holds an entry for six cycles,
from the choice to the cycle in which it leaves the slice. Reserved at the
choice, a credit of the top would be held for nine cycles, until the top has
taken the record from the inbox and the credit is back, and a run of
operations that each emit a record would go at six operations in nine
cycles.

While a fill waits for the two entries of its evict records, operations of
lower priority that need an entry are not chosen, so returned entries
collect for the fill.

A record can wait in the queue while the top holds all 6 credits of the
slice. Two rules keep the order that the top relies on:

* From the choice of a fill's tag write until both its evict records have
  left the queue, the slice chooses no event of the victim QP (the head of
  the transmit FIFO or of the ACK FIFO, or a window entry). A miss of such an
  event starts a fill, whose read of the context must find the evict record
  in the top's inbox (see Fill, evict and the evicted-armed table). The next
  fill's tag write waits for the same.
* An operation that may emit a rewind record (a NAK or timeout from the ACK
  FIFO or as a replay, or a sweep that visits a listed line whose timeout
  needs a rewind) is chosen only while such operations in S0 to S4 and the
  rewind records in the queue are fewer than the slice's free credits of the
  top. The rewind records of a slice in the slice and in the inbox are then
  at most 6, as if each held a credit from its choice, so fewer than eight
  are open and their numbers modulo 16 never wrap into each other (see
  Rewind). A NAK or timeout event is judged before its line is read, so it
  waits for this room even when its ring is empty. A sweep whose listed line
  needs no rewind emits no memory record and does not wait (see Timers).

Top
---

The spine holds these units, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - Ingress and steering
     - a 10-entry ACK skid buffer and a 2-entry transmit skid buffer per
       slice at the pins, a second
       register stage toward the east slices, timeout injection through a
       2-entry timeout skid, throttle
       of ``ack_ready`` and ``tx_ready``
   * - Request arbiter
     - an input register for each slice and one for the rewind engine,
       round robin over the four slices and the rewind engine, with two
       stored requests per slice, the rewind fence, and the ``rtx`` skid
       register
   * - Receive bus stage 1
     - 521 flops near the west pins, loaded when ``valid`` is 1
   * - Miss queue
     - a 4-entry FIFO per slice into the 128x64 1R1W macro, replay lists
       per slice and MSHR in flops, the replay lock view
   * - Fill and evict engine
     - an 8-entry start queue, 12 fill slots, context and boundary line
       reads, install beats, victim write-back, the install hold
   * - Evicted-armed table
     - 16 entries swept against the time base, overflow ring in context
       memory
   * - Memory record inbox
     - 6 entries per slice, in the order rules below, and an output
       register
   * - Spill collector
     - a queue of three whole ring words toward the context memory port
   * - Rewind engine
     - loads spilled ring words into a segment buffer, finds the message
       holding the PSN, issues the request
   * - Context memory port
     - request and response registers at the east pins, request credits,
       restart handshake
   * - Receive bus stage 2
     - 521 flops near the east pins, loaded when ``valid`` is 1
   * - Configuration
     - APB slave and registers in ``pclk``, handshake into ``clk``, time base
   * - Test
     - TAP, segment-select network, top MBIST controller

Ingress
~~~~~~~

Each port feeds one skid buffer per slice, chosen by the QPN of the beat, of
10 entries for the ACK port and 2 for the transmit port. Because the slice of
the next beat is not known, ``ack_ready`` and ``tx_ready`` are each the AND of
the ready flops of their four skids, so one slice that falls behind stops the
port for all. The deep ACK skids absorb a burst of ACK-port events into one
slice: a slice's ACK path holds 2 ACK FIFO entries and 8 window entries, and
when its window is nearly full the slice lets the window go ahead of transmit
events (see Inputs), so the transmit FIFO takes part of the burst. Beats
to ``u_slice1`` and ``u_slice3`` pass a second register stage on their way
east. A timeout from the evicted-armed table enters a 2-entry timeout skid,
whose ready is a register, and from there shares its slice's ACK path. When
a timeout and an ACK-port beat want the path in one cycle they take turns.

An event accepted on the ACK port takes effect after every transmit event
accepted in an earlier cycle. Events of different QPs touch different
contexts, so only the order within a QP can be seen at the ports. The slice
keeps the order for all its QPs from its own inputs onward, as described
under Inputs. Between the pins and the slice an ACK-port beat does not wait.
It records how many transmit events of its slice are on the path (skid and
east register) when it is accepted, counts them down as they are handed to
the slice, and carries the rest in bits 57:56 into the slice, which adds them
to its own count. Only older transmit events are counted, so a beat never
waits for one that waits behind it.

A timeout goes ahead of the ACK-port beats that wait in its slice's skid, so
it is ordered as though it had been accepted together with the oldest of
them, and it carries that beat's count. With no beat waiting, it is ordered
as though it had been accepted on the ACK port in the cycle before it is
taken. Each event on a slice's ACK path therefore waits for every transmit
event that the events ahead of it wait for, and the event at the head of the
ACK FIFO never waits for a transmit event that is held behind a later event.
A transmit event of the timeout's QP that comes earlier in this order is
applied before the timeout. One that comes later waits for the timeout when
it finds it in the slice's ACK FIFO (see Inputs), but can pass a timeout
that still waits in the east register, so the order of the two is free.

A transmit event that finds a NAK of its QP in its slice's ACK skid or east
register leaves its skid only after the ACK-port events on the path have
been handed to the slice, so a NAK that reached the pins before a transmit
event of its QP is applied before it. The hold compares QPN bits 9:2 only, to
keep the pin path short, so a transmit event can also wait behind another
QP's NAK, which only delays it. A transmit event never waits for an ACK,
because either order leaves the same ``snd_una``.

Ingress throttle
~~~~~~~~~~~~~~~~

No slice ever waits for the miss queue, so the miss queue must have room for
all events that could still become a miss record. Ingress keeps
``ack_ready`` and ``tx_ready`` low while the free entries of the miss queue
are fewer than the sum of three terms: the events held in the slices (each
slice reports ``held_events``), the events in the top's skids, east registers
and timeout injection, and a margin of 12 for events admitted while the
registered sum catches up (two per cycle over four register stages, plus one
timeout).

With ``COALESCE_DEPTH`` at 8 a slice holds at most 2 ACK FIFO entries, 8
transmit FIFO entries, 8 window entries and 4 event operations in S0 to S3,
which is 22. Four slices hold 88, the top's stages at most 55 (10 ACK and 2
transmit skid entries per slice, the east registers of slices 1 and 3, two
timeouts in the timeout skid and one offered to it), and
with the margin the demand is at most 155 of the 128 entries. The ports can
therefore be throttled with a nearly empty queue while all four slices and
all top skids are full, which costs throughput but not correctness; under
the workload of R1 the throttle does not act. At ``COALESCE_DEPTH`` 16 the
worst case is 187.

Fill, evict and the evicted-armed table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss record with ``miss_first`` = 1 starts a fill through an 8-entry start
queue, which pushes back on the miss queue when full. The engine holds 12 fill
slots, because a slot holds its two read tags for the read latency and the
first fills of many cold QPs are bound by the number of slots. A slot sends
its reads and installs its lines in the order in which the slots were started,
so the fills of one set take their victims in the order of their misses. Each
read is chosen a cycle ahead and offered from a register until the port
accepts it. The engine reads the context and boundary lines of the QP only
when no evict record of that QP waits in the memory record inbox or its output
register. The slice chooses no event of the evicted QP until its evict records
have left the slice (see Record credits), so no miss record of that QP reaches
the top ahead of them. The inbox passes an evict record to a victim queue of
two entries, and its write leaves from there from the next cycle. Victim
writes have the highest priority at the context memory port, and no fill read
is sent while the queue holds a write, so the fill read always follows them.
The install sends the two lines as ``FB_INSTALL_CTX`` and ``FB_INSTALL_BND``
beats, subject to the install hold described under Fill and tag write, and the
parked events follow as ``FB_REPLAY`` beats in the order parked. Replays keep
flowing while an install is held.

Each slice's fill beats pass a queue of two entries. An install waits until
both are free. A replay reserves its entry when the miss queue chooses it,
two cycles before its event is read, and it yields to every install beat
that waits for the same queue. An install beat is therefore never refused
because a replay was chosen in the same cycle.

Evict records are written to context memory. When the evicted context is
armed, its QPN and deadline go into the evicted-armed table of 16 entries,
which keeps the earliest deadlines. An entry that does not fit, because the
table is full and its deadline is later than all entries or because an
earlier deadline displaced it, is appended to an overflow ring of 4,096
entries in context memory. While the ring holds entries or an entry read
back from it is on its way, a new entry takes no free table entry. It
displaces the latest deadline when its own is earlier, and otherwise goes to
the ring. The top reads one entry at a time back from the ring whenever a
table entry is free, so the entry read back always finds one, and a table
entry that expires makes room for the oldest ring entry rather than for a
newer eviction. Evicted armed QPs never block a fill, and no install waits
for the table or the ring.

The ring drains only as table entries expire, and the timeouts of evicted QPs
need fills and installs, so the ring must never stall an install. The top
therefore keeps ``ack_ready`` and ``tx_ready`` low while the ring holds 3,584
entries or more, which is 512 below full. An event admitted at the ports
causes at most one fill, and a fill at most one armed eviction. At most 284
events are ever inside the RCC (52 in the top's skids and east registers, 22
in each slice, 16 in the miss record inboxes and 128 in the miss queue), at
most 54 evict records are on their way to the table (7 record queue entries
and 6 memory credits per slice, and the table's queue of two), and the ports
close three cycles after the ring reaches 3,584 entries. The ring therefore
grows by at most about 350 entries beyond that point, or about 380 with
``COALESCE_DEPTH`` at 16. The entry of a timeout is removed before its fill
can evict, so timeouts never raise the number of entries held. The ports open
again once the ring holds fewer than 3,584 entries. With the sweep off the
ring does not drain, and they stay closed until the sweep is enabled.

The table is swept against the time base. An expired entry is removed and the
top injects an ``EV_TIMEOUT`` event for its QP through ingress steering. The
QP waits for ingress in one of two timeout registers, which are read in the
order they were written and stop the sweep only while both are full. It then
passes the ingress's timeout skid. The
slice handles it like a sweep expiry, so a request is issued only if the
context, fetched again if needed, is still armed and its deadline is reached. A stale entry, for a QP fetched again before its entry expired, is
not removed early and expires into an ``EV_TIMEOUT`` that the slice ignores.

There is no bound on how late the timeout of an evicted armed QP fires. The
sweep visits one table entry per cycle, so an entry held in the table expires
within 16 cycles once its deadline is reached, plus the cycles in which two
earlier ``EV_TIMEOUT`` events wait for ingress. An entry in the overflow
ring waits for the entries ahead of it to be read back, and each read waits
for a table entry to expire. An entry first swept 32,768 ticks or more after its deadline
reads as not expired until the time base comes round to the deadline again.

Memory record inbox
~~~~~~~~~~~~~~~~~~~

The inbox keeps 6 entries per slice, one per memory credit, with their order
of arrival for evict, spill and rewind records, and takes one record per
cycle, round robin over the slices. Within a slice these rules hold:

* Evict and spill records keep their order among themselves, except that
  they pass a spill that waits for a rewind as below. Once the first evict
  record of a fill is taken, the inbox takes records of no other slice and
  no spill until the second one is taken, which waits only for room in the
  victim queue. The second one therefore also passes a spill that the first
  one passed and whose hold has ended in the meantime.
* Rewind records keep their order among themselves and are never taken
  while an older evict or spill record of their slice waits, so that the
  ring read of a rewind sees every word spilled before it.
* Evict and spill records can pass any number of waiting rewind records.
* A spill into the ring places that an older rewind record of its QP and
  slice searches waits while that record waits in the inbox or sits in the
  output register. Once the rewind engine has the record, the spill waits
  only until the engine's read of the word that holds those places has been
  accepted by the context memory port, or until the engine has found the
  message and reads no more. A later spill of the QP into the same places
  waits as long, so the writes of one word stay in order.

The last rule is needed under the limit too. A rewind searches up to the
newest nine words of the ring, and a QP that keeps sending spills a new
word every four transmit events, so seven more words, 28 messages, take the
oldest of the searched places once the ring is full. The Ordering rules of
the context memory port in the RCC interface document begin "DMA must serve
requests to one address in order", so a read sent before a write to the
same address returns the data from before the write. A spill released
after the read of its word was accepted reaches the spill collector at
least three cycles later, after the collector's snapshot for that read was
taken, and its write goes on ``cm_req`` after the read, so the read sees
the ring as it stood when the rewind record was made. In the usual
one-word search the hold ends a few cycles after the engine takes the
record, long before the QP can spill into the searched word again.

A record taken out of the inbox reaches its unit in the next cycle from an
output register, because those units sit toward the east end of the spine. The
inbox takes a record only when its unit will still have room for it behind the
record in the output register. Those places are the victim queue and the
evicted-armed table's insert queue of two entries each, the spill collector's
three entries, and the rewind engine while it is idle. Each unit reports
its free places from flops. The victim queue's count includes the place that
its write frees in the same cycle, which is known a cycle ahead, because the
context memory port decides its permission to issue a cycle ahead. Until it is
delivered, a record in the output register still counts as waiting for the
fill's victim check and the request fences.

The top returns a memory credit to the slice when it takes an evict, spill or
rewind record out of the inbox.

Spill collector
~~~~~~~~~~~~~~~

Spill records go to the spill collector, a queue of three ring words in
arrival order. The context memory port takes the word at its head as one
128-bit write with all four lanes enabled. The collector keeps no word open,
so its size does not depend on the number of QPs that spill.

The collector reports its free places from a flop, and the inbox counts the
spill in its output register against them. In a steady stream one word is
in the output register and one in the collector while the port writes it,
so three places let the inbox take a spill in every cycle. With two places
the path carries two spills in three cycles. That is too few for QPs whose
spills fall into the same round: QPs that started together with the same
number of messages outstanding spill in the same round of the transmit
events, one spill per cycle for as long as the round lasts.

A rewind read can be accepted by the port while a word that it reads still
waits in the collector, because the port lets other requests pass the spill
writes after eight cycles (see Context memory port). In the cycle in which
a rewind read is accepted, the collector therefore compares the read's QPN
and word with its three entries and with the spill arriving from the inbox's
output register in that cycle. The newest match is given to the engine in
the next cycle, and it takes the place of the memory data. A response
reaches the engine three cycles after its read was accepted at the
earliest, because the port's request and response pin registers and DMA's
own register lie in between, so the snapshot is in place before it. A read
therefore never waits for the collector.

Rewind
~~~~~~

A rewind record carries the PSN to search for (the NAK's PSN, or
``snd_una`` for a timeout), the retry count and kind of the request, and
the part of the ring to search as a first ring index and a count of
entries. Each message spans at least one PSN, so the message that holds a
PSN ``p`` before ``msg_start`` lies among the newest ``msg_start`` - ``p``
ring entries. After the ACK part of a NAK, ``p`` is ``snd_una``, so the
slice computes at S4

* entries to search ``n`` = min(``spill_count``, 4 x ceil(min(36,
  ``msg_start`` - ``snd_una``) / 4)), with the difference taken modulo
  2\ :sup:`24`,
* first index = ``spill_head`` + ``spill_count`` - ``n``, modulo 64.

That is at most nine words, and one word when ``p`` lies at most four
PSNs before ``msg_start``, as for the go-back-N NAK of a QP with five
one-PSN messages outstanding.

The engine takes one record at a time. It sizes the search in the cycle
after it takes the record and then issues the reads of the named words in
ring order, one per cycle, with up to seven in flight on the tags 24 to
28, 30 and 31 (one tag per read slot, used in turn). Each read slot holds
the answer of its read, and the word is taken from the spill collector's
snapshot instead when there is one (see Spill collector). The engine
decodes the lanes of each word in ring order, one lane per cycle, and
stores each message's WQE index, first PSN and last PSN at its ring place
in a segment buffer. The first lane whose last PSN is not before ``p``
holds the message. The engine then issues no more reads, lets the reads
still in flight answer and drops their words, reads the message's entry
back from the segment buffer and sends the request with its WQE index and
the offset of ``p`` from its first PSN. The two segment buffers alternate
per record, and a record uses the 64 entries that match the ring places.

The request goes into a register beside the request arbiter, which holds
one request. The engine is idle, and takes the next record, only once that
register has taken its request, and it leaves the search only when none of
its reads is outstanding, so a tag is never reused while its read is in
flight.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Engine step, in cycles, with a context memory read latency ``L``
     - 1 word
     - 9 words
   * - take the record and size the search
     - 2
     - 2
   * - first read accepted to its answer in the read slot
     - ``L`` + 3
     - ``L`` + 3
   * - decode, 6 cycles per word, and see the result
     - 7
     - 55
   * - read the segment buffer and load the request register
     - 3
     - 3
   * - engine busy per record
     - ``L`` + 15
     - ``L`` + 63
   * - the same with ``L`` = 25
     - 40
     - 88

``L`` counts from the cycle in which the read is on ``cm_req_valid`` to the
cycle in which its answer is on ``cm_rsp_valid``. With seven reads in flight, the answers of a nine-word search arrive
faster than the lanes are decoded, so decoding sets the pace after the
first answer. The engine carries one rewind per 40 cycles in the usual
case of a one-word search with ``L`` = 25, so NAKs and timeouts into the
ring at up to one per 40 cycles build no backlog, and at up to one per 88
cycles when every search is nine words. At one NAK into
the ring per 1,000 ACK-port events, the engine is busy about 4% of the time
and neither port loses a cycle (the ``spill_rate_200_nak`` run). A burst
of NAKs or timeouts into the ring queues in the inbox and, once a slice's
rewind records fill its free credits of the top, holds that slice's further
NAKs and timeouts in its ACK FIFO. When the 200 QPs of the 200-QP case all
time out at once, each with a one-word search, the last ``RQ_TIMEOUT``
leaves about 200 x 40 = 8,000 cycles later.

A QP past its limit of 36 messages outstanding can have a searched PSN
whose message is older than every searched lane. The first lane whose last
PSN is not before ``p`` then starts after ``p``, so the engine compares
that lane's first PSN with ``p``. When it is after ``p``, or when no lane
matches, the engine sends an ``RQ_ERROR`` request for ``p`` with WQE index
and offset 0 and pulses ``spill_overflow`` to STATUS, because the ring can
no longer name the message. The context's ``error`` bit is not set.

A slice numbers its rewind records modulo 16, and each request carries the
number of rewind records that the slice emitted before it. The arbiter holds
a slice's request for a QP while a rewind record of that QP and slice with an
earlier number is arriving, waits in the inbox, or is in the rewind engine or
its request register before its request is granted. It also holds it while a
rewind record with an earlier number has not reached the top yet, whatever
its QP, because it cannot be looked up there. A rewind that came after the request never holds
it. In turn, the rewind engine's request is held while a request of its slice
and QP that counts no more rewind records than the rewind's number waits in
the arbiter's store, since the slice emitted that request first. The requests
of a QP therefore leave in the order of its events. Fewer than eight rewind
records of a slice are open at a time (see Record credits), so the numbers
never wrap into each other.

Context memory port
~~~~~~~~~~~~~~~~~~~

The port sends one request per cycle while it holds a request credit, chosen
by fixed priority in this order: victim writes, fill reads, spill writes,
overflow ring writes, overflow ring reads, rewind reads. Once a request
after the spill writes has waited eight cycles, the spill writes yield until
one of those requests is sent. Spill writes average at most one per four
transmit events, but they come in bursts, for example when the spills held
behind a rewind are released together, and with the victim writes and fill
reads above them a burst could otherwise keep the rewind and overflow ring
reads out for its whole length. Every
read owns a fixed tag and the storage for its answer, as given in the RCC
interface document, so a response goes straight from the pin register to its
client and its credit is returned in the next cycle. There is no response
buffer. After ``rst_n`` and after each MBIST run the port runs the restart
handshake before it sends any request.

Ordering rules
~~~~~~~~~~~~~~

These rules hold at all times:

* The parked events of a QP are replayed, in order, before any later event of
  that QP updates its line.
* No slice ever waits for the miss queue.
* A fill read for a QP is never issued ahead of that QP's victim write.
* Evicted armed QPs never block a fill or an install.
* Every outstanding boundary is cached, or at its place in the spill ring
  in context memory or in the spill collector, or in a spill record on its
  way to the collector, which every later rewind of its QP waits for. Under
  the limit a rewind finds the message that holds its PSN.
* The requests of a QP leave ``rtx_data`` in the order of its events.
* An event accepted on the ACK port takes effect after every transmit event
  of its QP accepted in an earlier cycle.

The first five rules, together with the slice pipeline, line forwarding and
write buffers, were checked by the Murphi models before the RTL of those
units was written. The ring model checks the fifth rule with the hold of
spills until their word is read, the bounded search, the full-ring
overwrite and the collector's snapshot. Their findings and what each model leaves out are given
in the document on the Murphi models.

NAK latency
-----------

Requirement 4 bounds a NAK that hits at 11 cycles without contention. The
cached slots hold a QP's newest messages, so this design reads "hits" as
hitting a cached message, and the bound holds for a NAK exactly when all of
these are true as it is applied at S3:

* the QP's line is cached and no event of the QP is parked,
* the NAK takes the retry count past RETRY_MAX, so that the slice issues
  its error request, or it is not stale (its PSN is not before ``snd_una``
  and is before ``snd_nxt``) and after its ACK part the ring is empty, that
  is ``spill_count`` is 0 or the NAK's PSN is not before ``msg_start``,
* no rewind record of the QP with an earlier number is still open (see
  Rewind), because the request waits behind that rewind's request.

A ring stays empty until a transmit event finds the four slots full, so
every NAK of a cached QP that has not had more than four messages
outstanding since its ring was last emptied meets the second condition. A go-back-N NAK names the QP's oldest outstanding message, because
its ACK part moves ``snd_una`` to its PSN, and for a QP with a ring that
message is in the ring. Keeping the oldest message cached instead, for any
number of spilling QPs, would need a ring read for every four ACKs of each
spilling QP, in time for the next NAK. At one ACK per cycle and 95% hits
that is about 0.9 context memory requests per cycle with the spill writes,
fills and victim writes, and a refill engine beside the rewind engine, so
the design keeps the newest messages cached (design review, row P1).

Latency is counted from the cycle in which the NAK is taken on
``ack_data`` to the cycle in which its request is presented on
``rtx_data``. The table gives the cycle in which each register on the path
of a NAK within the bound holds the NAK.

.. list-table::
   :header-rows: 1

   * - Register
     - West slice
     - East slice
   * - ingress skid
     - 1
     - 1
   * - east stage
     - none
     - 2
   * - slice ACK FIFO
     - 2
     - 3
   * - S0
     - 3
     - 4
   * - S1
     - 4
     - 5
   * - S2
     - 5
     - 6
   * - S3
     - 6
     - 7
   * - S4 (request register)
     - 7
     - 8
   * - arbiter input register
     - 8
     - 9
   * - ``rtx`` output
     - 9
     - 10

The worst case is 10 cycles for ``u_slice1`` and ``u_slice3`` against the
limit of 11, and the ``nak_latency`` run of the testbench measures 10. The
arbiter's input register for each slice takes the request straight from the
slice's pins, because the wire to the arbiter leaves no time for logic.
At most one more stage may be added on this path. A NAK whose QP has a
waiting ACK takes one cycle more, because that ACK issues just ahead of it.
A NAK whose request arrives at the arbiter while a rewind record of another
QP of its slice is open takes two cycles more, and one that follows an open
rewind record of its own QP waits for that rewind's request.

A NAK into the ring takes the same path to S4, and then its rewind record
leaves the slice at cycle 8 (west) or 9 (east), enters the inbox in the
next cycle and reaches the rewind engine from the inbox's output register
one cycle later. With the engine idle and a one-word search, the request is
in the engine's request register ``L`` + 14 cycles after the take (see
Rewind), in the arbiter's register one cycle later and on ``rtx_data`` one
cycle after that. Without contention a NAK into the ring therefore takes
``L`` + 26 cycles in a west slice and ``L`` + 27 in an east slice, 52 cycles
for ``L`` = 25, and 48 cycles more for a nine-word search. The
``spill_rate_200_nak`` run measures 51 cycles for a NAK into the ring of
``u_slice0`` or ``u_slice2`` and 52 for one of ``u_slice3``, with the
testbench's context memory, while both ports take an event in every cycle.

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
67-cycle flush. The last read is checked in the third cycle of the flush,
and done rises 64 cycles later, for the reason given under Modes.

A controller starts on its synchronized start level and stops when the level
falls. While any controller runs, all functional ``clk`` state of the top is
held in reset, and every slice whose own controller is not running is held in
reset too. A slice running its own test clears its functional state itself.
After the last controller stops, the tag clear runs and the context memory
port restarts once.

TAP and segment-select network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP (IEEE 1149.1) has a 4-bit instruction register with BYPASS, IDCODE
and SEGSEL. Under SEGSEL the data register is a chain of five
segment-insertion bits, one each for the top and slices 0 to 3. Opening a bit
inserts its controller's test data register (start, done and fail bits) into
the chain, which follows the segment-insertion bit (SIB) scheme of
*Tessent DFT硬件架构和物理实现要点*, sections 1.3 and 4.1. Instruction
codes, bit order and the test data register layout are given in the RCC
interface document.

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
   * - wait for the controllers: (2,560 + 67 + about 6 for synchronizers) /
       32, plus 2 for the status synchronizers
     - 85
   * - read done and fail, clear the start bits (38 bits)
     - 43
   * - total
     - 197

The expected length is 197 x 32 = 6,304 core cycles, and about 6,460 with
the tag clear that follows. Each extra poll of the done bits costs 43 TCK
(1,376 core cycles), so even ten extra polls give about 20,200 core cycles,
well inside the limit. The ``mbist`` run of the testbench, which polls the
done bits until they are set, reads pass for all 23 macros in about 7,550
core cycles.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is derived from the synthesis of the slice, as the CI
floorplan check measures it. The synthesized cells and the five macros of
the slice cover 13,528 um\ :sup:`2` (CI's synthesis on this RTL), of
which the macros take 4 x 16.72 x 84 + 16.72 x 21.6 = 5,979 um\ :sup:`2` by
their LEF outlines. At 53% utilization (cells and macros over the core) the
core must hold 13,528 / 0.53 = 25,525 um\ :sup:`2`. The macro columns
(below) and the 84 um height of a bank macro set the shape, and the core is
244.944 x 104.220 um (25,528 um\ :sup:`2`, 53.0%). With a core margin of
1.08 um on each side the slice is 247.104 x 106.38 um.

Macro columns
~~~~~~~~~~~~~

The four bank macros of a slice stand in two columns, bank half 0 at the west
end and half 1 at the east end, flush with the slice's north edge (before
mirroring) and with their pins toward the logic between the columns. The
boundary bank is the outer macro of each column and the context bank the
inner one. A bank macro has all its signal pins on one long edge. The outer
macro faces the back of the inner one across a 15 um channel, which holds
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
     - 48.44
   * - logic between the columns: 244.944 - 2 x 48.44
     - 148.06

The tag macro is flush with the north edge in the middle, above the lookup
logic. Below the bank macros a strip of about 20 um runs the full width.
Before global placement each bank wrapper's cells are placed in front of
their macro's pins, in the channel for an outer bank and in a 10 um strip for
an inner one, ordered by the height of the pins that they drive or read. They
are held there during global placement and legalized with the rest. The tag
wrapper's cells are placed by their nets alone.

The top's macros are placed in the middle of the spine's height: the miss
queue (8.36 x 33.6 um) at 15% of the core width, beside its logic, and the two
segment buffers (16.72 x 42 um each) back to back at 82%, beside the context
memory port. Together they cover 1,685 um\ :sup:`2`. Each blocks M2 to M4 over
its height, so they stand where the fewest nets cross the spine (about 1,450
at 15% of the width, against 3,000 at 40%).

Die
~~~

Two slices and a channel of 4.32 um make a row 2 x 247.104 + 4.32 =
498.528 um wide, within the 10 um limit for the channel. Two rows and the
spine make 2 x 106.38 + 119.61 = 332.37 um, which keeps the outline at 3:2
and the north slices on the row grid. With a core margin of 1.08 um the die
is 500.688 x 334.53 um (167,495 um\ :sup:`2`).

``u_slice0`` (north-west) and ``u_slice1`` (north-east) are placed R0, and
``u_slice2`` (south-west) and ``u_slice3`` (south-east) are placed MX, so that
the pin edge of each slice faces the spine.

Spine
~~~~~

The spine is 119.61 um high. The wires that run along it need about 76 um,
and the rest carries the crossings that overflowed beside the spine macros
at 80 um (run ``rcc-place-2``). Across its middle run the receive bus between its two stages (521
wires), the steered events to the two east slices (2 x 132), the requests
from the east slices (2 x 98), the fill beats and memory records of the two
west slices (2 x 324) and the configuration broadcast (37), about 1,670 wires
in all. The horizontal layers M4 and M6 offer 1 / 0.048 + 1 / 0.064 = 36.5
tracks per um. With 60% of them usable after power straps and vias, 1,670
wires need about 76 um. At its first synthesis the top's logic filled about
39% of the spine's free area, so the spine is not what sets the outline.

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

The west and east pins fit in 80 um at 0.106 um and 0.097 um per pin, which
is two M4 tracks per pin with M6 to spare. The north and south pins sit at the
mouth of the 4.32 um channel between the two slices of a row, 0.5 um clear of
the slices, on M3, M5 and M7, and their wires run down the channel to the
spine. M7 alone has room for 33 pins there.

A slice has 694 signal pins on its south edge (before mirroring), between the
macro columns with 2 um kept clear at each end. In 144 um that is 0.21 um per
pin, more than four M5 tracks.

Routing and power
~~~~~~~~~~~~~~~~~

Slices route on M1 to M6 and have their supply pins on M6. The top routes on
M1 to M7. M8 and M9 carry only power, in ``VDD`` and ``VSS`` pairs at a 10 um
pitch, with the M9 straps running north to south.

The bumps form one array at a 50 um pitch, measured between neighbouring
bumps whatever their rail, with ``VDD`` and ``VSS`` in a checkerboard. With
every 16 um pad inside the 500.688 x 334.53 um die, 10 columns and 7 rows fit,
which is 70 bumps, 35 on ``VDD`` and 35 on ``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Array
     - 10 columns by 7 rows
   * - First bump, from the die's lower left corner
     - ``VDD`` at x = 28.08 um, y = 17.265 um
   * - Rail of a bump
     - ``VDD`` where its column and row numbers (from 0) add to an even
       number, ``VSS`` elsewhere
   * - Pad
     - 16 um on M9

The rows are centred on the die. Both rails share every column, so a pad
cannot always be centred on a strap of its own rail. The columns are placed
on the ``VDD`` straps nearest to a centred array, 2.736 um east of it. Because
the straps repeat every 10 um, a fifth of the bump pitch, each ``VDD`` pad
then sits on one ``VDD`` strap and each ``VSS`` pad covers the two ``VSS``
straps 5 um to either side of its centre. Sign-off feeds each bump as points
along the M9 straps of its rail that lie wholly under its pad.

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
reset and clock ports carry no functional budget. The scan ports keep 20% of
the period outside in every mode. In ``func`` and ``mbist``, ``scan_out`` is
timed from a falling edge of ``clk`` to the next, because each chain's lockup
latch launches it on the falling edge. Against the rising edge only half the
period would remain for the wire from a north slice to the south edge, which
missed by up to 0.256 ns in run H of the top's placement, against at least
0.369 ns from the falling edge (estimates on the macros' typical views). The
integration notes bar a rising-edge capture of ``scan_out`` in these modes. The receive bus hop from
stage 1 to stage 2 is about 450 um, which at about 1.5 ps/um is 675 ps and
leaves more than 0.5 ns of the period.

Note that ``ack_ready`` and ``tx_ready`` are the AND of four skid ready flops
and the reset state, so each has one gate level between its flops and its
pin.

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
280 um. At 1.5 ps/um that is 420 ps plus about 30 ps of setup, which takes
the whole 450 ps outside the slice and leaves nothing for skew. The
arbiter's input registers for the east slices must therefore be placed
toward the middle of the spine.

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
