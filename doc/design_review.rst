Design review
=============

The architecture plan was reviewed against the requirements before design
work started. Each fault below was shown with a concrete failing case, and
its fix is part of the RCC specification. The last column names the
testbench run (``+test=...``), Murphi model (``make model``) or flow check
that covers it, and says which of them does not pass yet. A check marked as
not written or not run does not exist yet and covers nothing.

The twelve testbench runs of sign-off's bench list pass: ``workload``,
``nak_latency``, ``mbist``, ``mbist_fault``, ``order``, ``hot_qp``,
``spill``, ``backpressure``, ``evict_armed``, ``resets``, ``apb_credits``
and ``crowded_merge``, and so do the 40 runs of the extra bench list in the
sign-off configurations. The workload gives 1,000 ACK and 1,000 transmit
events per 1,000 cycles with the bench's seed. Four cases are listed misses
(``make bench-misses``): ``spill_cold`` (row L15) and ``workload_95`` (row
L14), each below one ACK and one transmit event per cycle,
``nak_una_latency`` (row P1) and ``hot_qp_four_half`` (row T6).
The ``mbist_fault`` run passes on the RTL
and on the flattened slice netlist, whose macro instances are named
``u_u_bnd_bank1.u_macro`` and so on. With the plusargs in
``tests/cases/stuck_macro_wrong_path.args``, whose path names no macro, no RAM
model arms its fault and the run fails as it must (fail bits read 0). The four-state reset check (``make xcheck``, Icarus) passes and fails as it must
on a copy whose tag clear is not reset. The three model configurations of
``make model`` pass.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - R1
     - high
     - An uncached QP sends one transmit event per cycle. The first one
       misses, but its pending fill appears at the top only some cycles
       later, so events that the top parks directly overtake events still
       inside the slice and the QP's boundaries are appended out of order.
     - Only the slice parks. An event becomes a miss record when its QP
       misses or already holds an MSHR, and records enter the miss queue
       through one FIFO per slice.
     - message model, ``+test=order``, ``+test=hot_qp_miss`` (a QP that
       missed once and then streams both ports, 1,000 of each per 1,000
       cycles)
   * - R2
     - high
     - A fill learns its victim only in S1 and had no slot to write the tag
       word back. An event of the victim QP right behind it hits the stale
       way, so its update lands in the new QP's line or is missing from the
       evict record.
     - The fill takes two S0 slots (tag read and tag write). Operations
       chosen after the tag write read the new word, operations between the
       slots are ordered before the fill, and the fill reads its victim
       through line forwarding.
     - pipeline model and its variant without the tag bypass,
       ``+test=order``
   * - R3
     - high
     - An ACK's write drains from the write buffer between a later ACK's
       bank read and its S3, so the later ACK finds the update nowhere and
       loses it. Separately, operations already past S0 could overflow a
       full write buffer.
     - The write draining in the current cycle and the last two drained
       writes stay forwarding sources, and an operation is chosen only when
       the buffer has room for all writes in S0 to S4 and its own.
     - pipeline model, ``+test=order``. The model cannot reach a full
       buffer at its size.
   * - R4
     - high
     - A single hot QP needs a bank read and a bank write per operation on a
       single port. Reads win, writes do not drain, and the slice falls to
       0.5 operations per cycle, which lowers ``tx_ready`` for all QPs.
     - S1 skips the read for a line in flight or buffered, the buffer merges
       writes to one line, only changed lines are written, and a transmit
       event takes its QP's waiting ACK. The 0.5 per cycle rate for distinct
       lines of one bank half is stated.
     - ``+test=hot_qp``, which accepts both events in every cycle of its
       2,000-cycle window after the changes of cases L7 to L9
   * - R5
     - high
     - A QP has eight single-packet messages outstanding and the last four
       spilled. An ACK retires the first four, nothing reloads the slots, and
       a NAK into the fifth either waits for memory or is matched to the
       wrong boundary and resends the wrong WQE.
     - The context line counts spilled boundaries, new boundaries spill while
       the count is not zero, freed slots are refilled from the ring, and the
       11-cycle bound applies to NAKs whose boundary is cached.
     - ``+test=spill``, whose directed cases and random phase pass after
       cases L10 to L12. Its rate check stays open (case S3).
   * - R6
     - high
     - Nothing cleared the tag valid bits. At power-up the first sweep reads
       unknown tags and ``rtx_valid`` goes unknown, and after ``rst_n``
       alone or MBIST stale or pattern tags give false hits that overwrite
       real contexts.
     - Each slice clears its tag words after each ``rst_n`` release and
       each MBIST end or abort, and the top holds ``ack_ready``,
       ``tx_ready`` and the sweeps off until all are done.
     - four-state Icarus check (``make xcheck``), ``+test=resets``,
       ``+test=mbist``
   * - R7
     - high
     - After a link outage each slice expires a line per cycle into an
       arbiter that passes one, and with ``rtx_ready`` low requests past the
       skid buffer are dropped after their retry was counted. A missing QP
       at two events per cycle also fills the miss queue in 64 cycles.
     - All record paths from a slice to the top are credit-based with the
       credit reserved when the operation is chosen, and ingress lowers
       ``ack_ready`` and ``tx_ready`` while the miss queue's free entries do
       not cover the events inside.
     - ``+test=backpressure``, which also holds eight misses of one slice on
       all its MSHRs and then gives a freed MSHR a ninth, and evicts an armed
       QP while every request credit is out
   * - R8
     - high
     - The TAP had a synchronous reset. With ``tck`` parked and ``trst_n``
       low at power-up, the instruction and start bits stay random, and a
       start bit at 1 lets a controller take the macros in mid-traffic.
     - The TAP controller, instruction register, SIBs and start bits are
       reset asynchronously by ``trst_n`` and kept out of scan, and a start
       bit is written only under SEGSEL through an open SIB.
     - four-state Icarus check with ``tck`` parked (``make xcheck``),
       ``+test=resets`` (``trst_n`` alone)
   * - R9
     - high
     - The four ways of a set are armed and a fifth QP misses into it. The
       evicted QP loses its timer, so if its last packet was lost it hangs.
       Under fixed priority a steady transmit stream also starves the window
       and the sweep.
     - The top keeps and sweeps a table of evicted armed QPs (extended with
       an overflow ring by case S2), and the window and the sweep each take
       the next slot after waiting six cycles (the window ten after its
       entries left with transmit events, see case T1).
     - ``+test=evict_armed``, and ``+test=hot_qp``, which also runs the
       window and sweep case
   * - R10
     - medium
     - A bank macro has all its signal pins on one long edge. The planned 6
       um channel in front of the outer macro fell under the rule that rows
       narrower than 14 um beside a macro are blocked, so the collars and
       hold buffers of half the bank macros had no place at their pins.
     - The channel is 15 um with rows and each column 48.44 um wide. Each
       bank wrapper's cells are placed at its macro's pins before global
       placement.
     - floorplan check in CI: channels, rows and chains pass on the slice
       (run ``rcc_slice-place``), and collar distance passes with the
       wrappers placed at the pins
   * - R11
     - medium
     - A top chain passes a lockup latch from a ``clk`` flop to a ``pclk``
       flop. In shift both clocks come in phase from the tester, but the
       blanket crossing exceptions removed the hold check that the latch is
       there for.
     - Crossing exceptions apply only in ``func`` and ``mbist``, and
       ``shift`` times the scanned clocks as one synchronous group.
     - sign-off timing in ``shift`` at the FF corner at both levels and
       flat, not run yet (no routed layout). The scan shift simulation
       through all chains is not written yet.
   * - R12
     - medium
     - ``COALESCE_DEPTH`` was to be set at synthesis, but cells are counted
       as placed. Hold repair at the macro inputs and scan paths adds cells,
       so a design that synthesizes at 112,000 places well above it.
     - The parameter is set against the placed and repaired count with the
       hold repair share stated, and macro hold is met with delay cells on
       macro clocks hung on the register tree. The synthesized counts came
       out far above the specification's, and both levels miss them.
     - cell counts at synthesis and placement (runs ``rcc_slice-place`` and
       ``rcc-floorplan``). The hold repair share is not measured yet (no
       clock tree).
   * - R13
     - medium
     - With each bump fed as a single point, the M9 drop at a 50 um pitch
       reads about twice that of a bump fed over its pad, so the top's 1.9%
       share fails on modelling alone.
     - Sign-off feeds each bump as points on the M9 straps under its 16 um
       pad.
     - sign-off IR drop at the top, not run yet (no routed layout)

Two cases were left open by the first review. After ``rst_n`` alone the
``clk`` copy of the configuration must again equal the ``pclk`` registers,
which the free-running configuration handshake ensures and
``+test=resets`` and ``+test=apb_credits`` check. After ``rst_n`` alone the
context memory credits and outstanding responses must come back into step
with DMA, which case S5 fixes.

Second review
-------------

A second review of the plan, with those fixes in place, found six more
faults.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - S1
     - high
     - An operation leaves its line unchanged. The next operation on the line
       skips its bank read because the line is in flight, but nothing was
       written to the buffer, so by its S3 no source holds the line and it
       updates garbage.
     - The S3 result of each operation, changed or not, stays a forwarding
       source in S5 and S6, ranked ahead of the write buffer.
     - pipeline model, ``+test=order`` (unchanged line in flight)
   * - S2
     - high
     - The evicted-armed table is full and each pending fill must evict an
       armed line. Table entries leave only through a timeout that needs a
       fill, and fills wait for the table, so the cache deadlocks.
     - The table keeps the 16 earliest deadlines and moves the others to an
       overflow ring in context memory, read back as the table frees. Fills
       and installs do not wait for the table or the ring. The event ports
       close while the ring holds 3,584 entries or more, which leaves room
       for every eviction that the events already admitted can cause.
     - ``+test=evict_armed``
   * - S3
     - medium
     - A QP streaming short messages spills one boundary per message, each a
       separate write of a 128-bit word, and the spill writes crowd fills off
       the context memory port.
     - A spill collector merges spills to one ring word and writes it once
       with a lane mask, keeping each word open in one of its 128 entries
       until its last lane, and refill and rewind read through it.
     - ``+test=spill`` (100 cached QPs with 16 spilling messages each,
       1,000 transmit and 1,000 ACK events per 1,000 cycles against 1,000);
       ``+test=spill_cold``, the same traffic with the fills of its QPs
       inside the measured rounds, is a listed miss (row L15)
   * - S4
     - high
     - A cumulative ACK passes all four cached boundaries into the spilled
       ones. The refill then loads boundaries that are already
       acknowledged, and a later NAK or timeout uses a retired message.
     - The refill skips acknowledged boundaries, reduces the spill count for
       them and asks again while slots are free and the count is not zero.
       An ACK of everything empties the ring.
     - ``+test=spill`` (cumulative ACK past the cached four)
   * - S5
     - high
     - ``rst_n`` alone arrives while reads are outstanding. Their responses
       come back after the reset and are taken as answers to new reads with
       the same tag, and the credit counts on the two sides disagree.
     - A restart handshake (``cm_restart_req``, ``cm_restart_ack``) makes DMA
       discard the old session and both sides start with full credits.
     - message model with ``rst_n``, ``+test=resets``
   * - S6
     - high
     - MBIST started in mid-traffic overwrites the macros. Afterwards the top
       and the slices resume with pending fills, parked events and replay
       locks that refer to destroyed lines.
     - All functional ``clk`` state is held in reset while any controller
       runs, and the tag clear and the restart handshake follow. Cached
       contexts are lost and software must set the QPs up again.
     - ``+test=mbist``, ``+test=resets`` (MBIST started in mid-traffic)

Model findings
--------------

Each variant of ``make model-variants`` removes one rule from a Murphi model
and must fail. Eight of them found faults that became rules of the design.
The ninth, ``pipeline_no_tag_bypass``, reproduces R2. Where the RTL meets the
rule in another way than the model, the fix column says how.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Variant
     - Failing case
     - Fix
     - Covering test or run
   * - ``messages_two_paths``
     - The miss record of QP A is taken before the evict record of A that
       the slice emitted earlier, so the fill read of A goes out before A's
       victim write and installs a stale context.
     - A fill read waits while an evict record of its QP is in the memory
       record inbox. Victim writes leave at the highest priority of the
       context memory port.
     - ``+test=order`` (victim QP and installed QP right after a fill), and
       the DMA model's check in every run that no line is written while a
       read of it is outstanding
   * - ``messages_no_install_room``
     - Every way of a set is locked. An install beat blocks the fill port
       and the replays that would unlock a way wait behind it (at full size,
       five uncached QPs of one set, each with a parked event).
     - The top holds an install while four replay lists of its slice and
       set hold their lock, and the slice's fill waits for a lock to be
       released. The model's hold at S0 is not built.
     - ``+test=order`` (five pending fills of one set with parked events)
   * - ``messages_refill_kept``
     - A line is evicted while its refill is outstanding. The memory copy
       keeps ``refill_pending`` set, so the QP never asks for a refill
       again.
     - The evicted context is written with ``refill_pending`` cleared. The
       top returns an empty beat for a refill whose QP's evict record has
       arrived, and the slice drops a beat for a QP that is not cached or has
       no refill pending.
     - ``+test=spill`` (evictions while a refill read is held)
   * - ``messages_no_collector``
     - A refill reads a ring word while the boundary it needs is still in
       the spill collector.
     - Refill and rewind read only after the spill records that reached the
       top before them have been taken and while no spill waits in the
       collector, and take a snapshot of the collector's lanes when the read
       is accepted.
     - ``+test=spill`` (fifth message spilled into the collector, NAK into
       it)
   * - ``messages_no_skip``
     - A refill installs a boundary that is already acknowledged.
     - The refill skips acknowledged boundaries and only lowers the spill
       count and advances the head for them.
     - ``+test=spill`` (cumulative ACK past the cached four)
   * - ``messages_no_readback_slot``
     - While an overflow read-back is in flight, a new evicted armed QP
       takes the free table entry and the read-back finds the table full.
     - While the ring holds entries or a read-back is in flight, a new
       evicted armed QP takes no free table entry, and the ring is read
       back one entry at a time.
     - ``+test=evict_armed``
   * - ``messages_no_drain``
     - Credit pulses in flight when ``cm_restart_ack`` rises raise a credit
       count above 8.
     - DMA raises ``cm_restart_ack`` only after its earlier credit pulses
       have arrived, and each side ignores credit pulses while
       ``cm_restart_req`` is 1.
     - ``+test=resets`` (``rst_n`` with reads outstanding and credits in
       flight)
   * - ``pipeline_no_post_stages``
     - An unchanged operation leaves S4 without a write, and the next
       operation on its line, whose read was skipped, finds no source (case
       S1, 15 cycles).
     - Every S3 result stays a forwarding source in S5 and S6.
     - ``+test=order`` (unchanged line in flight)

Later changes
-------------

The RTL changed the design in the ways below after the reviews. Each change
was worked through in the same way, with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - L1
     - high
     - A QP's ACK arrives 64 cycles after its transmit event. The transmit
       event still waits in its slice's transmit FIFO or in the top when the
       ACK is applied, so the ACK finds its PSN beyond ``snd_nxt`` and is
       dropped. The QP later times out from PSN 0.
     - Every ACK-port event in a slice carries the number of transmit events
       ahead of it in the transmit FIFO and issues only when that count is
       zero. The ingress holds an ACK-port event behind transmit events of
       its QP still in the top, and a transmit event behind ACK-port events
       of its QP, and the slice holds a transmit event behind an earlier
       ACK-port event of its QP in its ACK FIFO. A timeout is skipped while
       an accepted ACK or NAK of its QP is still inside the slice ahead of
       S2.
     - every testbench run, which lets an ACK name a message whose transmit
       event was taken one cycle earlier, and ``+test=nak_latency``, which
       aims a NAK to sit in S0 while a sweep timeout of its QP is in S2
   * - L2
     - high
     - The inbox entries of a slice all hold refill or rewind records. Their
       engines wait for the slice's fill channel, while the slice waits with
       a fill for the memory credits that those records hold, so both stop.
       A refill operation that waited for a memory credit could also wait
       for ever, because the top keeps refill records, and their credits,
       until the slice takes the beat.
     - A refill record returns its credit on arrival and waits in a refill
       queue of its own, and every refill gets exactly one beat back, empty
       if its QP was evicted. Evict and spill records pass waiting rewind
       records, and a rewind that cannot park its beat hands it to the
       refill queue. A slice keeps at most two refills open, and refills
       found blocked are listed and retried by the sweep. Refill operations
       and sweeps take a memory credit only when one is free, and a fill
       waiting for its evict credits keeps lower operations from taking
       them.
     - ``+test=order`` (random traffic over full sets),
       ``+test=evict_armed``, ``+test=spill``
   * - L3
     - high
     - Five uncached QPs of one set each have a parked event. Four installs
       lock all four ways, and the slice takes the fifth install, finds no
       unlocked way and holds the fill channel, while the replays that would
       unlock a way wait behind it.
     - The top holds an install while four MSHRs of its slice and set hold
       their lock, counting each from its install until the slice reports
       the MSHR free, and keeps sending replays. A fill in the slice then
       always finds a way.
     - ``+test=order`` (five pending fills of one set with parked events)
   * - L4
     - medium
     - A NAK into a spilled message goes to the rewind engine, and a later
       NAK of the same QP hits in the slice. Its request leaves first, so
       the QP's requests are out of order.
     - The arbiter holds a slice's requests for a QP while a rewind record
       of that QP and slice is arriving, in the inbox or in the rewind
       engine before its request is granted.
     - ``+test=spill`` (random phase), with case L12
   * - L5
     - medium
     - A timer expires while the QP's oldest outstanding boundary is
       spilled. The request has no WQE index for that message and names a
       stale WQE or offset.
     - The timeout is held while the oldest boundary is spilled. The sweep
       asks for a refill instead, and a later sweep fires.
     - ``+test=spill``
   * - L6
     - high
     - A refill record is taken ahead of an older spill record of its QP
       while the collector is busy. Its ring read misses the spilled
       boundary, which is then installed with stale contents.
     - A refill job waits until the evict and spill records that arrived
       before it have been taken, and a rewind record never passes an older
       evict or spill record.
     - ``+test=spill``
   * - L7
     - high
     - One QP sends an ACK and a transmit event in every cycle. The ingress
       held each ACK-port beat behind the transmit events of its QP on the
       path and each transmit event behind the ACK-port beats, so the two
       ports took turns and each accepted in every other cycle.
     - A transmit event waits only behind an older NAK of its QP. An
       ACK-port beat no longer waits in the top. It counts the older
       transmit events of its slice on the path and carries the rest into
       the slice, which waits for them with the ones in its FIFO. Younger
       transmit events are not counted, because one that waits behind an
       older NAK would then wait for that NAK's count.
     - ``+test=hot_qp``, ``+test=order``, ``+test=workload``
   * - L8
     - high
     - The same QP after one slot went to the sweep. The next ACK merged into
       the newest window entry and took a larger count, every later ACK
       merged again, so no transmit event found an entry with a zero count,
       the ACKs issued as operations of their own and the transmit FIFO
       filled.
     - An ACK merges only into an entry that waits for the same transmit
       events, or into any when at most one entry is free, and a transmit
       event takes any waiting entry of its QP whose count is zero.
     - ``+test=hot_qp``, and ``+test=order``, which streams ACKs of one QP
       into the full window of a stopped slice, where they must merge into
       the QP's newest entry whatever its count
   * - L9
     - high
     - Case R4 with the ports open: the QP keeps about 12 messages
       outstanding, so every boundary spilled and every freed slot waited
       for a refill through the top, each operation kept its memory credit
       to S4, and the ring filled with acknowledged boundaries.
     - A boundary extension of 12 entries keeps the boundaries after a
       line's cached four in the slice, for one line at a time. Its compares
       are made in S2 and S3 only selects. The line is flushed to the ring
       before it is evicted. An operation returns its memory credit at S3
       unless it can emit a record.
     - ``+test=hot_qp`` (one QP), ``+test=order`` and ``+test=spill``
       (evictions of the extension's line, which flush it)
   * - L10
     - high
     - Nine QPs of one slice with up to 12 messages each. ACKs pass the
       cached slots while a refill is on its way, each refill skipped at
       most four acknowledged ring entries, and the slice kept only two
       refills open, so rings reached 32 entries with 8 messages outstanding
       and boundaries were dropped. NAKs then named a wrong message, or none
       (an error request at retry 1).
     - A refill record carries ``snd_una``, and the top skips every ring
       entry acknowledged by then, scanning from the newest word back. The
       beat starts with the last skipped entry and counts the others in
       ``fill_skip``. Each slice has five refill contexts (case L16) and
       keeps six refills open, and a rewind asks for a refill only when one
       can be opened.
     - ``+test=hot_qp`` (second phase), ``+test=spill`` (random phase),
       message model with the skip
   * - L11
     - high
     - A fill chooses the line that owns the boundary extension as its victim
       while the extension is empty, and a transmit event of that QP ordered
       before the fill appends to it before the tag write. The evict record
       misses the boundary.
     - The extension is closed to every line from the victim choice to the
       tag write, and the flush is decided one cycle after the choice.
     - ``+test=order``
   * - L12
     - medium
     - A slice's request for QP A waits behind an older rewind of A. A NAK of
       A that goes to the rewind engine after it keeps the request held, and
       its request leaves first. A rewind still in the slice's record queue
       could not hold a request at all.
     - Rewind records are numbered per slice and requests carry the number
       of rewinds before them. A request waits only for earlier rewinds of
       its QP, and for any earlier rewind that has not reached the top.
     - ``+test=spill`` (random phase)
   * - L13
     - low
     - STATUS_CLR clears STATUS.spill_overflow, and the slice's sticky flag
       sets it again a few cycles later, until ``rst_n``.
     - A slice pulses ``spill_overflow`` once per dropped boundary.
     - not covered by a run: no testbench run overflows a ring, and
       ``+test=spill`` checks that the bit stays clear
   * - L14
     - medium
     - The workload of R1 (1,024 QPs, ACK and transmit events offered in
       every cycle) took 968 ACK-port events per 1,000 cycles. A fill with a
       victim reserves two memory credits while the operations of the last
       three cycles hold three of the four, so fills and then all events
       waited for credits as evictions grew. A burst of ACK-port events into
       one slice then filled its window and its two ACK skid entries, and a
       full skid stops the whole ACK port.
     - Six memory credits and six inbox entries per slice. The ACK skids
       hold 8 entries per slice. A window with at least 7 entries goes ahead
       of transmit events while the transmit FIFO holds at most 3, decided
       from flops of the cycle before, so the choice path does not grow.
     - ``+test=workload`` (FIGURE ack_per_kcycle, tx_per_kcycle);
       ``+test=workload_95``, at 94% hits with context memory answering in
       30 to 80 cycles, is a listed miss
   * - L15
     - medium
     - 100 cold QPs with 16 messages each: the 100 first fills held the
       top's 8 fill slots for the read latency each, the slices' MSHRs
       filled, and every transmit FIFO waited for a free MSHR, so the port
       ran at 923 transmit events per 1,000 cycles.
     - Twelve fill slots on tags 0 to 23. The refill contexts no longer own
       tags, but borrow one of four shared tags (24 to 27) per read. Slots
       send and install in the order they were started, because with more
       slots the lowest free one is no longer the oldest, and a fill of one
       set then took another victim than the one its miss would take.
     - ``+test=spill`` (rate), ``+test=evict_armed`` (victim written right
       after the fill response)
   * - L16
     - high
     - Case L10 with the port changes of L14: the hot slice's three refill
       contexts were busy about 80% of the time (1.7 ring reads of about
       27 cycles per refill), refills waited for room, rings filled and
       boundaries were dropped again with two of eight seeds (one of eight
       with four contexts).
     - Five refill contexts per slice and a one-job queue, so a slice still
       keeps six refills open. Reading the two newest ring words at once
       would halve a context's time instead, at the cost of a second
       snapshot of the collector lanes.
     - ``+test=hot_qp`` (second phase), no dropped boundary with seeds 1
       to 8
   * - L17
     - high
     - A fill evicted the owner of a slice's boundary extension while the
       owner's entries wrapped past entry 11. The flush took the index of
       the last entry as the head plus the count plus 11, which wraps twice,
       so it read entries 12 to 15 and wrote the two newest boundaries of
       the ring as zero. NAKs into those messages then produced no request
       (QP 4457, psn 5 to 8, in ``+test=spill``).
     - The last entry is taken one step back from the tail, so each index
       sum wraps at most once.
     - ``+test=spill`` (``case_extension_wrap`` evicts such an owner in
       every slice; with the old index it fails with 16 errors, the first
       "ring entry 30 of QP 4268 written back as wqe 0 end 000000")
   * - L18
     - medium
     - A slice's MBIST fail bits read 0 through the TAP as soon as its start
       bit was written back to 0. The top holds a slice in reset while
       another controller runs and for a cycle after its own start level
       falls, and that reset clears the slice's controller.
     - The top keeps a copy of each slice's fail bits that follows the
       slice while its start level is high and holds its last value until
       the next start, and the TAP reads the copy.
     - ``+test=mbist_fault`` (fail bits read again after the start bits
       are written back to 0)
   * - L19
     - medium
     - A slice is stopped by misses held on all eight MSHRs, and its window
       is full with one entry per QP, so the newest entry of the QP whose
       ACKs arrive is also its only one. The specification merges an ACK
       into its QP's newest entry whatever the transmit counts once at most
       one entry is free. In the RTL the NAK lookup takes its QPN from the
       head of the ACK FIFO even when the head is an ACK, and its match
       (``nak_first``) goes into ``busy_now``. The QP's first entry then
       counts as taken, so no ACK merges when the newest entry is also the
       first. In ``+test=crowded_merge`` ``ack_ready`` stays low for 187 of
       the 200 cycles in which the slice is stopped (BENCH FAIL at cycle
       778).
     - The NAK lookup's match counts as taken only while the head of the
       ACK FIFO is a NAK (``nak_lookup`` of the window), since only a NAK
       takes its QP's first entry along. This change was made after the
       RTL freeze, for this failing case. The term can never decide, since
       ``busy_now`` is read only while the head is an ACK: a copy without
       it gave the same workload logs for seeds 1 to 5 and 7, and passed
       the twelve bench runs. The signed-off slice keeps it.
     - ``+test=crowded_merge``, in the bench lists of ``design.json`` and
       ``designs/rcc_slice.json``
   * - L20
     - high
     - The top counted a replay list as locked for 31 cycles after its last
       replay beat entered the slice. A beat can wait longer there, behind a
       replayed transmit event that waits for two memory record credits, so
       the top offered an install into a set whose four ways were locked.
       The slice took the install and, while its fill waited for a victim,
       took no replay, so no lock was released and both ports stopped
       (``+test=locked_set``, BENCH FAIL at cycle 8,479).
     - The slice reports each MSHR that a replay frees (``miss_unlock``),
       and the top counts a list as locked from the install until that
       report. The slice sets a lock later than the top and clears it
       earlier, so the top never counts fewer locks than the slice holds.
     - ``+test=locked_set``
   * - L21
     - high
     - The two evict records of a fill leave the record inbox together. The
       first could pass a spill held for a reader of its ring place, and
       when that reader finished before the second record was taken, the
       second waited behind the spill, which may not be taken inside the
       pair. The slice's inbox took nothing more while its records held
       five of its six memory credits (``+test=locked_set`` with traffic
       seeds 3, 8, 16 and 17 after the mend of L20).
     - While a pair is open, its second record is ordered only behind older
       evict records, so it passes every spill.
     - ``+test=locked_set +traffic_seed=3`` (BENCH FAIL at cycle 12,281
       without the change)
   * - L22
     - medium
     - A refill deferred for want of a memory record credit set
       ``refill_owed``, which only a refill record cleared. When the line
       no longer needed a refill, every operation kept reserving two
       memory credits, so a QP alone in its slice ran at three operations
       in four cycles (``+test=hot_qp_alone``: 2,000 ACK and 1,500 TX in
       2,000 cycles).
     - The slice notes the line whose refill it deferred, and the next
       operation applied to that line sends the refill or finds none
       needed, and clears the flag.
     - ``+test=hot_qp_alone``
   * - L23
     - medium
     - A transmit event waited at the head during its QP's replays only
       when the transmit event before it was of the same QP, so the events
       of two hot QPs that alternate parked behind each other's replays and
       their lists never emptied (``+test=hot_qp_pair``: 1,056 ACK and 788
       TX in 2,000 cycles, 101 events parked on a locked line).
     - Each MSHR keeps a hot bit, set when an event parks on it while it is
       the line's replay lock. A transmit event of a hot QP waits at the
       head as well.
     - ``+test=hot_qp_pair`` (2,000 ACK and 2,000 TX in 2,000 cycles with
       the mend of row L26)
   * - L24
     - high
     - A QP with 36 messages outstanding, of which an ACK retires the seven
       oldest (four cached, three in the ring), sends seven more. The ring
       counts 32 entries, acknowledged ones included, and the new
       boundaries are written over ring places 0 to 6, of which places 3 to
       6 hold the unacknowledged WQE 7 to 10. A timeout then names WQE 11
       (``+test=full_ring_seven``, ``+test=full_ring_ten``). When the line
       keeps its 32 newest entries, ``msg_start`` is set to ``snd_una``,
       which can lie inside a message (``+test=set_msg_start``).
     - The ring holds 64 entries in an address region of its own. A refill
       skips every acknowledged entry by its count, without reading it, and
       a place is written over only when its entry and the next one are
       acknowledged (specification, Full ring). ``msg_start`` stays the
       first PSN of the message at ``spill_head``.
     - ``+test=full_ring_seven``, ``+test=full_ring_ten`` (both fail at
       their drain, see above), ``+test=set_msg_start``,
       ``+test=full_ring_clear``; ``make model`` (ring model)
   * - L25
     - high
     - 100 QPs over the four slices with five messages outstanding each,
       one new message and one ACK of the oldest per cycle: a spill into a
       ring counted full waits in the inbox for its QP's refill while it
       holds a memory record credit, all six credits of a slice end up held
       so, and both ports run at the refill turnaround
       (``+test=acked_spill_rate``: 328 TX and 328 ACK per 1,000 cycles;
       ``+test=acked_spill_rate_16``, 16 outstanding: 19 TX and 20 ACK). With
       that mended, the spill collector of four entries wrote every spilled
       boundary as a word of its own, because no two spills of one word came
       close enough together to merge, so the context memory port carried
       about 900 writes and 100 refill reads per 1,000 cycles, and both
       ports ran at 921 and 908. The refill engine's reads also served the
       lowest contexts first, so the refills of slices 2 and 3 waited for
       the four read tags for thousands of cycles.
     - No spill waits for a refill, and a refill skips acknowledged
       entries without reading them. The spill collector keeps each ring
       word open in one of 128 entries until its last lane (specification,
       Spill collector and refill), which takes the ring writes to about one
       per four spills, and the refill contexts take turns for the read
       tags.
     - ``+test=acked_spill_rate``, ``+test=acked_spill_rate_16``: 1,000 TX
       and 1,000 ACK per 1,000 cycles with seeds 1 to 6, the port at about
       360 requests per 1,000 cycles (230 to 250 writes, 110 to 130 refill
       reads)
   * - L26
     - high
     - A QP alone in its slice with an ACK and a transmit event in every
       cycle, each ACK leaving 0 to 30 of its newest messages
       unacknowledged: once its line spilled, ``spill_count`` never
       returned to 0, so every transmit event spilled. A spill held its
       memory record credit for nine cycles, from the choice until the top
       had taken the record from its inbox and the credit was back, against
       six credits, so the slice ran at six operations in nine cycles while
       every event spilled, and every refill beat took an operation slot
       (``+test=hot_qp_lag``: 1,731 to 1,946 TX in 2,000 cycles). Of two
       such QPs the line without the extension spilled with every event
       (``+test=hot_qp_pair_lag``: 1,263 to 1,276 TX).
     - The extension keeps the newest boundaries of a line whose ring is not
       empty, after the ring, and an ACK that reaches them empties the ring.
       A memory record reserves an entry of a seven-entry record queue, free
       again when the record leaves the slice, and leaves with one of the
       top's six credits. Operations with a transmit event ask for no
       refill, and a line after its ring asks only from a sweep. Its refill
       and rewind records name the extension's first PSN as the end of the
       ring, since a boundary that the extension gives to the ring after the
       record can take a place that the refill reads. The slice holds the
       events of an evicted QP until its evict records have left the queue,
       and a NAK while its rewind records in the slice and the inbox could
       exceed six.
     - ``+test=hot_qp_lag``, ``+test=hot_qp_pair_lag``,
       ``+test=hot_qp_pair`` (2,000 ACK and 2,000 TX in every round);
       ``make model`` (ring model) and ``make model-variants``
       (``ring_end_nxt``), whose counterexample has no bench case yet

Review of the spill collector
-----------------------------

The 128-entry spill collector and the refill engine's turns changed the
architecture, so the plan was reviewed again, from the requirements, the
specification and the interface document alone, without the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - C1
     - high
     - The plan said only that the collector compares a read's word in the
       cycle of the read and gives the lanes in the next. A spill of ring
       index 8 that is pending in the cycle of the read enters its entry at
       that edge, after the compare, so a snapshot taken from the entries
       alone misses it, the refill returns the older lap's lane, skips it as
       acknowledged and moves ``spill_head`` past an outstanding boundary.
     - The RTL takes the lanes of the pending spill and the skid entries in
       the cycle of the read and lays them over the matched entry's lanes in
       the next cycle. The specification now states which state each part
       of the snapshot is taken from.
     - ``+test=acked_spill_rate`` (one spilled boundary per QP, refilled
       while its word is open), ``+test=spill``, ``+test=collector_full``
       and ``+test=collector_held_word`` pass, but no case is known to put
       a spill in the pending register in the cycle of a read of its word
   * - C2
     - high
     - Legal traffic in which most transmit events spill: with more than
       about 100 QPs in turn each spilling, the collector writes words
       before they are complete and every transmit event costs a ring
       write again; with 200 QPs over the slices and 8 messages outstanding
       each, spill writes, fills and refill reads ask for more than one
       request per cycle, and the record inbox takes one record per cycle
       for spills and evict records together, so one ACK and one transmit
       event per cycle cannot be held.
     - None in this design. The specification states the bound (Spill
       collector and refill); the throughput cases stop at 100 spilling
       QPs.
     - Not written: no bench case runs more than 100 spilling QPs in turn
   * - C3
     - medium
     - The sizing said a word takes about 4Q cycles to fill and that 128
       entries leave a fifth to spare for 100 QPs. A word opened at lane 0
       is complete after 3Q cycles, but an early write shortens the life of
       every later entry, so from a cold start about 104 QPs already cost a
       write per two spills and 120 one per spill.
     - The specification gives the corrected derivation and the bound.
       Allocation from free entries, which would reuse a completed word's
       entry at once, was not made.
     - ``+test=acked_spill_rate``, ``+test=acked_spill_rate_16`` (100 QPs);
       not written beyond 100
   * - C4
     - medium
     - The collector adds about 21,700 flops and 58,000 cells to the top's
       own logic, twice the top's planned 16,000 cells, and no requirement
       names 128 entries.
     - None: the entry count follows from the throughput cases with 100
       spilling QPs. The top's size miss stands in ``signoff/pending``.
     - ``make top-synth``
   * - C5
     - low
     - Marked entries are written lowest index first, so at the pointer's
       wrap from 127 to 0 newer entries leave before the older ones that
       the next allocations need.
     - None. It costs a spill a wait only while the port is busy.
     - Not written
   * - C6
     - low
     - The plan's rule that a word is written once a spill reaches its
       lane 0 read as if every forward word were written as soon as it
       opened.
     - The specification says that only a spill that merges into lane 0
       starts a write, and that a spill that opens an entry never does.
     - ``+test=acked_spill_rate`` (ring writes per spill)
   * - C7
     - low
     - After ``rst_n`` or an MBIST run, the interface said only that the
       QPs must be set up again, while the collector also loses lanes of
       QPs evicted long before.
     - The interface document says that every QP with messages outstanding
       must be set up again.
     - ``+test=resets``

Review of whole-word spills
---------------------------

Case C2 left a bound on the number of spilling QPs, so the spill policy was
changed and reviewed again from the requirements, the specification and the
interface document. The cached slots now keep a QP's newest boundaries and
are spilled as one whole ring word when a transmit event finds them full, and
nothing is read back from the ring except by a rewind. This makes cases C1 and
C3 to C7 obsolete, together with the refill and boundary extension rows L2,
L5, L6, L9 to L11, L16, L17, L22, L25 and L26.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - W1
     - high
     - Case C2: 200 QPs over the four slices, each with five one-PSN
       messages outstanding, one new message and one ACK of a QP's oldest
       message per cycle in turn. With a ring tail written one boundary at a
       time, any fixed collector has a QP bound, and past it every spill
       costs a write and every freed slot a refill read.
     - Full slots spill as one aligned word, one record and one write per
       four transmit events for any number of QPs, and the new boundary
       takes slot 0. An ACK before ``msg_start`` only moves ``snd_una`` and
       one that reaches it empties the ring, so no refill read remains. The
       collector is a queue of whole words (specification, Boundaries and
       spills, Full ring, Spill collector).
     - ``+test=spill_rate_200`` (1,000 TX and 1,000 ACK per 1,000 cycles,
       240 context memory requests per 1,000 cycles, all of them ring word
       writes, and every NAK into a spilled message answered);
       ``make model`` (ring model) and its five variants
   * - W2
     - medium
     - A go-back-N NAK names the oldest outstanding message, which now lies
       in the ring whenever a QP has more than four messages outstanding,
       so such NAKs take a context memory round trip instead of 11 cycles.
     - None in this design. The specification states which NAKs the
       11-cycle bound covers (NAK latency): those into a cached message,
       which includes every NAK of a QP that has not had more than four
       messages outstanding since its ring was last emptied.
     - ``+test=nak_latency``, ``+test=nak_latency_sweep``
   * - W3
     - medium
     - A timeout whose oldest message is in the ring reaches ``rtx_data`` a
       ring read after the timer was re-armed, so a later event of the QP
       can see the re-armed timer before the request leaves.
     - The request is decided when the timeout is applied and keeps the
       order of the QP's requests through the rewind fence. The testbench's
       reference model takes such a late timeout ahead of the requests of
       the events taken after it, and judges a timer re-armed by a timeout
       from its request less one guard.
     - ``+test=spill`` (twenty outstanding messages), ``+test=order``,
       ``+test=locked_set``
   * - W4
     - low
     - The slice cannot tell which ring entries are acknowledged, so a QP
       with more than 36 messages outstanding can lose the ring entries of
       its oldest messages without notice.
     - Under the limit a word spilled into a full ring takes only
       acknowledged places (Full ring). ``spill_overflow`` is pulsed only in
       the certain case, a full ring that no ACK has passed since it began.
     - ``+test=resets``, ``+test=apb_credits`` (69 messages without an ACK)
   * - W5
     - low
     - The boundary extension of 12 entries kept a hot line from spilling
       while each spilled boundary cost a write and its refill a read. With
       whole-word spills a hot QP costs one write per four transmit events
       and no read, so the extension only saves writes, and its entries,
       compares and flush before an eviction are cells that no case needs.
     - The extension is removed. The slots are the only boundaries kept in
       the slice (specification, Boundaries and spills).
     - ``+test=hot_qp_alone``, ``+test=hot_qp_pair``, ``+test=hot_qp_lag``,
       ``+test=hot_qp_pair_lag``: 2,000 ACK and 2,000 TX in 2,000 cycles in
       every round, no context memory read and 436 to 500 ring writes

Review of the rewind path
-------------------------

The whole-word spill plan was reviewed again from the requirements, the
specification and the interface document. The review found the faults
below and twelve unclear points, which the specification and the interface
document now settle (rows P10 and P11). Row P12 was found by a run of the
fixed design.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - P1
     - high
     - 200 QPs with five one-PSN messages outstanding each, an ACK of each
       QP's oldest message per cycle. After T12 a QP holds slot {12} and
       ring entries 8 to 11. The usual go-back-N NAK, for PSN 8, lies before
       ``msg_start`` and goes through the rewind engine, so it misses the
       11 cycles of requirement 4.
     - None in the design. Keeping the oldest message cached for any number
       of spilling QPs needs a ring read per four ACKs of each such QP,
       about 0.9 context memory requests per cycle at 95% hits, and a
       refill engine. The specification reads "a NAK that hits" as a NAK
       into a cached message, states the conditions exactly and derives a
       NAK into the ring as ``L`` + 27 cycles for a one-word search
       (NAK latency).
     - ``+test=nak_latency``, ``+test=nak_latency_sweep`` (11-cycle bound);
       ``+test=spill_rate_200_nak`` (NAKs into the ring)
   * - P2
     - medium
     - T0 to T3 fill the slots, T4 spills them and takes slot 0, ACK 3
       leaves two messages outstanding. NAK 3 is one of the four newest
       messages but lies in the ring, so "every NAK into one of the four
       newest messages" is false.
     - The NAK latency section states the exact condition: after the ACK
       part the ring is empty, that is ``spill_count`` is 0 or the PSN is
       not before ``msg_start``, and no earlier rewind of the QP is open.
     - ``+test=nak_latency``
   * - P3
     - high
     - Rewinds of nine words with two reads in flight take about 143
       cycles each, so more than one NAK into the ring per 143 ACK-port
       events, a burst of NAKs or a storm of timeouts stops the ACK port.
     - The slice bounds the search to the newest min(36, ``msg_start`` -
       ``snd_una``) entries, usually one word, and the engine keeps up to
       seven reads in flight on tags 24 to 28, 30 and 31. A one-word
       rewind takes ``L`` + 15 cycles of the engine and a nine-word one
       ``L`` + 63 (Rewind).
     - ``+test=spill_rate_200_nak`` (about one NAK into the ring per 1,000
       ACK-port events); ``make model`` (ring model, variant
       ``ring_bound_part_word``)
   * - P4
     - high
     - A hot QP spills into the oldest searched word of its own open
       nine-word rewind about 32 cycles after the NAK. Held until the
       rewind is done, its spills take all six credits of the slice and
       stop the transmit port for about 80 cycles.
     - A held spill is released once the engine's read of its word has
       been accepted or the engine has found the message, which the
       interface document's same-address order makes safe (Memory record
       inbox).
     - ``+test=nak_spill_wrap``, ``+test=collector_held_word``;
       ``make model`` (ring model, variants ``ring_no_hold`` and
       ``ring_hold_at_take``)
   * - P5
     - medium
     - A search that stops early leaves a read in flight on a fixed tag,
       and the next record reuses that tag while the read is outstanding.
     - The engine leaves a search only once none of its reads is
       outstanding, dropping the words that arrive after the find, and
       takes the next record only after that.
     - ``+test=spill``, ``+test=nak_spill_wrap`` (the testbench's context
       memory model fails a tag reused while outstanding)
   * - P6
     - medium
     - A QP with 41 one-PSN messages outstanding and no ACK gets a NAK for
       PSN 0. The newest 36 entries start at PSN 4, and the first lane
       ending at or after PSN 0 names WQE 4.
     - The limit of 36 and the outcome past it are in the interface
       document. The engine checks the found lane's first PSN and sends an
       ``RQ_ERROR`` request with a pulse on ``spill_overflow`` when it is
       after the PSN.
     - ``+test=ring_past_limit`` (a NAK past the limit; no run times out a
       QP past its limit); ``make model`` (ring model, variant
       ``ring_search_short``)
   * - P7
     - low
     - A line installed with one slot in use and 12 transmit events
       replayed after it spills three words, not two.
     - The specification gives ceil((12 + ``b`` - 4) / 4). Every spill
       record reserves its own queue entry, so nothing was sized on two.
     - ``+test=hot_qp_miss``
   * - P8
     - low
     - A spill held in the inbox carries outstanding boundaries that are
       neither cached nor at their place, against ordering rule 5.
     - Rule 5 and the Full ring facts include spill records on their way
       to the collector. The ring model checks it with the hold, the
       snapshot and the overwrite.
     - ``make model`` (ring model)
   * - P9
     - low
     - A timeout starts a nine-word rewind, and a NAK of the same QP that
       hits the slots 20 cycles later waits for that rewind's request.
     - Stated in NAK latency as the fourth condition of the bound. The
       bounded search shortens the wait to one round trip in the usual case.
     - ``+test=order``, ``+test=locked_set``
   * - P10
     - low
     - Unclear points U1 to U6: the meaning of "a NAK that hits", the
       rewind record's first index, the count of a spill into a ring that
       is not full, when the engine is idle, the use of the two segment
       buffers, and the slice port ``fill_skip``.
     - Specification: NAK latency, Rewind, Context updates. Interface:
       Memory records and Slice partition ports. The two segment buffers
       are required by requirement 1 and alternate per record, each using
       64 entries.
     - none needed
   * - P11
     - low
     - Unclear points U7 to U12: the testbench's request credit return,
       when a NAK keeps its queue entry, the eviction pair in the inbox,
       the order of the record queue, the reason for the spill writes'
       yield, and the ring words lost at a reset.
     - Specification: Record credits, Memory record inbox, Context memory
       port. Interface: Credits, Collisions and Resets. The testbench's
       context memory model returns each request credit one cycle after the
       request, so the port is not limited to 8 requests per round trip.
     - none needed
   * - P12
     - medium
     - Found in the ``spill_rate_200_nak`` run: the 200 QPs started with the
       same five messages, so in some rounds every transmit event spills,
       one spill per cycle. The inbox, the output register and a collector
       of two words carried two spills in three cycles, the slices' record
       queues filled with spill records, a NAK into the ring waited 149
       cycles behind them and ``tx_ready`` fell for 6 cycles.
     - The collector holds three words, so the inbox takes a spill in every
       cycle (Spill collector).
     - ``+test=spill_rate_200_nak``, ``+test=spill_rate_200``,
       ``+test=collector_full``, ``+test=collector_held_word``

Review of the write buffer room rule
------------------------------------

The room rule of Bank access and write buffers changed so that a line in
flight that holds an entry is not counted again, which lets two hot QPs
whose lines lie in one bank half run at one operation per cycle
(``+test=hot_qp_pair_half``). The changed rule was reviewed from the
requirements, the specification and the interface document alone. The
review worked its cases by hand and in a small model of one bank half,
which is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - B1
     - high
     - A pass sweep of line Z, then a transmit event of QP z two cycles
       behind it. The event is left out as the later operation of its QP,
       and the sweep is left out because it never writes, so nobody counts
       line Z. With events of two more QPs chosen behind them, five lines
       need the four entries and the last write, nine cycles later, finds
       no entry. A fill's first slot hides its second slot in the same way.
     - An operation is left out behind an older one of its QP only when
       that one counts. Behind a first fill slot or a pass sweep it counts
       its line itself.
     - Not written: no bench case puts a pass sweep or a fill's first slot
       right ahead of an operation of its QP while the half is crowded
   * - B2
     - medium
     - A half's buffer holds four entries and every line is armed. Pass
       sweeps need no room, their reads claim S1 in every cycle, and the
       buffer drains only in a cycle that S1 leaves free, so it stays full
       while the pointer walks the half's armed lines, up to 252 cycles.
       A NAK into the half waits that long and the transmit port stops.
     - A pass sweep is chosen only while its half's buffer holds at most
       three entries.
     - Not written

Review of the timeout, room and coalescing rules
------------------------------------------------

Three rules changed together: the due list of Timers notes which lines need
a rewind, the write buffer room of Bank access and write buffers counts
only the lines that need a new entry, and the coalescing window of Inputs
flags ACKs from a record of four QPs, drops ACKs that a fitting entry
covers and merges whatever the counts from two free entries on. The timeout
path of the ingress and the evicted-armed table also gained registers. The
changed rules were reviewed from the requirements, the specification and
the interface document alone. The review worked its cases by hand and in a
small cycle model of the window, which is not part of the project. It found
no fault in the room rule's proof, and the five below elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 28 24

   * - Case
     - Severity
     - Failing case
     - Fix or reason for none
     - Covering test or run
   * - T1
     - high
     - QP P sends and gets an ACK in every cycle, and its ACKs leave the
       window with its transmit events. QP E sends nothing and gets one ACK
       that leaves messages outstanding. The window's wait count was reset
       in every cycle in which any entry left with a transmit event, so E's
       ACK waited as long as P streamed, and E's timeouts were skipped
       meanwhile.
     - A second count runs while the window holds an entry that could
       issue and that is neither chosen nor taken along, across the entries
       that leave, and gives the window the next slot at 255 cycles
       (Scheduling). Counting those cycles against the six-cycle limit
       instead cost up to 25 transmit events in 2,000 cycles with two to
       four hot QPs.
     - ``+test=window_take_starve``
   * - T2
     - high
     - Six QPs send and get an ACK in turn behind a nearly full transmit
       FIFO, so every ACK enters with a count of about 7. With two entries
       free, each ACK merged into its QP's entry whatever the counts, and
       each entry took a later count before it reached zero, so none of
       their ACKs was applied while the pattern lasted.
     - Not mended. Letting an entry take a later count only once brought
       the ACKs of two to four hot QPs to 1,949 to 1,989 in 2,000 cycles, below
       the 1,990 of the hot QP targets, so that change is not in the RTL.
       The fault also stands under the earlier rule of one free entry, with
       seven or eight QPs.
     - None. A bench case with six QPs in turn behind a transmit FIFO held
       at seven entries passed on the RTL before and after: the ACK port
       then stalled in about a fifth of the cycles, so each QP's entry
       reached a count of zero between its ACKs.
   * - T3
     - medium
     - About 50 lines of a slice fall due together, none needing a rewind.
       The list of four fills after a few of them, since each visit needs
       one of two request credits, and the pass drops the rest, so the
       last times out many passes after its deadline. Timers claimed one
       pass.
     - Not mended in the RTL. The Timers section states the bound as it is:
       within one pass when the pass finds a place in the list, else in a
       later pass. Stopping the pass pointer while the list is full would
       keep every due line.
     - ``+test=timeout_rewind_backlog`` covers one due line behind a rewind
       backlog only
   * - T4
     - low
     - The choice of a transmit event at a sum of 4 reads whether its line
       holds an entry, while whether that entry drains in the same cycle
       is decided by the S1 claim of that cycle.
     - The choice uses the match either way, because a drain lowers the
       buffer count by one as the event starts to count. The flag is set
       only for an entry that does not drain (Bank access and write
       buffers).
     - ``+test=hot_qp_three_half``, ``+test=hot_qp_four_half``
   * - T5
     - low
     - The ingress throttle's count of the top's stages takes three
       timeouts (two in the ingress's timeout skid, one offered to it),
       while the evicted-armed table can hold two expired QPs ahead of the
       skid.
     - Not settled. The throttle's margin of 12 entries covers a fourth
       timeout, but the count in Ingress throttle has not been redone.
     - none
   * - T6
     - medium
     - Four QPs of one slice whose lines share a bank half, each sending and
       getting ACKs at random in every cycle, take 1,965 to 1,975 transmit
       events in 2,000 cycles, where three reach the target. Read from the
       rules, the likely cause is that four hot lines hold the half's four
       entries while the window's operations, picked too late for the room
       rule's compares, count as new lines.
     - Not mended.
     - ``+test=hot_qp_four_half``, a listed miss
