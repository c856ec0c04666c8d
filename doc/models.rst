Protocol models
===============

The miss, fill, replay and spill protocol of the RCC and the slice pipeline that reads and writes its state were
checked with two Murphi models before their RTL was written. A third model checks the rules by which a QP's
cached slots spill whole words to its ring, the ring is counted, its places are taken again and a rewind reads
it. The models are in ``model/`` and run with Rumur.
You run them with ``make model``, which needs the ``rumur`` package and a C compiler. The target builds every
verifier under ``build/model/``, runs it with 4 threads and fails when a model reports an error or gives no result
within 300 s.

``make model-variants`` runs the same models with one design rule removed at a time. Every variant must fail with its
own counterexample, and the trace is kept in ``build/model/<variant>.log``. The variants show that each rule below
is needed, and each trace is the source of a testbench case.

Results
-------

The run times include the liveness pass but not the compilation of the verifier, which takes about 30 s per model.

=========================  ==========  ============  ======
Configuration              States      Rules fired   Time
=========================  ==========  ============  ======
messages                   3,641,931   15,033,921    93 s
messages with ``rst_n``    390,025     1,648,080     8 s
pipeline                   687,452     6,593,568     57 s
ring                       637,875     2,684,577     2 s
=========================  ==========  ============  ======

These figures come from one ``make model`` run with 4 threads, on the ring model with the inbox, the collector, the
bounded search and the hold of spills until their word is read.

No error was found in any of the four configurations, and every variant of ``make model-variants`` failed with its
own counterexample.

Message model
-------------

``model/rcc_messages.m`` follows every message between a slice, the top and context memory. Each unit is a state
machine that takes one message per step, and a message that its state does not expect stops the check.

What it covers
~~~~~~~~~~~~~~

* Slice lookup with hit, miss, MSHR allocation, the parked-event count and the replay lock.
* The miss queue with a list per pending fill, replayed in order.
* The fill and evict engine: the context read, the install with its two S0 slots seen as one step, the victim
  write and the rewind reads.
* The table of evicted armed QPs with its overflow ring in context memory and the injected ``EV_TIMEOUT``.
* The cached boundary spilled as one whole ring word when a transmit event finds it taken, the spill collector
  holding one word at a time, and rewind reads that take a word still in the collector over the memory data.
* Context memory with per-address order, any order between addresses, request and response credits, and the
  ``cm_restart_req``/``cm_restart_ack`` handshake after ``rst_n``.

A context is reduced to a version count (the number of events applied), the acknowledged and sent message counts,
one cached boundary (the newest message), the spill count and head, and the armed bit. Boundaries are message
numbers, so every ring lane can be checked against the message that it must hold.

Sizes
~~~~~

=====================  =====  =====================================================
Item                   Size   Reason
=====================  =====  =====================================================
QPs                    2      both hash to one set, so every fill evicts the other
Ways                   1      one line, the smallest set in which fills collide
MSHRs                  2      one pending fill per QP
Events in all          4      at most 4 per QP and 3 transmit events per QP
Cached boundaries      1      stands for the four of a line, spilled as one word
Spill ring             2      two words of one lane each
Collector entries      1      one whole word
Input queue            1      events from steering into the slice
Record path            3      an install needs room for its evict record
Fill port              2      beats in flight from the top
cm requests            2      credits, and two tags for reads
cm responses           2      credits
Armed table            1
Overflow ring          1
``rst_n`` pulses       0, 1   the restart configuration allows 3 events and 1 reset
=====================  =====  =====================================================

Properties
~~~~~~~~~~

* A QP is cached in at most one line.
* The newest context of a QP is held exactly once: in its line, in an evict record, or in context memory behind
  any victim write still queued. It always carries every event applied so far.
* An event is applied exactly once, in the order of its QP, to the newest context (its sequence number must be
  the context's version plus one).
* A cached boundary is never already acknowledged, a line with a ring keeps its cached boundary, and every ring
  lane that a rewind reads holds the message that the line expects.
* An evicted QP whose context is armed is always in the armed table, in the overflow ring, in a write or read of
  the ring, in an event on its way, or in a pending fill.
* No credit count ever exceeds its start value.
* Every event eventually retires (liveness), and no state is stuck.

Decisions
~~~~~~~~~

The model needed these rules, which the specification must state.

#. A fill read must be checked against the evict records that are still waiting in the top's memory-record
   input, not only against victim writes already taken. With two independent input buffers, a miss record of QP A
   can be taken before the evict record of A that was emitted earlier, the fill read of A is then issued before
   A's victim write, and A is installed without its last update. The model takes a slice's records in the order
   that they were emitted, which is equivalent to holding a fill read while an evict record of its QP waits in the
   input.
#. S0 holds an event that would allocate a new MSHR while the MSHRs already allocated to its set (pending or
   installed) equal the number of ways. Without this hold an install beat can find every way of its set locked.
   It then waits at the head of the fill port, and the replay beats that would unlock a way are queued behind it,
   so the slice deadlocks. Events of a QP that already owns an MSHR are never held.
#. A fill reserves a memory-record credit at S0 for its evict record.
#. A transmit event that finds the cached slot taken spills it as one whole ring word and takes the slot, and an
   ACK that reaches the cached message empties the ring. A NAK into a spilled message then always names a
   message in the ring, and the line always keeps its cached boundary while it has a ring.
#. A rewind takes a snapshot of the collector's word when the ring read is issued. A word that is written out
   after the snapshot goes to context memory ahead of the read, so the read returns it.
#. An entry of the armed table is kept free for every read-back of the overflow ring in flight. Without it an
   evicted armed QP takes the entry while the read is outstanding, and the read-back finds the table full.
#. Stale entries of the armed table (a QP that was fetched again before its entry expired) are not removed. They
   expire into an ``EV_TIMEOUT`` that the slice ignores when the line is not armed or its deadline is not reached.
#. The DMA raises ``cm_restart_ack`` only after every credit pulse sent before ``cm_restart_req`` rose has
   arrived, and each side ignores credit pulses while ``cm_restart_req`` is high. A pulse that arrives after the
   counts were reset raises a count above its start value.

The RTL meets three of these rules in another way, as the RCC specification describes. The slice's memory
record queue can hold records while the top has no credit for them, so a miss record of a QP could reach the top
ahead of that QP's evict record. The slice therefore chooses no event of an evicted QP until its evict records
have left the slice, which keeps decision 1's order. Instead of the hold at S0 of
decision 2, the top holds an install while four MSHRs of its slice and set hold their lock, counting each until the
slice reports it free, so the slice's fill always finds a way. Instead of the third credit of decision 3, a fill
reserves two entries of the record queue for its two evict records.

The MBIST reset takes the same path as ``rst_n`` from the point of view of these messages (functional state
cleared, tag clear, then the restart handshake), so it is covered by the restart configuration.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The context and boundary lines of a QP are read and written as one access, and the install's two beats are one
  step. Both lines use the same ordering rule.
* Deadlines are not modelled. Any entry of the armed table can expire at any time, and a full table can place the
  new entry or the old one in the overflow ring.
* Port admission is not modelled. The model holds an armed evict record while its table entry and its ring entry
  are taken, where the RTL closes the event ports before the ring fills and no install waits for the ring. The
  model keeps one free table entry for a read-back in flight, where the RTL gives a new entry no free table
  entry at all while the ring holds entries. That no install waits for the ring rests on the bound in the
  specification and on the testbench.
* The request arbiter, the coalescing window and ingress priorities are not modelled. Events enter the slice in
  any interleaving of the QPs.
* The spill ring never wraps, because at most three transmit events are sent per QP, and its places are never
  taken again. A ring read is issued when its record is taken and goes to context memory ahead of every later
  spill, so the hold of a later spill in the inbox is not modelled here. The ring model covers the wrap, that hold
  until the spill's word has been read, and the collector's snapshot.
* The rewind engine is one read per record. Its search of several words with reads in flight, the lane decode and
  the numbering of rewind records that keeps a slice's requests behind its earlier rewinds are not modelled.
* A timeout of an evicted QP (``EV_TIMEOUT``) is applied without the rewind record that it emits in the RCC when
  the QP's oldest message is spilled. With that record the check took 393 s at 3 threads (12.4 million states),
  past the limit. It takes the same record, read and collector snapshot as the rewind of a NAK, which is
  modelled, and the ring model covers the timeout's search.
* The fill engine's slots and the order in which they send reads and install are not modelled; the model's fill
  is one step per miss.
* Counts of the real design (8 MSHRs, 4 ways, 12 fill slots, 6 memory credits and 7 record queue entries, 16 table
  entries, 4096 ring entries, 8 context memory credits) are far larger. The model shows the order of messages, not
  the sizing.

Counterexamples
~~~~~~~~~~~~~~~

Each variant below removes one decision. Its trace is kept in ``build/model/``.

=============================  ==========================================  ========================================
Variant                        Failure                                     Design answer
=============================  ==========================================  ========================================
``messages_two_paths``         fill installs a stale context               fill read held while an evict record of
                                                                           its QP waits in the input
``messages_no_install_room``   deadlock                                    hold new misses at S0 when the set is
                                                                           fully reserved
``messages_no_collector``      ring read misses a spilled boundary         a word still in the collector
                                                                           overrides the memory data
``messages_no_readback_slot``  read-back finds the table full              table entry kept for the read-back
``messages_no_drain``          credit overflow after restart               acknowledge after the credit wires drain
=============================  ==========================================  ========================================

Pipeline model
--------------

``model/rcc_pipeline.m`` advances one slice pipeline by one clock cycle per step. Each step chooses what S0
issues, the victim of a fill at S1 and whether a record credit returns.

What it covers
~~~~~~~~~~~~~~

* S0 to S4, the post stages S5 and S6, one tag word with its bypass, and one bank with its write buffer and its
  last two drained writes.
* Operations that change their line (an ACK or transmit event), operations that read it and leave it unchanged
  (a duplicate ACK, or a sweep check before the deadline), and fills.
* A fill takes its first S0 slot to read the tag word and chooses the victim at S1. Its second slot writes the tag
  word in the cycle when the fill is in S2, so one operation can issue between the two slots. The tag bypass
  holds the newest word from the fill's S1 to the end of the tag-write cycle.
* S1 skips the bank read when the line is in S2, S3 or S4 or in the write buffer.
* S3 takes the newest copy of the line from, in this order: S4 (the S3 result register), S5, S6, the write buffer,
  the last two drained writes, the bank data read at S1.
* S4 writes changed lines into the write buffer, merging with an entry of the same line. The buffer drains its
  oldest entry in any cycle without a bank read.
* S0 issues only while the free entries of the write buffer cover every operation in S1 to S4, and a fill only
  while it can reserve two record credits.

Line data is the QP number and a version. Every update increments the version of its QP.

Sizes
~~~~~

==============  =====  ==================================================
Item            Size   Reason
==============  =====  ==================================================
QPs             2      one set, so a fill can evict the other QP
Ways (lines)    2      two lines of one bank collide in the write buffer
Write buffer    2
Drained writes  2
Versions        4      counted modulo 4
Record credits  2      one evict pair
==============  =====  ==================================================

Properties
~~~~~~~~~~

* Every S1 compare uses the newest tag word of the set.
* Every operation at S3 sees the newest copy of its line, and a fill's evict record carries every earlier update
  of the victim.
* No write is lost: a cached line's newest value is in the write buffer or in the bank once no operation on it is
  in S2 to S4.
* The write buffer never overflows and every evict record holds its credit.
* The pipeline can always drain (liveness).

Decisions
~~~~~~~~~

#. The second S0 slot of a fill is the cycle in which the fill is in S2. The tag word then comes from a register,
   which keeps the S1 compare path to one macro, one compare and one mux level.
#. S1 skips the bank read only for a line in S2 to S4 or in the write buffer. S5 and S6 are forwarding sources
   but do not cause a skip, because a line there that was unchanged is still correct in the bank.
#. S0 counts every operation in S1 to S4 as a possible write, because whether an operation changes its line is
   known only at S3.

The RTL has no separate tag bypass register. The second slot of a fill comes at the earliest when the fill is in S2,
operations chosen between the two slots are ordered before the fill, and operations chosen after the tag write read
the new word from the macro, which gives every compare the newest tag word as the model requires.

What it leaves out
~~~~~~~~~~~~~~~~~~

* One bank half only. The other bank and the boundary banks behave in the same way.
* The replay lock and parking are in the message model. Here an operation that misses simply leaves the pipeline.
* With two lines and merging the write buffer can hold at most two entries, so its overflow cannot be reached at
  this size, and the S0 room rule is not exercised. A size with three QPs and three lines did not finish within
  the time limit.
* The room rule of Bank access and write buffers in the RCC specification, which counts only the lines that need
  a new entry and keeps an entry from draining while a flagged write will merge into it, is not modelled. The model's S0 counts every operation in S1
  to S4, and its buffer drains its oldest entry.
* Versions modulo 4 cannot tell a copy from one exactly four updates older.

Counterexamples
~~~~~~~~~~~~~~~

``pipeline_no_post_stages`` drops S5 and S6. It
fails in 15 cycles: QP B is installed in way 0, QP A is installed in way 1 and updated, so the write buffer and the
drained writes hold only way 1 and the fill data of way 0 has left them. An unchanged operation on B issues in
cycle 8, and an update of B issues in cycle 11. At its S1 (cycle 12) the update sees B's line in S4 and skips the
bank read. At its S3 (cycle 14) the unchanged operation has left S4 without a write, and no source holds the line.
With S5 and S6 the operation's result is still in S6 in cycle 14.

``pipeline_no_tag_bypass`` compares against the tag word read at S0. A fill of QP B issues in cycle 0 and an
update of B in cycle 1. The update reads the tag word before the fill's tag write and misses B, or, for the
victim QP, hits a way that now belongs to B.

Ring model
----------

``model/rcc_ring.m`` follows one QP's line, its spill ring in context memory, the spill records in the inbox, the
words in the spill collector and one rewind, each step one action: a transmit event, an ACK of any number of
messages, a NAK into any outstanding message, a timeout, a spill record moving from the inbox to the collector, the
collector writing its head word, the rewind engine taking its record, and the port accepting the engine's read of
one ring word. Messages are one PSN each and numbered, and a ring place holds the number of the message whose
boundary it holds.

What it covers
~~~~~~~~~~~~~~

* The cached slots holding the newest messages, and a transmit event into full slots spilling them as one word at
  ``spill_head`` + ``spill_count``, with the new boundary in slot 0.
* The count at its limit of 64 places, where a new word takes the oldest word's places and the head moves on.
* An ACK that reaches the slots' first message emptying the ring, and every other ACK only moving ``snd_una``.
* A NAK, which goes to slot 0 when its ACK part leaves the ring empty and to a rewind otherwise, and a timeout,
  which goes to slot 0 with an empty ring and to a rewind otherwise.
* The rewind record naming the newest entries that can hold its message, min(``spill_count``, the search limit,
  ``msg_start`` - PSN taken to whole words), as the slice computes it.
* The engine taking the record only after every older spill record has left the inbox, and reading the named words
  in ring order, each read seeing memory under the collector's words, the newest last, as the collector's snapshot
  gives it.
* The inbox rule that holds a later spill into a named word until the engine's read of that word has been
  accepted or the rewind is done, and lets later spills into other places pass the held ones.

Sizes
~~~~~

==================  =====  ==========================================================
Item                Size   Reason
==================  =====  ==========================================================
Word and slots      2      stands for 4: a word is the cached slots spilled at once
Ring                4      two words, the smallest above the limit less one
Limit               4      messages outstanding, two words of slots and ring
Words searched      2      the smallest that holds the limit less one
Messages            14     enough to wrap the ring several times
Inbox records       2      a held record and one that passes it
Collector words     2      stands for 3: a word can wait behind another
==================  =====  ==========================================================

The design's figures follow the same rules: 64 places hold the 35 ring entries that can be outstanding with one
slot in use, and nine words of four hold them.

Properties
~~~~~~~~~~

* Every outstanding message is cached or at its ring place, in memory, in the collector or in a spill record in
  the inbox.
* A place is only taken again when its entry is acknowledged.
* A NAK with an empty ring finds its message in slot 0, and a timeout with an empty ring finds the oldest one there.
* A rewind finds the message that it searches for, and no other, among the entries that its record names.
* A line with a ring keeps at least one slot, and the ring counts at most its places.
* No state is stuck: a spill record that waits for a rewind moves on once the rewind has read its word or sent its
  request.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Messages are one PSN each, so the decoding of a word's lengths and steps is not modelled, and the search bound
  is exact rather than an upper bound. The RTL testbench's runs with longer messages cover both.
* One rewind at a time, and the rewind of a QP never waits behind another QP's. The numbering of rewind records,
  the request fences and several rewind records of one QP waiting at once are not modelled.
* The engine's reads are accepted one word at a time and decoded at once. The RTL keeps up to seven in flight,
  but each takes its data when it is accepted, which is the step the model checks.
* A QP past its limit, and the engine's error request for it, are not modelled; the transmit rule keeps the QP
  within the limit.
* Eviction is not a step of its own, because the evicted context keeps its ring fields and nothing else of the
  line changes. The fill and evict engine and the record inbox's order are in the message model.

Counterexamples
~~~~~~~~~~~~~~~

========================  ==========================================  ============================================
Variant                   Failure                                     Design answer
========================  ==========================================  ============================================
``ring_small``            place of an outstanding boundary taken      a ring of more places than the limit less
                                                                      one
``ring_no_cap``           ring counts at most its places              the head moves on when a word is spilled
                                                                      into a full ring
``ring_search_short``     rewind finds another message                a rewind searches up to the newest words
                                                                      that hold the limit less one
``ring_bound_part_word``  rewind misses the message                   the bound ``msg_start`` - PSN is rounded up
                                                                      to whole words
``ring_no_hold``          rewind finds another message                a spill into a word that an open rewind
                                                                      still has to read waits
``ring_hold_at_take``     rewind finds another message                the hold lasts until the word's read is
                                                                      accepted, not only until the engine takes
                                                                      the record
``ring_no_collector``     rewind misses the message                   a word still in the collector replaces the
                                                                      memory data of a read
``ring_empty_late``       rewind misses the message                   an ACK that reaches the slots' first message
                                                                      empties the ring, so an empty ring tells
                                                                      that the oldest message is cached
========================  ==========================================  ============================================

Testbench cases
---------------

Each counterexample is reproduced at the top-level ports by the cases below. QPs are chosen so that they hash to
one slice and one set (``qpn_slice`` and ``qpn_set`` equal). With four ways, a set is filled by four QPs before a
fifth one evicts. Context memory is served by the testbench's DMA model.

==  ==================================================================  ================================================
#   Sequence                                                            Expected outcome
==  ==================================================================  ================================================
1   Fill a set with QPs A to D, each with one transmit event. Send      The ``cm_req`` write of A's context precedes the
    a transmit event of E (its fill evicts A) and, in the next cycle,   read of A's context, and a later NAK of A
    a transmit event of A.                                              reports both transmit events of A.
2   With the DMA holding responses, send two transmit events to each    Every event is applied in order, ``tx_ready``
    of five uncached QPs of one set, so that five fills are pending     returns high and no event is lost.
    while each QP has a parked event.
3   Send five messages of one QP with no gap (the first four spill as   The rewind reads the word, from the collector or
    one word into the collector), then ACK the first and NAK the        memory, and the NAK's request names the second
    second at once.                                                     message.
4   Send five messages of one QP, ACK the first, and within a few       The ring is emptied and the line's spill count
    cycles send a cumulative ACK past the fifth.                        returns to zero.
5   Send five messages of QP A, ACK the first, and evict A with         The rewind's request names the message, and a
    events of four other QPs of the set while a rewind read of A is     later NAK of A after its install reads the ring
    held.                                                               again.
6   Evict more armed QPs than the armed table holds, and let entries    Every evicted armed QP gets its timeout request.
    expire while others are being evicted.
7   Assert ``rst_n`` while ``cm_req_credit`` and ``cm_rsp_credit``      Neither credit count exceeds 8 after the
    pulses are in flight, and let the DMA model acknowledge the         restart, and every request and response after
    restart as soon as it may.                                          it matches its tag.
8   Send a duplicate ACK of a cached QP X (its line unchanged), and     Both updates of X are in its context, checked by
    three cycles later a transmit event of X. Keep two other lines of   a NAK or by the evict write.
    the same bank half written in the cycles before.
9   Send the install of a fill and, in the next cycle, an event of the  The event of the victim is parked and replayed
    victim QP and one of the installed QP.                              after its next fill, and the event of the
                                                                        installed QP updates the new line.
==  ==================================================================  ================================================
