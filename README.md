# Cheney-RCC

The RCC is the send-side retransmission context cache of one transport
pipeline of an 800 Gb/s RDMA NIC. It takes one ACK/NAK event and one transmit
event per cycle, keeps the retransmission state of each queue pair (QP) in a
4-way cache of 2,048 contexts spread over four slices, fetches and evicts
contexts through a credit-based context memory port, and issues retransmit
requests on NAKs and timeouts. It is built in ASAP7 at 800 MHz as a top level
`rcc` with four hardened `rcc_slice` partitions and 23 SRAM macros, with full
scan, MBIST on every macro and an IEEE 1149.1 TAP.

![Slice routed, run rcc_slice-flow-16, on the RTL of commit bf0e608](runs/rcc_slice-route-16.png)

The design is **not signed off**, and neither level is laid out on this
commit's RTL. The last finished layout of the slice is run
rcc_slice-flow-16, on the RTL of commit bf0e608, whose whole sign-off run
ends SIGNOFF OPEN with size as its only open item: setup +0.027 ns at SS and
hold +0.005 ns at FF in every mode, clock slew 53.6 ps at TT
(runs/rcc_slice-flow-16.rst). Run rcc_slice-flow-17 took the slice RTL of
commit 323f50c, which differs from this commit's only by the window's age
count, through detailed routing with no violation and its routed ECO, at
+0.036 ns setup and +0.003 ns hold on the flow's own extraction
(runs/rcc_slice-flow-17.rst); no GDS or sign-off run was made from it. The top's last routed
layout is run M's (commit 2de78c2), from before the design repairs, with
SIGNOFF FAIL (runs/rcc-signoff-m.rst). Run X placed the top at -0.003 ns on
the RTL of commit f2707c2 and built its tree at -0.182 ns over 335
endpoints on the placement estimate (runs/rcc-cts-x.rst). The top's own
RTL has changed since for the paths that run X found late.

The RTL carries the design repairs of the spill ring and the rewind engine,
the evicted-armed table's overflow ring, the order of injected timeouts, the
coalescing window's merge rule, the hold of a hot QP's transmit events, the
sweep's request credits, the MBIST done ordering, the clearing of sticky
events by `presetn`, the 50 um bump pitch, the replay locks and the record
inbox. The four cached boundary slots of a QP hold its newest messages and
spill as one whole word into a spill ring of 64 entries in an address
region of its own, through a spill collector of three words. Nothing is read
back from the ring except by the rewind engine, for NAKs and timeouts into
it, which searches only the words that can hold the PSN with up to seven
reads in flight. Memory records reserve an entry of the slice's record
queue rather than a credit of the top. The write buffer room counts only the
lines that need a new entry, and a transmit event whose line holds an entry
or has a write in flight may take the fourth place, so three hot QPs whose
lines share a bank half run at one operation per cycle. A listed due line
whose timeout needs no rewind no longer waits for the rewind engine. The
window flags an ACK as sent from a record of the newest transmit event of
four QPs of its slice and drops an ACK that a fitting entry of its QP
covers, so the ACKs of up to four hot QPs of a slice keep merging. Against
the specification's 24,000 cells per slice and 16,000 for the top's own
logic, both levels miss their size at synthesis (60,703 in run
rcc_slice-flow-17 and 102,393), so neither can be signed off on size
alone. Every miss stands in
`signoff/pending` and in the table below.

## Targets and results

Bench figures come from the bench's runs on this commit's RTL (seed 1),
coverage and mutant figures from the sign-off steps of `make ci` run on
this commit's RTL in a clean clone, and the synthesis counts from `make
slice-synth` and `make top-synth` on this commit's RTL. Slice layout
figures come from run rcc_slice-flow-16 on this commit's RTL and its whole
sign-off run (`runs/signoff.csv`), and top layout figures from run M on
the RTL before the design repairs and its whole sign-off run
(runs/rcc-signoff-m.rst). Run X's figures are of commit f2707c2's RTL,
which differs from this commit's only by the slice's unread `fill_skip`
port, run W's and run V's of commit ec35cd6. Flow figures rest on the macros'
typical-only views and are estimates.

| Target | Specification | Measured | Run | Met |
|---|---|---|---|---|
| ACK events per 1,000 cycles, workload at most 95% hits, context memory answering every read 25 cycles after its request, in request order | at least 1,000 | 1,000 | bench `+test=workload` | yes |
| Transmit events per 1,000 cycles, same run | at least 1,000 | 1,000 (18,000 in 18,000 cycles) | bench `+test=workload` | yes |
| Both ports at 94% hits, context memory answering in 30 to 80 cycles | at least 1,000 each | 962 to 993 ACK and 979 to 998 TX over `+traffic_seed=1` to `8` (973 and 979 with seed 1) | listed miss `workload_95` | no |
| Both ports, 100 cached QPs with 16 spilling messages each | at least 1,000 each | 1,000 and 1,000; 957 TX and 952 ACK with the 100 fills inside the measured rounds | bench `+test=spill`; listed miss `spill_cold` | no |
| Both ports, 100 cached QPs with 5 messages outstanding each and every ACK retiring the oldest message, context memory at 24 cycles; the same with 16 outstanding at 20 to 40 cycles | at least 1,000 each | 1,000 and 1,000; 1,000 and 1,000. The context memory port carries 243 and 260 requests per 1,000 cycles, all of them whole ring words | bench `+test=acked_spill_rate`, `+test=acked_spill_rate_16` | yes |
| Both ports, the same traffic over 200 QPs in turn, context memory answering in request order | at least 1,000 each | 1,000 and 1,000, 240 ring word writes and no read per 1,000 cycles; with about one NAK into the spill ring per 1,000 ACK-port events, 1,000 and 1,000 and neither port stalled | bench `+test=spill_rate_200`, `+test=spill_rate_200_nak` | yes |
| Both ports, one QP streaming after a miss | at least 1,000 each | 1,000 and 1,000 | bench `+test=hot_qp_miss` | yes |
| Both ports, one QP alone in its slice with an ACK and a transmit event every cycle, 12 messages outstanding | about 2,000 each in 2,000 cycles | 2,000 and 2,000 | bench `+test=hot_qp_alone` | yes |
| Both ports, two hot QPs of one slice | about 2,000 each in 2,000 cycles (at least 1,990) | 2,000 and 2,000; with the transmit events of the two QPs in random order and both lines in one bank half, 2,000 and 2,000 in each of six pairs of sets | bench `+test=hot_qp_pair`, `+test=hot_qp_pair_half` | yes |
| Both ports, three and four hot QPs of one slice, ACKs and transmit events to QPs drawn at random | about 2,000 each in 2,000 cycles (at least 1,990) | lines in one bank half: three QPs 2,000 ACK and 1,998 to 2,000 TX over four choices of sets, four QPs 2,000 ACK and 1,965 to 1,975 TX over three; lines in both halves: two, three and four QPs 2,000 ACK and 1,996 to 1,999 TX | bench `+test=hot_qp_three_half`, `+test=hot_ack_multi`; listed miss `hot_qp_four_half` (review row T6) | no, for four QPs in one bank half |
| Timeout of a cached QP whose timeout needs no rewind, while the rewind engine has a backlog of 30 NAKs into rings and context memory answers in 400 to 420 cycles | within one pass, 4,096 cycles under full load, after its deadline (4,176 with the tick and the request path) | 309 cycles after its deadline | bench `+test=timeout_rewind_backlog` | yes |
| Both ports, one QP alone in its slice whose ACKs stay 0 to 30 messages behind, in each slice in turn | about 2,000 each in 2,000 cycles | 2,000 and 2,000 in every round | bench `+test=hot_qp_lag` | yes |
| Both ports, two such QPs of one slice, in each slice in turn | about 2,000 each in 2,000 cycles | 2,000 and 2,000 in every round | bench `+test=hot_qp_pair_lag` | yes |
| Hit rate of the workload | at most 95% | 93% | bench `+test=workload` | yes |
| NAK that hits, `ack_data` pin to `rtx_data` pin (requirement 4) | at most 11 cycles | a NAK into a cached message: 10, and at most 9 west and 10 east with the timer sweep running. The usual go-back-N NAK, at `snd_una` of a cached QP with 5 to 20 messages outstanding, whose message lies in the spill ring: 43 to 71 cycles over `+traffic_seed=1` to `3` with context memory at 8 to 40 cycles. A NAK into the ring takes 51 cycles in a west slice and 52 in an east one for a one-word search, and at most 65 for longer searches, with context memory at 25 cycles | bench `+test=nak_latency`, `+test=nak_latency_sweep`, `+test=nak_ring_latency`; listed miss `nak_una_latency` (review row P1) | no |
| MBIST of all 23 macros through the TAP at 25 MHz | at most 50,000 core cycles | 7,550 in the bench, every macro reads pass; 7,521 on the routed flat netlists of run M and rcc_slice-flow-10 | bench `+test=mbist`; `make check-mbist` (runs/rcc-signoff-m.rst) | yes |
| Bench runs passing | every run | 12 of 12 in the design's bench list and 39 of 39 in the extra list at each level in `make bench`, and `window_take_starve`, the extra list's fortieth run, on its own; 4 listed misses (above) | `make bench`, `make bench-misses` | no |
| Line and branch coverage | at least 90% each | slice 99.7% and 99.4%; top 99.7% and 99.6% | `make bench` on this RTL (`signoff run --only coverage`) | yes |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 28 of 30, control 18 of 20; top 26 of 30, control 17 of 20 | `make bench` on this RTL (`signoff run --only mutants`) | yes |
| Core clock at SS, 0.63 V, 100 C | 800 MHz (WNS 0) | slice: not laid out on this RTL; run rcc_slice-flow-17 (slice RTL of 323f50c) routed at +0.036 ns setup and +0.003 ns hold on the flow's extraction after its ECO, not signed off; run rcc_slice-flow-16 (RTL of bf0e608) +0.027 ns setup at SS and +0.005 ns hold at FF in sign-off, every mode; top not laid out on this RTL: its tree at -0.182 ns on f2707c2 (run X, placement estimate), and routed before the repairs (run M) -0.491 ns setup and -0.031 ns hold in sign-off | runs/rcc_slice-flow-17.rst, runs/rcc_slice-flow-16.rst, runs/rcc-cts-x.rst, runs/rcc-signoff-m.rst | no |
| Cells per slice, synthesized | 24,000 (sign-off accepts up to 36,000) | 60,703 in run rcc_slice-flow-17's synthesis (slice RTL of 323f50c); 57,850 on the RTL of bf0e608 (57,845 in sign-off's count of run rcc_slice-flow-16's synthesis); 52,623 (buffers and ties aside) in sign-off of that run's routed layout; 59,480 synthesized and 63,134 routed before the repairs (run rcc_slice-flow-10) | runs/rcc_slice-flow-17.rst, runs/rcc_slice-flow-16.rst | no |
| Top's own cells, synthesized | 16,000 (sign-off accepts up to 24,000) | 102,393 on this RTL (`make top-synth` with the slices as black boxes); 102,730 on the RTL of bf0e608; 193,340 with the 128-entry collector (run U's synthesis); 138,263 before that collector (run R, runs/rcc-grt-r.rst); 116,847 own logic cells (buffers and ties aside) in sign-off of run M's routed top | runs/rcc-cts-u.rst, runs/rcc-signoff-m.rst | no |
| Cells as placed in total | about 112,000 | 421,055 before the repairs (4 x 63,134 routed slices and the top's 168,519 routed, `make check-cell-count`) | runs/rcc-signoff-m.rst | no |
| Slice utilization at the start | 53% | 54.0% of 25,528 um2 (13,774 um2 of synthesized cells and macros in run rcc_slice-flow-17's synthesis); 53.0% on the RTL of bf0e608 | CI floorplan check, which accepts 1.5 points either side | yes |
| Slice-to-slice channel | at most 10 um | 4.32 um between the slice outlines | flow/rcc/floorplan.tcl | yes |
| SLVT share of cells | at most 32% | slice 16.9% routed after the ECO (run rcc_slice-flow-16, stage report); top 19.0% routed before the repairs (run M) | runs/rcc_slice-flow-16.rst, runs/rcc-signoff-m.rst (`make check-cell-mix`) | yes |
| Hold buffers and delay cells | under 10% of area | slice 6.2% routed (run rcc_slice-flow-16, stage report, with 2,201 delay cells on scan inputs); after the clock tree of run X, slice 4.4% and top 5.0%; top 7.0% in run U, 6.05% routed before the repairs (run M) | runs/rcc_slice-flow-16.rst, runs/rcc-cts-x.rst, runs/rcc-cts-u.rst, runs/rcc-signoff-m.rst (`make check-cell-mix`) | yes |
| Scan chains per level balanced | within 5% | slice 4 chains of 2,584 to 2,585 flops in run rcc_slice-flow-14 (2e8fde0); before the repairs: top 4 chains of 6,664 to 6,665 on the routed top; all 20 chains shift through on the routed flat netlists | `make check-scan-chains`, `make check-scan-shift`, runs/rcc-signoff-m.rst | yes |
| Static IR drop per rail, bumps at 50 um pitch | slice 0.5%, top 1.9% | slice 0.229% (1.6 mV, VSS) over its M6 pins (run rcc_slice-flow-16); top not run on the 50 um array, and with bumps 25 um apart 9.33% on VSS and 1.08% on VDD before the repairs (static, estimates: the macros' power comes from their Liberty only) | whole sign-off runs of rcc_slice-flow-16 and of run M (`make check-ir-drop`) | no |
| Murphi models | no error within 5 minutes each | messages 93 s, with `rst_n` 8 s, pipeline 57 s, ring 2 s (4 threads), no error; all fifteen variants fail with their counterexamples; the message model does not model the other design repairs (doc/models.rst) | `make model`, `make model-variants` | yes |

## What is closed and what is open

Built: the whole RTL of slice and top at full size, three Murphi models (run by
`make model`, outside CI), a self-checking top-level testbench with a per-QP
reference model and a context memory model, constraints of both levels in the
`func`, `shift` and `mbist` modes, the flow of both levels on ORFS with scan
swap and placement-ordered chains, and the slice flow from synthesis through
its routed ECO, GDS and views. Every run of sign-off's bench list and of the
extra bench list passes at both levels. Four cases are listed misses
(`make bench-misses` checks that each still fails): `workload_95`, where
bursts of misses into one slice take all its MSHRs and event choice stops
until one frees, `spill_cold`, where the first round's 100 fills hold
the twelve fill slots and the MSHRs, `nak_una_latency`, the usual
go-back-N NAK of a cached QP with a spill ring (43 to 71 cycles against
11), and `hot_qp_four_half`, four hot QPs whose lines share a bank half
(1,965 to 1,975 transmit events in 2,000 cycles).

Open, each with its figure in `signoff/pending` where sign-off measures it:

- Layout of the slice on this RTL and its whole sign-off run. Run
  rcc_slice-flow-17 took the slice RTL of commit 323f50c, which differs
  from this commit's only by the window's age count, through detailed
  routing and its routed ECO without a GDS or a sign-off run
  (runs/rcc_slice-flow-17.rst). The slice's figures in `runs/signoff.csv`
  are run rcc_slice-flow-16's, of the RTL of bf0e608 (`signoff/pending`,
  row `rcc_slice:record`).
- Layout of the top on this RTL, with its 50 um bump array, and its whole
  sign-off run in every mode; the top's figures in `runs/signoff.csv` are
  still run M's (`signoff/pending`, row `rcc:record`). Run X on the RTL of
  f2707c2 and this commit's outlines built the top's tree at -0.182 ns
  over 335 endpoints, with the registers spread over 81 ps by the tree
  scripts of run V (runs/rcc-cts-x.rst, runs/rcc-cts-v.rst). The top's RTL
  has since changed for the paths that run X found late (the transmit
  skids' gate enables, the miss queue's list select into its link gates,
  the armed table's expired QPs and the fill engine's slot choice). On the
  placement estimate, before any tree, the transmit port's QPN compare
  into `tx_same` and the retransmit arbiter's `arriving_order` into its
  skid remain at -0.001 and -0.003 ns, and the install path into the fill
  queues' reservation at +0.032 ns; the tree took 60 to 150 ps from such
  paths before. The figures of run M's sign-off (slack,
  electrical, clocks, ir, rtl) stand in `signoff/pending` as the last
  measured ones of the top.
- Size: the slice (60,703 synthesized cells in run rcc_slice-flow-17
  against at most 36,000) and the top's own logic (102,393 synthesized
  cells against at most 24,000).
- Throughput at 94% hits with context memory at 30 to 80 cycles
  (`workload_95`, review row L14) and with the first fills inside the
  measured rounds (`spill_cold`, row L15). Sixteen MSHRs per slice, a
  start queue of 16 and a hold of installs behind unfreed lists were tried
  on a branch and brought four of the eight traffic seeds to 1,000, but a
  review of those rules found a deadlock between the install hold, the
  installs' start order and the full start queue, and an install hold that
  ACK traffic alone can keep up, so they are not in this RTL.
- `make signoff` ran from a clean checkout of commit 5ce4068 to its end
  and did not pass. On commit bf0e608 its slice part was run stage by
  stage (run rcc_slice-flow-16, the same targets and thread count) with its
  whole sign-off run. No part of it and no part of `make checks` was run
  on this commit.
- The usual go-back-N NAK of a cached QP with more than four messages
  outstanding, whose message lies in the spill ring, takes the rewind
  engine's path, 43 to 71 cycles in `nak_una_latency` against the 11 of
  requirement 4. The four cached slots keep a QP's newest messages, and
  keeping its oldest instead needs ring reads that the 200-QP spill rate
  cannot carry (design review, row P1), so this RTL does not meet
  requirement 4 for that NAK.
- Review rows T2, T3 and T5: ACKs of six or more QPs that send in turn
  behind a nearly full transmit FIFO can keep taking later counts and wait
  as long as the pattern lasts; lines that fall due together beyond what
  the list of four and the visits keep up with time out in later passes;
  the ingress throttle's stage count has not been redone for the
  evicted-armed table's second expired QP.

Known weaknesses of the bench and the RTL, found by reading, by runs or by
scratch probes that are not part of this commit:

- A timeout whose oldest message is in the ring takes the rewind engine's
  path, the context memory latency plus 27 cycles or more.
- The rewind engine serves one record at a time, 40 cycles for a one-word
  search and 88 for a nine-word one with context memory at 25 cycles. A
  slice's six memory credits can all be held by rewind records that wait
  for it, when NAKs or timeouts into the rings of all four slices come
  faster than that, for example a timeout of many QPs at once. The
  slice's record queue then fills with records that it cannot send, so it
  takes no transmit event that spills, and a NAK or injected timeout at the
  head of its ACK FIFO waits for rewind room even when its ring is empty,
  because the ring is read only after the choice. The ACK-port events
  behind it wait too. Due timeouts found by the sweep that need no rewind
  go on. The specification sets no bound on how long an accepted event
  waits.
- Before the install only a transmit event right behind one of its own QP
  waits at the head, so hot QPs whose events alternate park longer lists
  while they miss. A QP that streams into a miss stops the whole transmit
  port once its events fill the slice's transmit FIFO, until its install.
- The event ports close while the evicted-armed table's overflow ring holds
  3,584 entries or more. That 512 entries cover every event already inside
  the RCC is derived in the specification and not proved by a check.
- In slices 1 and 3 a later transmit event can pass an injected timeout
  that waits in the east register; the interface leaves that order free.
- Past the limit of 36 messages outstanding, the rewind engine sends an
  error request and sets STATUS.spill_overflow for a NAK or timeout whose
  message the ring can no longer name, and that case does not set the
  context's error bit. `ring_past_limit` and `ring_wrap_nak` run it for
  NAKs and a timeout.
- Rows B1 and B2 of the design review (a write that found no buffer entry
  behind a pass sweep or a fill's first slot, and pass sweeps that kept a
  full buffer from draining) were found by reasoning and are mended in the
  RTL, but no bench case reaches either situation.
- Several extra cases (`collector_full`, `collector_held_word`,
  `nak_spill_wrap`, `ack_after_snd_nxt`) were written for the removed
  collector, extension and refill engine. They pass on this RTL and still
  check every request and ring word through the reference model, but their
  names and comments describe the old rules. `collector_held_word` no
  longer reaches what it was written for: its log reports that none of its
  reads went ahead of its word's write, and it passes anyway.
  `rewind_collector_word` covers that situation now.
- The MBIST done ordering is shown at the pins only for a capture one clk
  cycle apart (`mbist_done_order` holds tck low for whole clk periods); two
  synchronizers resolving one edge differently cannot be shown in a
  zero-delay simulation, and the waiver's margin of 63 clk cycles rests on
  the 1.25 ns bound of the clk-to-tck paths being met in layout.
- The Murphi models do not model the design repairs: the message model
  stalls armed evict records on a full table and ring and parks every event
  on a locked line, and the pipeline model lacks the sweep's pass that holds
  no credit (doc/models.rst).
- Two slice mutants of the whole draw survive on this RTL (28 of 30
  caught in `make bench`): the boundary update's retired flag of slot 0
  inverted in the free-slot count, and the window's victim hold stuck at
  1. Two of the control draw survive (18 of 20 caught): the MBIST
  controller's clock enable and the record queue's entry 6 taking a second
  record. No case was written for them yet.
  `window_bound` catches the window's QPN mutant only when the ACKs come 11
  to 41 cycles after the fill of the other QP is answered (it uses 26).
- Of the top's mutant draw, `make bench` on this RTL caught 26 of 30, the
  least that the specification accepts, and 17 of 20 of the control draw.
  The survivors are slice 1's reset synchronizer with its first stage stuck
  at 1 and the inbox's spill kind compare with bit 0 stuck at 0, which
  survived before and read as not visible at the ports; an ACK skid's reset
  stuck inactive in the miss queue's inbox write logic and the MBIST start
  synchronizer's reset stuck inactive, which are new survivors of this draw
  and were not examined; and, in the control draw, a fill queue entry's
  second-take compare stuck at 1, the fill and evict engine's start pop
  stuck at 0 in its fresh-slot term and the MBIST controller's clock
  enable. No case was written for them yet.
- `armed_ring_full` fills the 4,096-entry overflow ring and runs about
  35 s in the unoptimized bench build, far longer than the other cases.

The four-state reset check (`make xcheck`) simulates a netlist that Yosys
converts from the RTL, because Icarus cannot parse the RTL's SystemVerilog; it
finds no unknown control output after reset.

## RTL freeze and outline

The RTL was frozen at the RTL of commit f552f22. The top of run K and the
slices of runs rcc_slice-flow-7 to rcc_slice-flow-9 were built from it. From
there on, an RTL change needs a reason from a report, a review or a failing
test. One change followed, for the failing bench case `crowded_merge`
(review row L19): the window's NAK lookup marks its QP's first entry as
taken only while the head of the ACK FIFO is a NAK, so that a crowded window
merges ACKs as the specification states. It touches `rcc_slice_window.sv`
and the window's port in `rcc_slice.sv`, and the slice is built again from
synthesis on it (run rcc_slice-flow-10). The RTL stayed frozen
at that change, in commit 2de78c2, through run M.

A second set of changes followed for the top's setup misses, each for a
group of failing paths in run N's global-route timing report
(runs/rcc-grt-p.rst): the record inbox's arriving fence and the
retransmit arbiter's grant (-0.315 ns), the refill engine's lookup key,
snapshot scan and beat selection (-0.212 ns, 1,700 endpoints), the rewind
engine's beat park, word scan and read valid, the fill and evict engine's
victim space, the spill collector's `spill_space`, the miss queue's pop
choice, and, from run P's report, the rewind engine's pending slice,
reported one-hot. They touch only the top's RTL, change no transfer's
cycle at the ports, and pass the bench, coverage and the four-state check
with the same figures. A change of the transmit port that registered
`tx_data` before its steering was left out, because the workload's
transmit events fell to 999 per 1,000 cycles with it.

A third set of changes repairs faults that cases at the `rcc` ports showed
against the interface document and the specification. Each has a bench
case that failed on the RTL before it and passes now, in the extra bench
list of the sign-off configurations:

| Fault | Change | Case |
|---|---|---|
| A NAK into a spilled message named a later message, because later spills reused ring entries that a waiting rewind still had to read | the record inbox holds a spill behind the pending rewind or refill of its QP that reads its place | `nak_spill_wrap` |
| Acknowledged boundaries filled the spill ring, and boundaries were dropped with few messages outstanding | placement rules for a full ring, refills that return up to four entries, and a transmit event that waits for an older ACK of its QP | `spill_acked` |
| A full overflow ring stopped the evicted-armed table for good | the event ports close while the ring is crowded, and the table keeps free entries for read-back while the ring holds entries | `armed_ring_full` |
| An injected timeout deadlocked a slice against a transmit event of its QP | the timeout takes its place in the ACK port's order | `timeout_tx_order` |
| Two ACKs merged in the window lost the valid one | each window entry keeps a lower bound of its line's `snd_nxt` and merges only within it | `ack_merge_late` |
| NAK hit latency of 13 and 14 cycles with the timer sweep running | the sweep's regular pass only reads its line and holds no request credit | `nak_latency_sweep` |
| A hot QP that missed once stayed parked | its transmit event waits at the head behind the QP's replays, and, once four of its events are parked, before the install; a parking transmit event no longer takes the waiting ACK along; an ACK that follows its QP's last transmit event counts as sent in the window; an event on the sweep's line stands for the sweep's visit | `hot_qp_miss` |
| MBIST done reached the TAP before the last fail bit | done rises 64 cycles after the last fail update, from a flop | `mbist_done_order` |
| A reserved event taken just before `presetn` set `bad_event` after it | the `clk` side clears its held events while the `pclk` side is in reset | `presetn_bad_event` |

The bump map moved to one array at a 50 um pitch of all bumps, and the
slice's outline and the top's die grew with the slice's synthesis.

A fourth set of changes mends faults that later cases at the `rcc` ports
showed. Each case failed on the RTL before its change and passes now
(review rows L20 to L25 of doc/design_review.rst):

| Fault | Change | Case |
|---|---|---|
| An install entered a set whose four ways were locked, because the top counted a replay lock as held for only 31 cycles after its last beat, and the slice then took no replay | the slice reports each MSHR that a replay frees, and the top counts a lock until then | `locked_set` |
| The second evict record of a fill waited behind a spill that had been released inside its pair, and the slice's record inbox stopped | the second record passes every spill while its pair is open | `locked_set +traffic_seed=3` |
| A refill deferred for want of a credit kept every operation reserving two memory credits once the line no longer needed it | the deferral is owed only until the next operation on its line | `hot_qp_alone` |
| Transmit events of hot QPs that alternate parked behind each other's replays | each MSHR marks a QP whose events park during its replays, and that QP's transmit events wait at the head | `hot_qp_pair`, still a listed miss for its spilling line |
| A QP with 36 messages outstanding lost boundaries that an ACK left outstanding, and requests named later messages or offsets inside a message | a spill ring of 64 entries whose full count only gives up acknowledged entries; refills skip every acknowledged entry and bring four boundaries with the first PSN after the skipped ones; an ACK of everything empties the ring under a pending refill | `full_ring_seven`, `full_ring_ten`, `set_msg_start` |
| Spills held in the top for refills took every memory credit of a slice, and the event rate fell to the refill turnaround | no spill waits for a refill; ring reads start after the acknowledged entries, take the collector's pending spills into their snapshot, and get a turn at the context memory port after eight cycles | `acked_spill_rate`, `acked_spill_rate_16` |
| With 100 QPs in turn, the spill collector of four entries wrote every spilled boundary as a word of its own, so the context memory port was busy in 992 of 1,000 cycles and both ports ran at 921 and 908 per 1,000 cycles; the refill reads of slices 2 and 3 waited behind the lower contexts for thousands of cycles | a collector of 128 entries keeps each ring word open until its last lane and gives ring reads its lanes a cycle after the read; the refill contexts take turns for the four read tags | `acked_spill_rate`, `acked_spill_rate_16` |

A fifth set of changes mends event rates below requirement 2 that cases at
the `rcc` ports showed. Each case failed on the RTL before its change and
passes now (design review, sections Review of whole-word spills, Review of
the rewind path and Review of the write buffer room rule):

| Fault | Change | Case |
|---|---|---|
| With 200 QPs in turn, each with five messages outstanding, the 128-entry collector could not keep ring words open, every spilled boundary cost a context memory write and the refill reads came on top, so both ports ran at 833 to 882 per 1,000 cycles | a QP's four slots keep its newest boundaries and spill as one whole ring word, nothing is read back except by the rewind engine for NAKs and timeouts into the ring, and the refill engine, the boundary extension and the 128-entry collector are gone | `spill_rate_200`, `spill_rate_200_nak` |
| Rewinds of nine words with two reads in flight would have stopped the ACK port at about one NAK into the ring per 143 ACK-port events | the rewind searches only the words that can hold the PSN, with up to seven reads in flight | `spill_rate_200_nak`, `nak_ring_latency` |
| A QP past the limit of 36 messages got a request naming a wrong message | an error request and `spill_overflow` where the ring can no longer name the message | `ring_past_limit`, `ring_wrap_nak` |
| Two hot QPs whose lines share a bank half took 1,801 to 1,857 transmit events in 2,000 cycles, because the room rule counted a line in flight that holds a buffer entry as a new entry | an operation in S2 to S4 whose line holds an entry is not counted again | `hot_qp_pair_half` |

A sixth set of changes mends timeouts and event rates that cases at the
`rcc` ports showed, and shortens the top's late paths of run X. Each case
failed on the RTL before its change and passes now (design review, section
Review of the timeout, room and coalescing rules):

| Fault | Change | Case |
|---|---|---|
| A due timeout of a cached QP with an empty ring waited behind every rewind record of its slice, 9,732 cycles after its deadline behind 30 NAKs into rings | each place of the due list notes whether its timeout needs a rewind, and a line that needs none is visited with a request credit and write buffer room alone | `timeout_rewind_backlog` (309 cycles) |
| Three and four hot QPs whose lines share a bank half took 1,628 to 1,653 and 1,274 to 1,314 transmit events in 2,000 cycles, because an operation in S0 or S1 counted as a new line | write buffer entries keep their line's tag, operations whose write will merge carry a flag and keep their entry from draining, and a transmit event whose line holds an entry or has a write in flight may take the fourth place | `hot_qp_three_half`; `hot_qp_four_half` still a listed miss; the workload's 999 transmit events per 1,000 cycles became 1,000 |
| ACKs of two to four hot QPs of a slice whose last transmit event belonged to another QP each took a window entry, and the ACK port took 1,916 to 1,985 events in 2,000 cycles | the slice keeps the newest transmit event of four QPs and flags an ACK of one of them as sent, an ACK that a fitting entry of its QP covers is dropped, the window merges whatever the counts from two free entries on, and waits ten cycles once its entries leave with transmit events | `hot_ack_multi` |
| A QP whose ACKs are taken along in every cycle kept an ACK of a QP that sends nothing waiting, and that QP's timeouts were skipped | the window also counts the cycles in which an entry that could issue waits while others are taken along, and takes a slot at 255 | `window_take_starve` |

The top's own changes of the set register the miss queue's link writes,
pick each slice's next replay ahead of the fill queues' room, choose the
fill engine's slot one-hot, queue the evicted-armed table's expired QPs in
two registers and a two-entry timeout skid of the ingress, gate the
transmit skids' tail entries on `tx_ready`, and keep the ACK sent flag's
compares in flops of their own. They change no transfer at the ports
except that an injected timeout reaches its slice a cycle later.

The ring's new order changes the ring word layout, the memory records and
the NAK latency section of the interface and specification documents.

The spill ring's move to an address region of its own changes the context
memory map of the interface document (Context memory port, Address map).

One change in the set is for timing alone. In run rcc_slice-flow-11 the
timer compare at S3 drove the write decode of the evicted-armed copy of all
512 lines and missed setup by 65 ps at sign-off. The copy now takes each
write a cycle later from a holding register, and the victim choice and the
sweep's next line read the held write through forwarding, so no read sees a
different value in any cycle.

The specification's 53% start utilization of the slice gives this outline,
which both levels' floorplans use:

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `rcc_slice` | 247.104 x 106.380 | 26,286.9 | 244.944 x 104.220 | 25,528.1 |
| `rcc` | 500.688 x 334.530 | 167,495.2 | 498.528 x 332.370 | 165,695.8 |

Both outlines come from the floorplan settings (`flow/rcc_slice/config.mk`,
`flow/rcc/config.mk`): the slice's core at 53% of the synthesized cells and
macros of this RTL as the CI floorplan check measures them, and the top's
die from the four slice outlines, a slice channel of 4.32 um and a spine of
119.61 um between the north and south slices. The outlines shrank with this
RTL's slice, and no level has been placed on them yet outside CI's
placement of the slice.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run --only lock,design,bench,coverage,mutants` at both levels (the
  slice is tested where it stands in the top's bench, as `dut.u_slice0` and
  its copies),
- the slice flow through global placement with a gate that fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply (`ci-slice-gpl`),
- the floorplan and scan target check on that placement, and the same check on
  a bad settings file, which must fail (`ci-floorplan`, `ci-floorplan-bad`),
- synthesis of the top against an abstract of that slice, and
  `signoff run --early` on both levels (`ci-top-synth`, `ci-early`),
- the four-state reset check in Icarus and its bad case (`xcheck`,
  `xcheck-bad`),
- the two listed bench misses, each of which must still fail
  (`bench-misses`), and `apb_credits` judged
  as a listed miss, which must be reported as passing with the listing out
  of date (`bench-misses-bad`). Both use one build of the testbench, made
  with Verilator at one thread in `build/bench-misses`, which took about
  two minutes in this commit's session.

The function checks (the first item and the last two, `make ci-function`)
run in a make of their own beside the flow items (`make ci-flow`), and
their log is printed once both are done. `.ci/run` runs four sign-off
jobs and eight flow threads (`make ci JOBS=4 FLOW_CORES=8`). With seven
sign-off jobs beside the flow, one clean clone's sign-off run of the
slice failed in two C++ compiles of bench models in its first minute (an
invalid precompiled header, and an undefined symbol at a link), and
passed when run again; each job compiles with four
threads, so seven jobs started up to 28 compilers of the large bench
model at once.

A clean clone of commit d3b762d, whose RTL and bench are this commit's,
ran `.ci/run` with an empty build folder and an empty HOME in 49 minutes,
on a machine that was also running two flows. Its flow part failed on the
slice's start utilization (50.3% in the old outline), which led to this
commit's smaller outlines, and its function part passed at the slice and
failed at the top on the mutant count (25 of 30), which now stands in
`signoff/pending`. The slice's mutant step took 20 minutes and the top's
29. On this commit, `make ci-flow` and `make bench-misses bench-misses-bad
xcheck xcheck-bad` were run in a checkout with a built tree and passed. A
whole `.ci/run` of this commit in one piece has not been timed.

Other targets:

| Target | What it does |
|---|---|
| `make model` | the three Murphi models (about 5 minutes, outside CI) |
| `make model-variants` | the fourteen model variants, each of which must fail with its counterexample |
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-gds`, `slice-views` | the slice flow stage by stage, each from the database of the stage before; `slice-eco` first moves the drivers of clock nets with a register clock pin over 55 ps at TT one threshold faster (a session at TT alone), then repairs setup, slew and hold on the routed slice by threshold swaps alone, and applies all swaps to the routed database in a session of its own, which keeps every wire and patch; `make slice-flow` runs them all |
| `make top-slice-views`, `top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top flow stage by stage (add `TOP_RESUME=1` to start a stage from the database already built instead of remaking the stages before it); `top-final-reports` gives the final stage's figures alone; `top-slice-cell` moves the routed top's slices to the routed slice's LEF cell where only the cell's obstructions differ (`top-final` runs it); `top-bumps` writes the bump feed points for sign-off |
| `make checks`, `make checks-bad` | the project's own checks on the routed databases (scan shift and chains, cell mix, placed count, IR drop shares, flat timing, MBIST from the TAP), and each on its bad input |
| `make scan-definitions` | the scan chain definitions for hand-off, traced from the databases into `build/checks/` |
| `make mutants` | `signoff run --only mutants` at both levels |

`make signoff` rebuilds both levels from synthesis to GDS (`slice-flow`, then
`top-final`), runs `signoff run` whole on `signoff/rcc_slice.toml` and
`signoff/rcc.toml`, and then `make checks`. Every part runs even when one
before it misses, and the target fails if any did. `make views` writes the
hand-off views of `rcc` into `build/views/`: the GDS, the abstract LEF, a
Liberty view for each corner (each written in an OpenROAD session of its
own, from constraints without driving cells), the routed netlist, its SPEF
and a plain SDC for each mode. On a built tree, `make top-views` writes the
views without remaking the top. `make signoff` ran from a clean checkout
of commit 5ce4068 to its end and did not pass; `make top-views` ran on run M's routed database (11
minutes at 2 threads). From the stages that ran, `make signoff` needs
about 2 hours for the slice at eight threads (by the logs' times:
synthesis through the tree with its stage reports about 25 minutes in run
rcc_slice-flow-15; in run rcc_slice-flow-16, global route with its split,
delay cells, setup and hold repair 16, detailed route 54, the two ECO
sessions about 10, final stage, GDS and views about 20) and about 6 hours for the top (run M, by its result files' times:
synthesis and floorplan under 30 minutes, placement with its repair 41,
tree 17, global route 22, detailed route 4 hours 19 minutes at 12 threads,
fill, final report and GDS 14). The slice's whole
sign-off run took 30 minutes at 8 jobs (run 16, on a machine also running
a flow), the top's 146 minutes at
10 jobs (run M, on a machine also running the project's checks), and the
project's checks about an hour (flat timing's nine sessions about 45
minutes at two at a time).

## Tools

The project needs these tools as installed on the machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs
Debian's `rumur` package (`apt-get install rumur`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice (`rcc_slice*`), the top and the wrappers of SRAMs, clock gates and synchronizers |
| `models/` | behavioural models of the four macro types |
| `tb/` | the self-checking top-level testbench, the reference model and the context memory model |
| `model/` | the Murphi models |
| `flow/` | constraints by level and mode (`flow/sdc/`), and the ORFS setup, floorplan, power grid, pin and scan scripts of each level |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configurations, the specification's locked limits and the list of open items |
| `doc/` | specification, interface, design review, Murphi models and integration notes |
| `runs/` | the run table and a record of each run that decided something |
