Top runs P and Q: RTL changes for run N's setup misses, floorplan to global route
================================================================================

Run P builds the top again from synthesis on the RTL after the changes
below, with the slices on the routed slice's views of run rcc_slice-flow-10,
in a work folder of its own at eleven threads (``make top-grt
FLOW_WORK=... FLOW_CORES=11``). Flow figures rest on the macros'
typical-only views and are estimates.

Cause
-----

A session of its own on run N's global-route database (runs/rcc-grt-n.rst)
timed every failing endpoint at SS and split each register path's slack
from its clock skew. Of the 2,930 failing paths between registers, 1,421
failed with the launch and capture clocks at the same time (TNS -91.1 ns
of -161.5 ns), all in a few groups of deep logic:

.. code-block:: text

   worst_ps  tns_ps  endpoints  start -> end
   -165.4  -42912.4   512  u_spill_collect/busy -> u_refill/g_tag[*].data[*]
   -314.7  -17843.9   151  u_mem_inbox/g_slice[*].g_entry[*].entry[*] -> u_rtx_arb/u_rtx_skid
   -122.4  -13745.8   254  u_spill_collect/busy -> u_rewind/g_word[*].snap_value[*]
   -197.0  -11817.1   150  u_refill/state[*][*] -> g_fill[*].u_queue/fill_data[*]
   -130.2  -11360.8   370  u_refill/g_tag[*].mask[*] -> u_refill/kept[*]
   -111.6  -11122.6   128  u_fill_evict/install_valid[*] -> u_rewind/beat_data[*]
   -124.9   -7454.2   239  u_refill/rsp_slot[*] -> u_refill/kept[*]
   -184.4   -1214.3     8  u_rewind/g_word[*].load_value[*] -> u_rewind/found_wqe[*]
    -81.3   -3938.5   107  u_spill_collect/skid_count[*] -> u_mem_inbox/take_data[*]
    -71.1   -5664.0   125  u_missq/inbox_held[*][*] -> u_missq/g_link[*].u_gate

The worst path ran 24 levels from an inbox entry through the arriving
request's fence, the arbiter's round robin and the skid's valid into the
skid's clock gate. The spill collector's ``busy`` flag reached 768 snapshot
flops through the refill engine's read valid, which selected the
collector's lookup key.

RTL changes
-----------

These are RTL changes after the freeze, each for a group above. None
changes a transfer's cycle at the ports. Every change passed sign-off's
lock, design, bench (17 of 17) and coverage checks on its own and merged,
with the same figures as before (``bench_ack_per_kcycle=998
bench_tx_per_kcycle=1000 bench_nak_latency_cycles=10``), and the four-state
check (``make xcheck``) passes on the merged RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - record inbox, retransmit arbiter
     - A flop per slice (``rewind_open``) notes a rewind record waiting or
       in the output register, set from this cycle's entries and arrivals,
       so the arriving request's fence is two flops and a 4-bit compare.
       The round robin ranks the sources from ``last_grant`` alone, the
       skid's valid is the OR of the candidates, and the rewind request's
       compare with the stored requests is made a cycle ahead
       (``after_rewind``).
   * - refill engine, fill queue
     - The read request without the busy term is a flop
       (``read_request``) and selects the collector's lookup key at the
       top. Each tag copies its reading context's fields with the
       snapshot, the owner of a response is decoded one-hot on arrival,
       the snapshot lanes are compared with ``una`` the cycle after the
       read, and the first sending context of each slice is kept one-hot.
   * - rewind engine, fill and evict engine, spill collector
     - A beat is parked on the SEND state alone, the word scan registers
       its lane flags and selects the WQE a cycle later, the read valid
       takes its terms from flops, the victim space is selected with the
       port's late signal last, and ``spill_space`` is a flop.
   * - miss queue
     - The inbox slice to pop is chosen a cycle ahead from the next values
       of ``inbox_held`` and ``inbox_turn``.

A change of the transmit port that registered ``tx_data`` before its
steering shortened the port paths to at most three levels but moved the
workload's transmit events from 1,000 to 999 per 1,000 cycles and made
``ack_ready`` fall for a cycle when an east slice's transmit skid and the
register were full. It was left out.

Flow changes
------------

- Hold padding (``flow/rcc/hold_pad.tcl``) keeps to a third of the setup
  room instead of half. A delay cell is 2.6 to 2.8 times as slow at SS as
  at FF (HB4 107 ps, HB1 36 ps on run N's global routes), and 567 of run
  N's 3,218 setup misses had a pad chain at the pin. On run N's placement
  and tree (trial N2, same netlist), the global route's setup TNS fell
  from -171.1 ns to -157.5 ns (2,752 endpoints) and hold from -0.034 ns
  to -0.030 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run N
     - Run P
   * - placement and repair
     - -0.051 ns, TNS -3.3 ns, 278 endpoints
     - -0.018 ns, TNS -0.28 ns, 51 endpoints; 140,562 cells,
       21,531.6 um2
   * - tree
     - -0.281 ns, TNS -42.7 ns, 956; hold -0.019 ns
     - -0.192 ns, TNS -53.0 ns, 1,333; hold -0.009 ns
   * - global route
     - -0.315 ns, TNS -171.1 ns, 3,218; hold -0.034 ns (FF), -0.041 ns
       (SS); hold cells 7.8% of cell area
     - -0.190 ns, TNS -189.7 ns, 2,849; hold -0.018 ns (FF), -0.010 ns
       (SS); hold cells 5.9%; no overflow; 2,256,632 um

Run P's stages took 13 minutes to the end of placement (synthesis 3.8),
8.5 for the tree and 13 for the global route.

Skew and slow nets at global route
----------------------------------

On run P's global routes only 14 of the 1,867 failing paths between
registers fail with both clocks at the same time. The rest fail by the
skew: their launch flops sit at about 996 ps and their capturing flops
and clock gates at 800 to 840 ps. The tree came out longer than run N's:
its balancing aimed at a register median of 893 ps against 734 ps, the
ungated registers sit behind 23 buffers against 17, and the slices were
hung at 552 to 629 ps against 382 to 447 ps. Why the tree builder went
deeper on this netlist has not been traced.

The worst path of the largest group shows the second cause:

.. code-block:: text

   fo  3  cap 19.3  slew 305.7  d 208.8  t 1204.9  u_refill/lookup_qpn[2]$_DFFE_PP_/QN  SDFHx1_ASAP7_75t_R
   fo  2  cap 16.4  slew 246.0  d 217.3  t 1422.2  u_refill/_24667_/Y                   INVx1_ASAP7_75t_R
   ...
                                                -185.1   slack (VIOLATED)

Two weak drivers of long nets lose 426 ps. The placement's repair sized
them on estimated wires, and no design repair runs on the global routes.
3,272 drivers had an output slew over 150 ps, 371 of them on failing
paths. Sizing each of those up to the smallest cell of its family with
twice the drive (``flow/rcc/grt_resize.tcl``), tried in a session of its
own on run P's database without legalization, moved the TNS from -189.7 ns
to -61.4 ns in 76 seconds; the worst slack, on the transmit port, did not
move.

The remaining worst groups are the transmit and ACK ports into their
skids' clock gates (-0.190 and -0.178 ns, 929 endpoints), whose budgets
count from the registers' mean arrival while the gates are clocked about
0.26 ns earlier, and the rewind engine's ``handoff_slice`` into the
retransmit skid (-0.170 ns) through the top's fence of a pending rewind.

Driver sizing and the rewind engine's fence (trial P2 and run Q)
----------------------------------------------------------------

The driver sizing became a step of the flow, after the global route and
before the hold padding (``flow/rcc/post_global_route.tcl``, drivers over
``RCC_GRT_RESIZE_SLEW_PS`` = 150 ps on failing paths). Trial P2 rebuilt
the global route from run P's tree with it.

The rewind engine's fence path of run P ran from its ``slice`` register
through five buffers of that register's fanout and a compare into the
arbiter. The engine now reports its pending slice one-hot from flops
(``pending_slices``), set from the same next values as its pending flag,
and the top's fences use it without a compare. The bench passes with the
same figures, and fails its ``spill`` case when the one-hot copy is held
at 0.

Run Q built the top again from synthesis on that RTL with the committed
flow, at eleven threads (``make top-grt FLOW_WORK=... FLOW_CORES=11``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial P2
     - Run Q
   * - placement and repair
     - as run P
     - -0.092 ns, TNS -3.2 ns, 129 endpoints
   * - tree
     - as run P
     - -0.189 ns, TNS -37.6 ns, 820; hold +0.005 ns
   * - global route
     - -0.190 ns, TNS -55.8 ns, 1,299; hold -0.018 ns (FF); 308
       drivers sized; hold cells 6.0%
     - -0.184 ns, TNS -33.6 ns, 640; hold -0.018 ns (FF), -0.009 ns
       (SS); 197 drivers sized; hold cells 6.4%; no overflow

Run Q's worst groups at global route:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.184   7         -0.732    11     34      15%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.154   4         -0.513    23     10      11%  u_cm_port/rsp_tag[*] -> u_fill_evict/install_valid[*]
   -0.123   2         -0.236    23     10      11%  u_cm_port/rsp_tag[*] -> u_fill_evict/install_slice[*]
   -0.122   32        -2.865    13     10      12%  tx_data[*] -> u_ingress/tx_ahead[*][*]
   -0.112   1         -0.112    8      2       21%  rxbus_in_valid -> u_rxbus_west/u_gate/u_icg
   -0.111   112       -10.873   14     34      15%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/out_data[*]

The transmit port's steering into its skids now holds the worst slack and
about two thirds of the TNS, followed by the context memory port's
response tag into the fill and evict engine's install.

Not done
--------

Runs P and Q have not been routed in detail, because setup still misses
by 0.18 ns at global route; a detailed route of the top takes about 4
hours 20 minutes. The transmit port's paths need a change of the ingress
that keeps its handshake and throughput (the one tried is described
above). The tree's length and skew on this netlist are not traced.
The mutant check was run again on this RTL: 23 of 30 caught, as before,
with one survivor in the changed rewind engine (``!hit_seen`` stuck at 1
in the word scan's end) in place of the earlier parked-beat release.
