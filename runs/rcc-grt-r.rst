Top run R: the 64-entry ring RTL from synthesis to global route
===============================================================

Run R builds the top on the RTL of the 64-entry spill ring, the first top
layout on that RTL and on the outline of 526.896 x 351.27 um. The slices
enter as abstract views of the placed slice of run rcc_slice-flow-13
(``make top-slice-views`` on that run's ``3_6_place_repair_timing.odb``).
A placed slice has an ideal clock, so its views carry no clock latency and
the slices were hung at the registers' mean arrival. Every stage ran in a
work folder of its own at four threads or fewer (``make top-synth``,
``top-floorplan``, ``top-place``, ``top-cts`` and ``top-grt`` with
``TOP_RESUME=1 FLOW_WORK=... FLOW_CORES=4``). Flow figures rest on the
macros' typical-only views and on the slice's abstract views, and are
estimates.

Run R0 is the same flow on the RTL of commit 4a1af9d, taken to the tree.
Run R is built on the RTL of commit 1c64beb, with the changes below.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Top's own cells
     - With the four slices and three macros
   * - RTL of commit 4a1af9d (run R0)
     - 138,316
     - 138,323
   * - RTL of commit 1c64beb (run R)
     - 138,263
     - 138,270

The slice synthesized to 65,246 cells and macros on the same RTL, so the
total at synthesis is about 399,000 cells (138,316 and 4 x 65,241) against
the specification's 112,000.

Cause
-----

Run R0's placement missed setup by 0.059 ns over 2,944 endpoints, with
2,283 of them and TNS -69.6 ns of -82.7 ns in one group of the refill
engine (``3_place.func.txt``):

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.059   4         -0.177    26     10       8%  u_refill/rsp_slot[*] -> u_refill/beat_valid[*]
   -0.053   2283      -69.568   27     10       7%  u_refill/rsp_slot[*] -> u_refill/kept[*]
   -0.050   4         -0.115    26     10       8%  u_refill/rsp_slot[*] -> u_refill/ready[*]

The scan of a returned ring word started from the tag register
``rsp_slot``. It selected the tag's snapshot by that register, merged the
lanes, compared each lane with the snapshot's PSNs, and took the owner's
count, wanted number and last end through a 20-way select, all ahead of
the lane ranking and the beat's write into ``kept``. The tree made it
worse: at run R0's tree the group stood at -0.181 ns over 2,389
endpoints (TNS -265.1 ns of -371.5 ns). The next groups were the
transmit and ACK ports into their skids' clock gates (-0.174 and -0.165
ns), whose enables carried the slice steering of the beat, and the port's
grant into the refill engine's snapshot gates (-0.129 ns).

RTL changes
-----------

None of these changes moves a transfer at the ports by a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - refill engine
     - The snapshot lanes merged with the returned word, each lane's
       passed flag and the owner's count, wanted number and last end are
       taken in the arrival cycle. The tag stays lent and its context
       waits until the scan, so none of them changes in between, and the
       scan starts from flops.
   * - refill engine
     - The free tag's snapshot gate opens on every read request rather
       than on the port's grant. A tag that is not lent is never read.
   * - skid (ingress, retransmit arbiter)
     - The gate of the entry at the tail opens on an offer (the port's
       valid and ready), so the steering of a beat stays off the enable.
       An entry opened without a take lies past the count, and its value
       is never read.

``make bench-top JOBS=3`` on the changed RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        17 of 17 items passed, 713 s
   PASS  coverage     4 of 4 items passed, 718 s
   OPEN  mutants      1 of 2 items passed, 2390 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The bench figures are those of the RTL before
(``bench_ack_per_kcycle=1000 bench_tx_per_kcycle=1000
bench_nak_latency_cycles=10 bench_mbist_cycles=7550``), and so are the
coverage figures (lines 99.39%, branches 98.87%). ``make xcheck`` passes.
The mutant check caught 23 of 30 against 24 of 30 on the RTL before, and
17 of 20 control mutants as before. The draw follows the netlist, and two
of the 32 mutants drawn (two of them equivalent) changed, one of them to a
survivor. The new survivor holds bit 23 of the
compare of lane 3 with the snapshot's ``snd_una`` at 0, in
``u_refill.arrive_passed``. The same compare stood in the scan before.
A probe in a copy of the RTL of commit 4a1af9d, with lane 3's compare
with ``snd_una`` held false in the scan, passed all 17 bench items
(``signoff run signoff/rcc.toml --only bench``), so the bench missed
that fault before the change too. The probe was not kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS setup, FF hold)
     - Run R0 placed
     - Run R placed
     - Run R0 tree
     - Run R tree
     - Run R global route
   * - Cells (taps, fill and macros not counted)
     - 150,452
     - 150,061
     - 177,713
     - 178,750
     - 179,919
   * - Cell area (um2)
     - 23,035.9
     - 22,991.8
     - 25,665.6
     - 25,746.0
     - 25,825.2
   * - Setup WNS (ns)
     - -0.059
     - -0.031
     - -0.181
     - -0.223
     - -0.219
   * - Setup TNS (ns)
     - -82.687
     - -0.872
     - -371.531
     - -144.646
     - -156.976
   * - Endpoints failing setup
     - 2,944
     - 79
     - 4,795
     - 3,537
     - 3,222
   * - Hold WNS (ns)
     - 0.000 (ideal clocks)
     - +0.001 (ideal clocks)
     - -0.048
     - -0.009
     - -0.016 (-0.021 at SS)
   * - Hold cells, share of cell area
     - 0.0%
     - 0.0%
     - 5.4%
     - 5.8%
     - 6.0%
   * - SLVT share of cells
     - 20.9%
     - 20.0%
     - 18.1%
     - 17.2%
     - 17.1%

Utilization reads 74.0% at placement, counting the slices over the whole
core. The ``mbist`` mode read the same setup and hold as ``func`` at every
stage. Global placement converged in 765 iterations on both netlists. The
placement's repair took run R from -0.347 ns over 1,597 endpoints to
-0.031 ns over 45, and run R0 from -0.419 ns over 4,639 to -0.057 ns over
2,899 (the repair's own figures).

The tree of run R has 6,751 buffers. At SS on placement-estimated wires
the register clock pins arrive 801.7 to 1,005.4 ps (spread 203.6 ps, run
R0 193.5 ps), the macros 19.2 ps after the registers' mean, the pclk and
tck registers within 15.2 and 5.1 ps. At FF the spread is 124.2 ps. The
slices were hung at 763 to 801 ps, with one or two buffers each, against
an aim of 832.5 ps. The hold padding put 21,362 delay cells on 12,535
inputs and cut 545 short for setup.

Tree
----

Run R's tree has lost the refill scan from its worst groups, and the TNS
fell from -371.5 ns to -144.6 ns, but the worst slack is now the
transmit port's valid into the skid gates of slice 3 (``4_cts.func.txt``):

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.223   4         -0.742    10     10      31%  tx_valid -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.132   6         -0.774    19     10      11%  u_slice0 -> u_mem_inbox/held[*][*]
   -0.116   16        -1.597    20     10       9%  u_refill/read_request -> u_refill/g_tag[*].mask[*]
   -0.115   168       -13.637   14     10      26%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/out_data[*]
   -0.101   507       -25.789   22     10       9%  u_refill/read_request -> u_refill/g_tag[*].data[*]

The worst path is the AND of valid and ready, six buffers and two gates,
but its gate is clocked 190 ps before the flop that the input delay counts
from, it needs 77 ps of setup, and the net reaches slice 3's skid over a
long wire:

.. code-block:: text

   fo  4  cap 41.6  slew  22.8  d  33.0  t 1772.8  u_ingress/wire3753/Y                               BUFx16f_ASAP7_75t_SL
                    slew 357.1  d 118.7  t 1891.5  u_ingress/g_skid[3].u_tx_skid/_783_/B               AND3x1_ASAP7_75t_SL
                    slew  79.1  d   2.4  t 1997.8  u_ingress/g_skid[3].u_tx_skid/g_entry[0].u_gate/u_icg/ENA
                                                   -0.223 slack (VIOLATED)

The gate's clock arrives at 641.3 ps, and the flop that the input delay
counts from at 831.0 ps.

On run R0's tree the gate step had clocked eleven of the ingress skids'
gates later by one to three buffers, for enables that failed inside the
top. On run R's tree it moved no ingress gate, because it ran before the
constraints were read again with the tree built, so the ports' budgets
still counted from the ideal clock edge and the port-driven enables
showed about 0.8 ns of slack (run R2 below). The steering that left the
gates' enables now drives the entries' data select, so the transmit
port's paths into ``out_data`` fail by up to 0.115 ns over 168 endpoints.
The refill engine's snapshot registers follow: the read request selects
the collector's lookup at the top, and the lookup's data reaches the
snapshot through 20 to 22 levels.

Global route
------------

The router cleared its overflow in four extra rounds, with the layer
adjustments of ``flow/rcc/pre_global_route.tcl`` as committed. The taller
spine of this outline leaves every layer below half of its resource:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1448754        631232           43.57%             0 /  0 /  0
   M3             1616800        698633           43.21%             0 /  0 /  0
   M4             2565290       1158513           45.16%             0 /  0 /  0
   M5             2024710        454368           22.44%             0 /  0 /  0
   M6             1548926        680932           43.96%             0 /  0 /  0
   M7             2474420         91782            3.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2460899 um

On the routes the driver sizing took 383 of 491 slow drivers on failing
paths up a size, and the hold padding put 1,169 delay cells on 1,056
inputs (151 cut short by setup). Setup at SS is -0.219 ns over 3,222
endpoints (TNS -157.0 ns), hold -0.016 ns at FF and -0.021 ns at SS
(``5_1_grt.func.txt``; ``mbist`` reads the same):

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.219   7         -0.862    10     10      28%  tx_valid -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.146   115       -3.574    19     10      19%  u_fill_evict/offer_slot[*] -> g_fill[*].u_queue/fill_data[*]
   -0.145   512       -41.780   22     10      10%  u_refill/read_request -> u_refill/g_tag[*].data[*]
   -0.133   6         -0.766    19     10       7%  u_slice0 -> u_mem_inbox/held[*][*]
   -0.129   96        -8.888    15     10       8%  u_refill/read_context[*] -> u_refill/g_tag[*].context_una[*]
   -0.118   103       -4.404    18     10      12%  u_cm_port/rsp_tag[*] -> u_refill/rsp_word[*]
   -0.118   224       -16.125   14     10      24%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/out_data[*]
   -0.114   4         -0.397    23     10      11%  u_cm_port/rsp_tag[*] -> u_fill_evict/install_valid[*]

The transmit port's valid into slice 3's skid gates still sets the worst
slack. The refill engine's snapshot registers hold a third of the TNS.
The arrival cycle that the refill change filled is now a group of its own:
the context memory port's response tag, registered at the east edge,
selects the snapshot lanes into ``rsp_word`` through 18 levels and misses
by 0.118 ns over 103 endpoints, against 0.181 ns over 2,389 endpoints for
the scan on run R0's tree. Against run Q on the RTL before the 64-entry
ring (-0.184 ns, TNS -33.6 ns, 640 endpoints at global route), this RTL
starts with far more failing endpoints in the refill engine and the fill
queues.

Stage times: synthesis 4.5 minutes, floorplan 1.5, placement and its
repair 16.4, the tree and its report 21.7 at two threads, the global
route with its hooks and reports 24.5.

The gate step after the reload (run R2)
---------------------------------------

``flow/rcc/post_cts.tcl`` now reads the constraints again after the gate
balancing and before the gate step, so that the step judges port-driven
enables by the budgets that count from the propagated clock. Run R2
rebuilt the tree and the global route from run R's placement with it
(``make top-cts top-grt TOP_RESUME=1 FLOW_CORES=4``). The step clocked
81 gates later with 172 buffers, among them the transmit skids' gates of
slices 1 and 3 and the west receive bus stage:

.. code-block:: text

   Clock gate u_ingress/g_skid\[3\].u_tx_skid/g_entry\[0\].u_gate/u_icg later by 8 stages: enable -228.5 ps, paths from its flops 865.2 ps
   Clock gate u_ingress/g_skid\[1\].u_tx_skid/g_entry\[0\].u_gate/u_icg later by 6 stages: enable -176.9 ps, paths from its flops 859.6 ps
   Clock gate u_rxbus_west/u_gate/u_icg later by 3 stages: enable -99.7 ps, paths from its flops 950.9 ps
   Clock gates clocked later: 81 with 172 buffers

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Run R tree
     - Run R2 tree
     - Run R global route
     - Run R2 global route
   * - Setup WNS at SS (ns)
     - -0.223
     - -0.132
     - -0.219
     - -0.151
   * - Setup TNS at SS (ns)
     - -144.646
     - -131.737
     - -156.976
     - -141.525
   * - Endpoints failing setup
     - 3,537
     - 3,316
     - 3,222
     - 2,979
   * - Hold WNS at FF (ns)
     - -0.009
     - -0.009
     - -0.016
     - -0.021 (-0.032 at SS)
   * - Hold cells, share of cell area
     - 5.8%
     - 5.7%
     - 6.0%
     - 6.0%
   * - Cells
     - 178,750
     - 178,109
     - 179,919
     - 179,519

The register clock pins of run R2's tree spread over 284.3 ps at SS
(801.7 to 1,086.0 ps), since the delayed gates take their flops later.
The global route was again clear of overflow after three extra rounds,
with 2,457,491 um of wire. The transmit port no longer appears among the
worst groups at global route (``5_1_grt.func.txt``; ``mbist`` reads the
same):

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.151   96        -11.471   15     10       7%  u_refill/read_context[*] -> u_refill/g_tag[*].context_una[*]
   -0.149   6         -0.863    19     10       8%  u_slice0 -> u_mem_inbox/held[*][*]
   -0.144   512       -48.296   22     10      10%  u_refill/read_request -> u_refill/g_tag[*].data[*]
   -0.110   93        -3.598    18     10      12%  u_cm_port/rsp_tag[*] -> u_refill/rsp_word[*]
   -0.104   696       -15.889   16     6        5%  ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/g_entry[*].value[*]

The refill engine's snapshot registers now set the worst slack and a
third of the TNS, and the ACK skids' data paths, which carry the steering
on their select, follow. Hold at global route is 5 ps worse than run R's.

``runs/rcc-grt-r.png`` is run R's top at global route (``make top-image
LEVEL_IMAGE_STAGE=5_1_grt LEVEL_HEATMAP="Routing Congestion"``), shrunk
to 800 pixels and 32 colours. The GUI warned that the map had no data
(``GUI-0066``) but drew it. The slices read as full, because they block
M2 to M6.

Not done
--------

- Run R0's global route was started at one thread beside the bench and
  stopped in its pin access after 40 minutes, to free the cores for run
  R. Run R0 has no global-route figures.
- The skids can take the data of the tail entry by position alone
  (``value <= (i == base) ? in_data : entry[i + 1]``), since an entry
  loaded without a take lies past the count. That takes the steering off
  the data paths too. It was not made, because it needs another bench
  run and another layout.
- The refill engine's snapshot registers (the collector's lookup data
  through 20 to 22 levels, and the reading context's PSNs through a
  20-way select) are the next cause to read.
- No detailed route: a detailed route of the top takes about 4 hours 20
  minutes. No sign-off check of the layout ran on run R.
- The slice views are abstracts of a placed slice, without clock latency
  or routed wires, so the figures at the slice pins will move with the
  routed slice's views.
