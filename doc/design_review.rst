Design review
=============

The architecture plan was reviewed against the requirements before design
work started. Each fault below was shown with a concrete failing case, and
its fix is part of the RCC specification. The last column names the
testbench run (``+test=...``), Murphi model (``make model``) or flow check
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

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
       misses or its line is locked for replay, and records enter the miss
       queue through one flop FIFO.
     - message model (``make model``), ``+test=order``
   * - R2
     - high
     - A fill learns its victim only in S1 and had no slot to write the tag
       word back. An event of the victim QP right behind it hits the stale
       way, so its update lands in the new QP's line or is missing from the
       evict record.
     - The fill takes two S0 slots (tag read and tag write), a tag bypass
       gives later operations the newest tag word of the set, and the fill
       reads its victim through line forwarding.
     - pipeline model (``make model``), ``+test=order``
   * - R3
     - high
     - An ACK's write drains from the write buffer between a later ACK's
       bank read and its S3, so the later ACK finds the update nowhere and
       loses it. Separately, operations already past S0 could overflow a
       full write buffer.
     - Each bank's last two drained writes stay forwarding sources, and S0
       issues only when the buffer has room for all writes in S1 to S4.
     - pipeline model, ``+test=order``
   * - R4
     - high
     - A single hot QP needs a bank read and a bank write per operation on a
       single port. Reads win, writes do not drain, and the slice falls to
       0.5 operations per cycle, which lowers ``tx_ready`` for all QPs.
     - S1 skips the read for a line in flight or buffered, the buffer merges
       writes to one line, only changed lines are written, and a NAK or
       transmit event takes its QP's waiting ACK. The 0.5 per cycle rate for
       distinct lines of one bank half is stated.
     - ``+test=hot_qp``
   * - R5
     - high
     - A QP has eight single-packet messages outstanding and the last four
       spilled. An ACK retires the first four, nothing reloads the slots, and
       a NAK into the fifth either waits for memory or is matched to the
       wrong boundary and resends the wrong WQE.
     - The context line counts spilled boundaries, new boundaries spill while
       the count is not zero, freed slots are refilled from the ring, and the
       11-cycle bound applies to NAKs whose boundary is cached.
     - ``+test=spill``
   * - R6
     - high
     - Nothing cleared the tag valid bits. At power-up the first sweep reads
       unknown tags and ``rtx_valid`` goes unknown, and after ``rst_n``
       alone or MBIST stale or pattern tags give false hits that overwrite
       real contexts.
     - Each slice clears its tag words after each ``rst_n`` release and
       each MBIST end or abort, and the top holds ``ack_ready``,
       ``tx_ready`` and the sweeps off until all are done.
     - four-state Icarus run, ``+test=resets``, ``+test=mbist``
   * - R7
     - high
     - After a link outage each slice expires a line per cycle into an
       arbiter that passes one, and with ``rtx_ready`` low requests past the
       skid buffer are dropped after their retry was counted. A missing QP
       at two events per cycle also fills the miss queue in 64 cycles.
     - All record paths from a slice to the top are credit-based with the
       credit reserved at S0, and ingress lowers ``ack_ready`` and
       ``tx_ready`` while the miss queue's free entries do not cover the
       events inside.
     - ``+test=backpressure``
   * - R8
     - high
     - The TAP had a synchronous reset. With ``tck`` parked and ``trst_n``
       low at power-up, the instruction and start bits stay random, and a
       start bit at 1 lets a controller take the macros in mid-traffic.
     - The TAP controller, instruction register, SIBs and start bits are
       reset asynchronously by ``trst_n`` and kept out of scan, and a start
       bit is written only under SEGSEL through an open SIB.
     - four-state Icarus run with ``tck`` parked, ``+test=resets``
   * - R9
     - high
     - The four ways of a set are armed and a fifth QP misses into it. The
       evicted QP loses its timer, so if its last packet was lost it hangs.
       Under fixed priority a steady transmit stream also starves the window
       and the sweep.
     - The top keeps and sweeps a table of evicted armed QPs (extended with
       an overflow ring by case S2), and the window and the sweep each get a
       slot at least once in 8 cycles.
     - ``+test=evict_armed``, ``+test=hot_qp``
   * - R10
     - medium
     - A bank macro has all its signal pins on one long edge. The planned 6
       um channel in front of the outer macro fell under the rule that rows
       narrower than 14 um beside a macro are blocked, so the collars and
       hold buffers of half the bank macros had no place at their pins.
     - The channel is 15 um with rows, each column 48.4 um, and the logic
       between the columns about 99 um in the same slice width.
     - floorplan check in CI (keep-outs, channel widths, collar placement),
       layout picture in the README
   * - R11
     - medium
     - A top chain passes a lockup latch from a ``clk`` flop to a ``pclk``
       flop. In shift both clocks come in phase from the tester, but the
       blanket crossing exceptions removed the hold check that the latch is
       there for.
     - Crossing exceptions apply only in ``func`` and ``mbist``, and
       ``shift`` times the scanned clocks as one synchronous group.
     - sign-off timing in ``shift`` at the FF corner at both levels and
       flat, scan shift simulation through all chains
   * - R12
     - medium
     - ``COALESCE_DEPTH`` was to be set at synthesis, but cells are counted
       as placed. Hold repair at the macro inputs and scan paths adds cells,
       so a design that synthesizes at 112,000 places well above it.
     - The parameter is set against the placed and repaired count with the
       hold repair share stated, and macro hold is met with delay cells on
       macro clocks hung on the register tree.
     - cell counts at synthesis and placement in the run table, hold-buffer
       share check
   * - R13
     - medium
     - With each bump fed as a single point, the M9 drop at a 50 um pitch
       reads about twice that of a bump fed over its pad, so the top's 1.9%
       share fails on modelling alone.
     - Sign-off feeds each bump as points on the M9 straps under its 16 um
       pad.
     - sign-off IR drop at the top, with the bump plan in the RCC
       specification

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
   :widths: 6 9 35 30 20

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
     - pipeline model, ``+test=order``
   * - S2
     - high
     - The evicted-armed table is full and each pending fill must evict an
       armed line. Table entries leave only through a timeout that needs a
       fill, and fills wait for the table, so the cache deadlocks.
     - The table keeps the 16 earliest deadlines and moves the others to an
       overflow ring in context memory, read back as the table frees. Fills
       do not wait for the table. A full ring of 4,096 entries still stalls
       such fills, and this residual limit is stated.
     - ``+test=evict_armed``
   * - S3
     - medium
     - A QP streaming short messages spills one boundary per message, each a
       separate write of a 128-bit word, and the spill writes crowd fills off
       the context memory port.
     - A spill collector of four entries merges spills to one ring word and
       writes it once with a lane mask, and refill and rewind read through
       it.
     - ``+test=spill``
   * - S4
     - high
     - A cumulative ACK passes all four cached boundaries into the spilled
       ones. The refill then loads boundaries that are already
       acknowledged, and a later NAK or timeout uses a retired message.
     - The refill skips acknowledged boundaries, reduces the spill count for
       them and asks again while slots are free and the count is not zero.
     - ``+test=spill``
   * - S5
     - high
     - ``rst_n`` alone arrives while reads are outstanding. Their responses
       come back after the reset and are taken as answers to new reads with
       the same tag, and the credit counts on the two sides disagree.
     - A restart handshake (``cm_restart_req``, ``cm_restart_ack``) makes DMA
       discard the old session and both sides start with full credits.
     - ``+test=resets``
   * - S6
     - high
     - MBIST started in mid-traffic overwrites the macros. Afterwards the top
       and the slices resume with pending fills, parked events and replay
       locks that refer to destroyed lines.
     - All functional ``clk`` state is held in reset while any controller
       runs, and the tag clear and the restart handshake follow. Cached
       contexts are lost and software must set the QPs up again.
     - ``+test=resets``, ``+test=mbist``

Model findings
--------------

The findings of the Murphi models, each with the testbench case made from its
counterexample, are listed in the document on the Murphi models.
