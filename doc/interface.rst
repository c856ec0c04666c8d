RCC interface
=============

The RCC takes ACK/NAK events and transmit events at its west edge, returns
retransmit requests at the same edge, and keeps uncached contexts in context
memory through a credit-based port at its east edge. Software configures it
over APB, and test reaches its MBIST controllers through an IEEE 1149.1 TAP.
Structure, sizes and timing are in the RCC specification.

Conventions
-----------

Ports are in the ``clk`` domain unless their table says otherwise. A
valid/ready transfer happens in a cycle in which both are 1, and each ready
output of the RCC comes from registers, gated only by the reset state. PSNs
are 24 bits and compared modulo 2\ :sup:`24`, time stamps are 16 bits and
compared modulo 2\ :sup:`16`. Reserved fields are driven as 0 and ignored on
input.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, reset (active low, asserted asynchronously)
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 64
     - ACK/NAK events
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - in, out, in
     - 1, 1, 64
     - transmit events
   * - ``rtx_valid``, ``rtx_ready``, ``rtx_data``
     - out, in, out
     - 1, 1, 96
     - retransmit requests
   * - ``rxbus_in_valid``, ``rxbus_in_sop``, ``rxbus_in_eop``,
       ``rxbus_in_mty``, ``rxbus_in_data``
     - in
     - 1, 1, 1, 6, 512
     - receive bus in (valid only)
   * - ``rxbus_out_valid``, ``rxbus_out_sop``, ``rxbus_out_eop``,
       ``rxbus_out_mty``, ``rxbus_out_data``
     - out
     - 1, 1, 1, 6, 512
     - receive bus out
   * - ``cm_req_valid``, ``cm_req_write``, ``cm_req_addr``,
       ``cm_req_tag``, ``cm_req_mask``, ``cm_req_data``
     - out
     - 1, 1, 32, 5, 4, 128
     - context memory requests
   * - ``cm_req_credit``
     - in
     - 1
     - request credit returned by DMA, one per pulse
   * - ``cm_rsp_valid``, ``cm_rsp_tag``, ``cm_rsp_data``
     - in
     - 1, 5, 128
     - context memory read responses
   * - ``cm_rsp_credit``
     - out
     - 1
     - response credit returned by the RCC, one per pulse
   * - ``cm_restart_req``, ``cm_restart_ack``
     - out, in
     - 1, 1
     - context memory restart handshake
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - APB clock (asynchronous to ``clk``) and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB3 requests (``pclk``)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB3 completion (``pclk``)
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1 each
     - IEEE 1149.1 test access (``tck``, asynchronous)
   * - ``tdo``
     - out
     - 1
     - changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and scan enable, held at 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - ``[3:0]`` broadcast to the slice chains, ``[7:4]`` top chains
   * - ``scan_out``
     - out
     - 20
     - ``[4k+3:4k]`` slice k, ``[19:16]`` top

Events
------

ACK/NAK events
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``ack_data``
     - Field
   * - 63:62
     - kind: ``00`` ACK, ``01`` NAK, ``1x`` reserved
   * - 61:48
     - reserved
   * - 47:24
     - QPN
   * - 23:0
     - PSN

An ACK is cumulative: every PSN before it is acknowledged. A NAK is
go-back-N: every PSN before it is acknowledged and the QP must resend from
it. An event of a reserved kind is accepted and dropped, and sets
STATUS.bad_event.

An event accepted on the ACK port takes effect after every transmit event
of its QP accepted in an earlier cycle, and a transmit event takes effect
after every NAK of its QP accepted in an earlier cycle. The order of events
accepted in the same cycle is free. An ACK accepted before a transmit event
of its QP can be applied after it, which leaves the same ``snd_una``. Events
of different QPs touch different contexts, so their order cannot be seen.

Transmit events
~~~~~~~~~~~~~~~

A transmit event reports one whole message as sent. The messages of a QP must
arrive in PSN order, the first one starting at the QP's ``snd_nxt``. A
message spans at most 65,536 PSNs, because a request gives the offset within
its message in 16 bits.

A QP may have at most 36 messages outstanding. The RCC keeps the
boundaries of a QP's four newest messages cached and the older ones in its
spill ring of 64 entries in context memory, and searches only the newest 36
ring entries for a NAK or timeout. Past the limit the RCC never sends a
request that names a wrong message. A NAK or timeout whose message the
ring can no longer name gets an error request for its PSN instead, with
WQE index and offset 0, and sets STATUS.spill_overflow. That request does
not set the QP's ``error`` bit, and software must set the QP up again.

.. list-table::
   :header-rows: 1

   * - Bits of ``tx_data``
     - Field
   * - 63:56
     - reserved
   * - 55:48
     - WQE index of the message
   * - 47:24
     - QPN
   * - 23:0
     - last PSN of the message

Retransmit requests
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``rtx_data``
     - Field
   * - 95:94
     - kind: ``00`` NAK, ``01`` timeout, ``10`` error, ``11`` reserved
   * - 93:90
     - retry count after this request
   * - 89:88
     - reserved
   * - 87:64
     - QPN
   * - 63:40
     - PSN to resend from (NAK PSN, or ``snd_una`` for a timeout). An error
       request carries the NAK's PSN, or ``snd_una`` when a timeout caused
       it.
   * - 39:32
     - WQE index of the message holding that PSN
   * - 31:24
     - reserved
   * - 23:8
     - offset of the PSN from the first PSN of that message
   * - 7:0
     - reserved

The retry count saturates at 15. An error request reports that the retry
count exceeded RETRY_MAX, or that a QP past its limit of outstanding
messages has a NAK or timeout whose message the spill ring can no longer
name (see Transmit events). Its WQE index and offset fields are 0. The RCC
does not block a QP after its error request, so software must stop the QP
and set its context up again before it sends further events. Software cannot
write a cached context, and the evict write of a cached line overwrites what
software wrote to context memory. A QPN whose context may still be cached,
after an error or when the QPN is used again, can therefore be set up again
only after ``rst_n`` or an MBIST run. The rules that
decide each field are given under Context updates in the RCC specification.
Requests are issued at most one per cycle, and while ``rtx_ready`` is low
none is lost. The requests of one QP leave in the order of its events.

Receive bus
~~~~~~~~~~~

The receive bus cannot be stalled. A beat presented with
``rxbus_in_valid`` = 1 appears on the ``rxbus_out_*`` ports two cycles later.
``sop``, ``eop``, ``mty`` and ``data`` are loaded only when ``valid`` is 1
and hold their last value otherwise. The valid flops share the functional
reset. ``rxbus_out_valid`` falls at the second rising ``clk`` edge after
``rst_n`` is asserted, as ``cm_restart_req`` rises, and it is 0 while any
MBIST start bit is 1. After the release of ``rst_n``, a beat is passed
when it is sampled at the fourth rising ``clk`` edge or a later one, counting
the first edge that samples ``rst_n`` at 1, and beats offered earlier are
dropped. The bus has no other tie to the cache logic.

Context memory port
-------------------

Address map
~~~~~~~~~~~

Addresses are in 128-bit words.

.. list-table::
   :header-rows: 1

   * - ``cm_req_addr``
     - Content
   * - ``{4'b0000, qpn, 4'b0000}``
     - context line of the QP
   * - ``{4'b0000, qpn, 4'b0001}``
     - boundary line of the QP
   * - ``{4'b0010, qpn, w[3:0]}``
     - spill ring word ``w`` of the QP
   * - ``{4'b0001, 16'h0000, n[11:0]}``
     - overflow ring entry ``n`` of the evicted-armed table
   * - any other
     - never used

Software writes a QP's context line before the QP's first event. An all-zero
context is an idle QP starting at PSN 0. For a QP starting at PSN ``s``, write
``snd_una`` = ``snd_nxt`` = ``msg_start`` = ``s`` and the other fields 0.
The boundary line and spill ring need no initial value.

Context line
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``armed``
     - retransmit timer running
   * - 126
     - ``ring_fresh``
     - no ACK has moved ``snd_una`` since the last word was spilled into an
       empty ring
   * - 125
     - ``error``
     - retry count exhausted
   * - 124
     - reserved
     -
   * - 123:120
     - ``retry``
     - retries since the last progress
   * - 119:96
     - ``snd_una``
     - oldest unacknowledged PSN
   * - 95:72
     - ``snd_nxt``
     - next PSN to be sent
   * - 71:48
     - ``msg_start``
     - first PSN of the message in boundary slot 0, which follows the
       newest ring entry, or ``snd_nxt`` with no boundary cached
   * - 47:32
     - ``deadline``
     - timer deadline in time-base ticks
   * - 31:30
     - reserved
     -
   * - 29:24
     - ``spill_head``
     - ring index of the oldest ring entry, a multiple of 4
   * - 23:16
     - ``spill_count``
     - ring entries from ``spill_head``, acknowledged ones included, a
       multiple of 4 from 0 to 64
   * - 15:13
     - ``bnd_count``
     - boundaries cached in the boundary line (0 to 4)
   * - 12:8
     - reserved
     -
   * - 7:0
     - ``last_wqe``
     - WQE index of the last message sent

Boundary line and spill ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A boundary is 32 bits: the WQE index in bits 31:24 and the message's last
PSN in bits 23:0. The boundary line holds slot ``i`` in bits
``32i+31:32i``, slot 0 being the oldest cached message. The spill ring of a
QP has 64 entries in 16 words and holds messages older than slot 0. Ring
index ``r`` is lane ``r[1:0]`` of word ``r[5:2]``, and every word is written
whole, lane 0 being its oldest message. A message spans at most 65,536
PSNs, so a word gives lane 0 whole and the later lanes as steps from the
lane before:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits of a ring word
     - Field
   * - 31:0
     - lane 0 in the boundary layout
   * - 47:32
     - s0: lane 0's message starts at its end PSN minus s0
   * - 71:48, 95:72, 119:96
     - lanes 1, 2 and 3, each as {WQE index in bits 23:16, step in bits
       15:0}: the lane's end PSN is the end PSN of the lane before plus the
       step plus 1
   * - 127:120
     - 0

An overflow ring entry holds the QPN in bits 23:0 and the deadline in bits
39:24.

A ring word waits in the spill collector until the port takes it. Only the
RCC reads the ring back, and its reads take a word still in the collector
over the memory data (see Collisions).

Requests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - ``cm_req_write``
     - ``cm_req_mask``
     - ``cm_req_tag``
     - Response
   * - line or ring read
     - 0
     - ignored
     - tag of the read
     - one ``cm_rsp`` beat with that tag
   * - line write, overflow ring write
     - 1
     - ``1111``
     - 0
     - none
   * - spill ring write
     - 1
     - ``1111``
     - 0
     - none

Every read owns a fixed tag from the table below, so reads outstanding at one
time have distinct tags.
Responses may come back in any order.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Tag
     - Value
     - Read
   * - 0 to 23
     - ``{slot[3:0], line}``
     - fill slot ``slot`` (0 to 11) of the fill and evict engine, context
       line (``line`` = 0) or boundary line (``line`` = 1)
   * - 24 to 28, 30, 31
     - fixed
     - rewind ring reads, seven read slots used in turn in this order, so
       up to seven reads can be in flight
   * - 29
     - fixed
     - overflow ring entry of the evicted-armed table

Credits
~~~~~~~

The RCC sends a request only while it holds a request credit, at most one per
cycle. It holds ``CM_REQ_CREDITS`` = 8 after a restart, spends one per
request and gains one per cycle in which ``cm_req_credit`` is 1. DMA sends a
response only while it holds a response credit. It holds ``CM_RSP_CREDITS``
= 8 after a restart. The RCC has no response buffer, because every read
owns the storage for its answer, so it returns each response credit by a
one-cycle pulse on ``cm_rsp_credit`` two cycles after the response, once the
response has passed its pin register. Neither side may return more credits
than it has received.

A request credit returned on ``cm_req_credit`` at most five cycles after
its request was on ``cm_req_valid`` can be spent on the request eight
cycles after that one, so the port can send a request in every cycle. DMA that
returns a request credit only with the response limits the port to 8
requests per read latency, which is below the throughput figures of the RCC
specification.

Ordering
~~~~~~~~

DMA must serve requests to one address in order, so a read after a write to
the same address returns the written data, and a read before a write to the
same address returns the data from before the write. Requests to different
addresses may complete in any order. The RCC sends a fill read of a QP's lines only
after all writes of that QP's lines that it has already decided on.

Restart handshake
~~~~~~~~~~~~~~~~~

``cm_restart_req`` rises at the second rising ``clk`` edge after ``rst_n``
is asserted, because the port's reset is taken from a register, and at the
start of an MBIST run, which holds the functional logic in reset. It stays 1 through the run and until the handshake completes:

#. The RCC waits until ``cm_restart_ack`` is 0, because DMA may not yet have
   dropped the acknowledge of an earlier restart. The wait runs during reset
   too, so an acknowledge that DMA drops and raises again before ``rst_n`` is
   released completes the handshake at the release.
#. DMA discards all requests and responses of the old session and sets its
   response credits to 8. It waits until every credit pulse that it sent
   before ``cm_restart_req`` rose has reached the RCC, and then raises
   ``cm_restart_ack``.
#. The RCC drops ``cm_restart_req`` and starts with 8 request credits.
#. DMA drops ``cm_restart_ack`` after it sees ``cm_restart_req`` at 0.

While ``cm_restart_req`` is 1 the RCC sends no request and returns no credit,
and it ignores ``cm_rsp_valid`` and ``cm_req_credit``. DMA must likewise
ignore ``cm_rsp_credit`` while ``cm_restart_req`` is 1. A credit pulse that
arrived after the counts were reset would raise a count above 8, which is
why step 2 waits. ``ack_ready`` and ``tx_ready`` stay 0 until the handshake
has completed.

APB registers
-------------

The slave follows APB3 without wait states. ``apb_pready`` is 0 while
``presetn`` is low and rises at the third rising edge of ``pclk`` after
``presetn`` rises, one edge after the reset synchronizer releases. From then
on it is 1, and read data and ``apb_pslverr`` are registered from the setup
phase. Addresses are byte addresses of 32-bit registers. An address not
listed, including one with ``paddr[1:0]`` not zero, reads 0 and completes
with ``apb_pslverr`` = 1. Writes to read-only registers are ignored without
an error.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5243_4301
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - [0] sweep_enable: timer sweeps in the slices and the evicted-armed
       table run
   * - 0x008
     - TIMEOUT
     - RW
     - 64
     - [15:0] retransmit timeout in time-base ticks, below 32,768
   * - 0x00C
     - RETRY_MAX
     - RW
     - 7
     - [3:0] retries allowed before an error request
   * - 0x010
     - TICK_DIV
     - RW
     - 15
     - [15:0] core cycles per time-base tick, minus one
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] init_done, [1] mbist_active, [2] bad_event (sticky), [3]
       spill_overflow (sticky)
   * - 0x018
     - STATUS_CLR
     - WO
     - reads 0
     - write 1 to bit 2 or 3 to clear that sticky bit

The configuration registers reach the ``clk`` domain as one set within a few
cycles of a write. Each operation uses one consistent set. STATUS.init_done
and STATUS.mbist_active are ``clk``-domain levels read through
synchronizers, so a read can lag an event by a few cycles. The sticky bits
are kept in ``pclk`` and are set by events carried back on the configuration
handshake. STATUS.spill_overflow is set by every ring word spilled into a
full ring that no ACK has passed since it began, and by every error request
for a NAK or timeout whose message the ring can no longer name. Both happen
only past the limit of 36 messages outstanding (see Transmit events), and a
STATUS_CLR keeps the bit clear until the next such event.

Test access
-----------

TAP instructions
~~~~~~~~~~~~~~~~

The instruction register is 4 bits long and captures ``0001``.
Test-Logic-Reset, reached by ``trst_n`` or by TMS, selects IDCODE, closes
every SIB and clears every start bit. The TAP has no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE
     - 32-bit identification, value 0x1ACC_0001
   * - ``0010``
     - SEGSEL
     - segment-select network
   * - any other
     - BYPASS
     - 1-bit bypass, captures 0

The IDCODE value has version 1, part number 0xACC0, a manufacturer field of
zero and bit 0 at 1. Chip integration that needs a JEDEC manufacturer code
must change the value in the TAP.

Segment-select network
~~~~~~~~~~~~~~~~~~~~~~

Under SEGSEL the data register is a chain of five segment-insertion bits
(SIBs). SIB 0 belongs to the top and SIBs 1 to 4 to slices 0 to 3. Each SIB
is followed, when open, by its segment's test data register. The chain runs
from ``tdi`` through SIB 0, segment 0, SIB 1, segment 1 and so on to segment
4 and ``tdo``.

.. list-table::
   :header-rows: 1

   * - Segment
     - Controller
     - Register, from ``tdi`` side to ``tdo`` side
     - Length
   * - 0
     - top
     - fail[2], fail[1], fail[0], done, start
     - 5
   * - 1 to 4
     - ``u_slice0`` to ``u_slice3``
     - fail[4], fail[3], fail[2], fail[1], fail[0], done, start
     - 7

A SIB captures its current state and takes the shifted value at Update-DR.
The start bit captures its current value.
A test data register is shifted only while its SIB is open, and its start bit
is written at Update-DR only if the SIB was already open during that scan.
Done and fail are captured from synchronized controller levels and ignore
writes. With all SIBs closed the chain is 5 bits, with all open 38.

Fail bits are sticky for the run and cleared when the controller starts.
Slice fail bits are 0 tag, 1 context bank 0, 2 context bank 1, 3 boundary
bank 0 and 4 boundary bank 1. Top fail bits are 0 miss queue, 1 segment
buffer 0 and 2 segment buffer 1.

Running MBIST
~~~~~~~~~~~~~

To test all macros, you load SEGSEL, open all five SIBs, set all start
bits, wait in Run-Test/Idle and then scan out done and fail, writing the start
bits back to 0. A controller starts when its start bit is 1, runs March C-
once, and raises done, which stays until the start bit returns to 0. Clearing
a start bit during a run aborts that run. Done reaches the TAP only after
every fail bit of the run is final there, so a capture that reads done at 1
also reads the final fail bits of that segment. A pass is done at 1 with all
fail bits at 0. The expected sequence length is derived in the RCC
specification. Traffic stays stopped from the start of a run until every
start bit is back at 0, also after done, as described under Collisions.

Slice partition ports
---------------------

These are the ports of ``rcc_slice``, all in ``clk``. Each is driven
from or captured by a register on both sides of the partition boundary, with
the input and output delays derived in the RCC specification.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Ports
     - Dir
     - Use
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - clock, raw reset (synchronized in the slice), test controls
   * - ``slice_index[1:0]``
     - in
     - number of the slice, tied in the top, used to rebuild a QPN from set
       and tag
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - slice chains
   * - ``cfg_timeout[15:0]``, ``cfg_retry_max[3:0]``,
       ``cfg_sweep_enable``, ``time_now[15:0]``
     - in
     - configuration and time base, from top registers
   * - ``ack_in_valid``, ``ack_in_ready``, ``ack_in_data[63:0]``
     - in, out, in
     - ACK, NAK and timeout events (``event_t``)
   * - ``tx_in_valid``, ``tx_in_ready``, ``tx_in_data[63:0]``
     - in, out, in
     - transmit events (``event_t``)
   * - ``fill_valid``, ``fill_ready``, ``fill_kind[1:0]``,
       ``fill_mshr[2:0]``, ``fill_qpn[23:0]``, ``fill_data[127:0]``
     - in, out, in
     - install and replay beats
   * - ``req_valid``, ``req_data[95:0]``, ``req_credit``
     - out, out, in
     - requests, in the ``rtx_data`` format, with the number of rewind
       records emitted before the request in the reserved bits 27:24
   * - ``miss_valid``, ``miss_first``, ``miss_mshr[2:0]``,
       ``miss_data[63:0]``, ``miss_credit``
     - out, out, out, out, in
     - miss records
   * - ``miss_unlock``, ``miss_unlock_mshr[2:0]``
     - out
     - one-cycle pulse in the cycle after the last replayed event of an MSHR
       frees it and releases its line lock, with the MSHR's index
   * - ``mem_valid``, ``mem_kind[2:0]``, ``mem_qpn[23:0]``,
       ``mem_index[7:0]``, ``mem_data[127:0]``, ``mem_credit``
     - out, out, out, out, out, in
     - memory records
   * - ``held_events[5:0]``
     - out
     - events inside the slice that can still become miss records
   * - ``init_done``
     - out
     - tag clear finished and no MBIST run
   * - ``spill_overflow``
     - out
     - one-cycle pulse for each ring word spilled into a full ring that no
       ACK has passed since it began
   * - ``mbist_start``
     - in
     - start level from the TAP, synchronized in the slice
   * - ``mbist_done``, ``mbist_fail[4:0]``
     - out
     - controller levels, synchronized in the top

Internal event format
~~~~~~~~~~~~~~~~~~~~~

``event_t`` holds the operation in bits 63:61 (0 ACK, 1 NAK, 2 transmit, 3
timeout), reserved bits 60:56, the WQE index in 55:48, the QPN in 47:24 and
the PSN in 23:0. A timeout event carries only its QPN. On ``ack_in_data``,
bits 57:56 of an ACK, NAK or timeout carry the number of transmit events of
the slice ordered before it (see Ingress in the RCC specification) and not
yet on ``tx_in_data``. The slice waits for them as for those already in its
transmit FIFO. Bit 58 of an ACK-port event is the sent flag described under
Inputs in the RCC specification. It is 0 on a timeout, and the slice uses it
only on an ACK.

Record credits
~~~~~~~~~~~~~~

Each record output is valid-only. The slice starts with 2 request credits, 4
miss credits and 6 memory credits and gains one per cycle in which the
matching credit input is 1. It reserves request and miss credits when it
chooses an operation, and spends a memory credit when a memory record leaves
its record queue (see Record credits in the RCC specification).
The top returns a request credit when the arbiter grants the request, a miss
credit when the record leaves the slice's miss FIFO, and a memory credit
when an evict, spill or rewind record leaves the memory record inbox.

Memory records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``mem_kind``
     - Content
   * - 0 evict context
     - victim's context line in ``mem_data``, victim QPN in ``mem_qpn``.
       Always followed in the next record
       slot by the boundary line
   * - 1 evict boundary
     - victim's boundary line
   * - 2 spill
     - ``mem_index[5:0]`` = ``spill_head`` + ``spill_count``, the ring index
       of the word's lane 0, ``mem_data`` the whole ring word in the layout
       under Boundary line and spill ring
   * - 3
     - never used
   * - 4 rewind
     - ``mem_index[5:0]`` = ``spill_head`` + ``spill_count`` - ``n``
       modulo 64, the ring index of the first word to search, where ``n``
       is the count of entries to search in ``mem_data[39:32]``.
       ``mem_data`` holds the fields in the table below

The ``mem_data`` bits of a rewind record not listed here are 0.

.. list-table::
   :header-rows: 1

   * - Bits of ``mem_data``
     - Field
   * - 23:0
     - PSN to search for, the NAK's PSN or ``snd_una`` for a timeout
   * - 27:24
     - retry count for the request
   * - 28
     - kind of the request: 0 ``RQ_NAK``, 1 ``RQ_TIMEOUT``
   * - 39:32
     - ``n``, the entries to search, four per word: min(``spill_count``, 4
       x ceil(min(36, ``msg_start`` - ``snd_una``) / 4)), taken on the line
       after the NAK's ACK part
   * - 91:88
     - number of the rewind record, counted per slice modulo 16

Fill beats
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``fill_kind``
     - Content
   * - 0 install context
     - context line, ``fill_mshr`` = the MSHR of the first miss record.
       Always followed by the install boundary beat of the same fill
   * - 1 install boundary
     - boundary line
   * - 2
     - never sent
   * - 3 replay
     - parked event in ``fill_data[63:0]``, beats of a QP in the order
       parked. ``fill_mshr`` carries the list's MSHR, which the slice does
       not use

Collisions
----------

The table gives the outcome wherever two requests can meet on one QP,
address or resource. Where it says the order is free, a testbench must accept
either order.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Events of one QP on one port
     - Applied in arrival order, except that ACKs of a QP waiting in the
       window may be applied in any order among themselves, which leaves the
       same ``snd_una``. ACKs waiting in the window merge, and the later
       cumulative PSN wins, except that an ACK which the line takes is never
       replaced by a later one that lies after ``snd_nxt``.
   * - ACK or NAK after a transmit event of its QP accepted in an earlier
       cycle
     - The transmit event is applied first. The ACK-port event waits in the
       slice until the transmit event has issued.
   * - Transmit event after a NAK of its QP accepted in an earlier cycle
     - The NAK is applied first. The transmit event waits in the top and in
       the slice until the NAK has left the slice's ACK FIFO.
   * - ACK-port event and transmit event of one QP accepted in the same cycle
     - Order free. An ACK that covers PSNs beyond ``snd_nxt`` when it is
       applied changes nothing.
   * - NAK while an ACK of its QP waits in the window
     - The ACK issues as an operation of its own just ahead of the NAK. A
       NAK whose PSN is then before ``snd_una`` increments the retry count
       and issues no request, unless the count then exceeds RETRY_MAX, in
       which case it issues only the error request.
   * - NAK while a transmit event in flight holds its QP's waiting ACK
     - The NAK waits until the transmit event and that ACK have been applied
       or the ACK has returned to the window.
   * - Operations on the same cached line in flight, at any spacing
     - Applied in issue order without a stall. Each sees all earlier updates
       of the line through forwarding, changed or not.
   * - Events of a QP behind a miss of that QP
     - Parked in order and applied in that order after the install, before
       any later event of the QP. A transmit event that reaches the head of
       the slice's transmit FIFO after the install waits there until the
       parked events have been replayed, when it comes right behind a
       transmit event of the same QP or when an event of the QP has parked
       since the install. Before the install it waits in the same way when
       it comes right behind a transmit event of the same QP and four events
       of the QP are already parked. A full transmit FIFO then holds
       ``tx_ready`` at 0.
   * - Event of the victim QP right behind a fill
     - Chosen before the fill's tag write, it is applied to the victim's line
       and carried in the evict record. Chosen after it, it misses and is
       parked. In both cases it is applied once, in order.
   * - Fill read against an evict write of one QP
     - The read is sent after the write. DMA's same-address order returns
       the written line.
   * - Install into a set whose four ways are all locked
     - The install waits until a lock is released. Replays of the set
       continue meanwhile.
   * - Rewind against later events of its QP
     - Later events are applied in arrival order while the rewind is in
       flight. Its request names the message as it stood when the NAK or
       timeout was applied. New boundaries of the QP spill in whole words,
       and a word that takes a place that the rewind searches waits in the
       top until the rewind's read of that word has been accepted, or until
       the rewind has found its message.
   * - Eviction of a QP with a rewind in flight
     - The rewind sends its request. The evicted context keeps its ring
       fields, and the rewind's search is held against new words of the
       QP as above.
   * - Spill write against a rewind read of the same ring word
     - A rewind reads only after the spill records that reached the top
       before it have been taken. A word still in the spill collector when
       the read is accepted replaces the memory data. A spill released after
       the read was accepted is written after the read, which returns the
       data from before the write.
   * - Timer expiry against an ACK or NAK of the same QP
     - Applied in pipeline order. A timeout request is issued only if the
       line is still armed and its deadline reached when the sweep or
       timeout event is applied.
   * - Timer expiry while an accepted ACK or NAK of the QP is still in the
       slice's ACK FIFO, window, S0 or S1
     - The timeout is skipped. The event re-arms the timer or leaves the line
       for a later sweep.
   * - Timeout from the evicted-armed table and a transmit event of its QP
     - Both are applied. The timeout is ordered as though it had been
       accepted on the ACK port together with the oldest ACK-port event
       still waiting in the top for its slice, or in the cycle before it is
       taken when none waits. A transmit event accepted in an earlier cycle
       than that is applied first. The order against a later one is free.
   * - Timer expiry while the QP's oldest outstanding message is in its
       ring
     - The timeout emits a rewind record, and the rewind engine issues the
       ``RQ_TIMEOUT`` request with that message's WQE index and offset.
   * - Requests from several slices and the rewind engine
     - Round robin. The order between requests of different QPs is free.
       Requests of one QP leave in the order of its events, because a
       slice's request waits while a rewind of the same QP that the slice
       emitted before it is still in the top.
   * - Evicted armed QPs beyond the 16 table entries
     - Kept in the overflow ring and read back as entries free. While the
       ring holds 3,584 of its 4,096 entries or more, ``ack_ready`` and
       ``tx_ready`` are 0. No install waits for the ring.
   * - APB write against configuration in use
     - The new set takes effect within a few cycles. Which operations near
       the write see the old or new value is free, but each sees one
       complete set.
   * - STATUS_CLR against a sticky bit set in the same window
     - Order free.
   * - Context memory credits or responses during a restart
     - Ignored. The restart sets both credit counts to 8.
   * - MBIST against traffic
     - While any controller runs, ``ack_ready`` and ``tx_ready`` are 0,
       ``rtx_valid`` and ``rxbus_out_valid`` are 0, and the events inside
       the RCC are lost. Cached contexts are lost, including updates not yet
       written back, and so are ring words not yet written to context
       memory, whether in the spill collector or in spill records in the
       slices' record queues or the inbox, held ones included. The
       restart handshake runs afterwards. Software must set every QP with
       messages outstanding up again in context memory before it resumes
       traffic.

Resets
------

No port accepts a transfer while the logic behind it is in reset or
initializing. The first transfer after a reset is accepted in the cycle in
which the ready output has returned to 1.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset alone
     - Outcome
   * - ``rst_n``
     - The ``clk``-domain registers of the top and the slices are reset and
       the events inside the RCC are lost. ``rtx_valid`` and
       ``rxbus_out_valid`` fall at the second rising ``clk`` edge after
       ``rst_n`` is asserted, as ``cm_restart_req`` rises, and the restart
       handshake runs. ``ack_ready`` and ``tx_ready`` fall in the cycle in
       which ``rst_n`` is asserted. After release, the tag clear runs and
       ``ack_ready`` and ``tx_ready`` stay 0 until it and the handshake
       complete. Cached contexts are lost, and so are ring words not yet
       written to context memory, whether in the spill collector or in
       spill records in the slices' record queues or the inbox, held ones
       included, so software must set every QP with messages outstanding up
       again. The configuration returns to the ``pclk`` register
       values. STATUS sticky bits that are already set stay set. APB and the
       TAP are not affected, and an MBIST run in progress is aborted and
       starts again after release if its start bit is still 1.
   * - ``presetn``
     - The configuration registers return to their reset values. The
       ``clk`` copy takes them at the latest within a few cycles of the
       release of ``presetn``, and, depending on the phase of the
       configuration handshake, can already take them while ``presetn`` is
       held. Traffic continues with the reset configuration.
       ``apb_pready`` is 0 until the third rising
       ``pclk`` edge after ``presetn`` rises, so a transfer offered meanwhile
       waits. The STATUS sticky bits are cleared. A reserved-kind event
       taken or a boundary dropped before ``presetn`` rises never sets
       them. One from the third rising ``pclk`` edge after ``presetn``
       rises on sets its bit as usual, and whether one in between sets it
       is free. Functional traffic is not affected.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset (see TAP instructions). Without an
       MBIST run, traffic is not affected. A run in progress is aborted and
       the outcome is that of the end of an MBIST run above.
