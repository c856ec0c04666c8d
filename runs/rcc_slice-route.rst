Slice routing
=============

The slice was routed from the clock tree database of the clock tree run
(``make slice-grt``, then ``make slice-route`` and ``make slice-gds``, ORFS,
8 threads, M2 to M6, supply pins on M6). Global routing took three attempts
and a trial placement at a lower density.

Global routing
--------------

The first attempt used the platform's layer derating of 0.25 on every layer,
which the floorplan stage stores in the database. After 20 of its 30 rounds
about 600 gcells were still over capacity, most of them on the vertical
layers in the logic above the ACK and transmit pins and right of the tag
macro, and the count had stopped falling, so the run was stopped:

.. code-block:: text

   congestion-5.rpt    1220 gcells over capacity, total overflow 2264
   congestion-15.rpt    569 gcells, total overflow 839
   congestion-20.rpt    625 gcells, total overflow 833

The hook ``flow/rcc_slice/pre_global_route.tcl`` now derates M2 by 0.25 for
pin access, M3 and M4 by 0.15 and M5 and M6 by 0.10. With that, the router
ended without overflow after 12 rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              458599        179784           39.20%             0 /  0 /  0
   M3              669006        282044           42.16%             0 /  0 /  0
   M4              538284        210236           39.06%             0 /  0 /  0
   M5              573338        147382           25.71%             0 /  0 /  0
   M6              436995        146119           33.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 688744 um

The overflow was removed with detours. The worst path at global route runs
through a ``NAND2x1`` whose five loads lie within 19 um but whose routed net
carries 27.9 fF, about seven times its length, so the cell takes 215 ps
with a 434 ps slew. Setup read -0.232 ns at global route against -0.018 ns
on the placement's estimate:

.. code-block:: text

   PLACEMENT wns -18.1 ps   tns -1957 ps    hold +9.2 ps
   GLOBAL    wns -231.8 ps  tns -194494 ps  hold -20.2 ps

The repair step of global routing then made little progress. With 10 ps of
margin over all failing endpoints it reached 430 of 2,253 endpoints in
20 minutes. With no margin over the worst fifth (437 endpoints) it had made
630 moves in 58 minutes, with the worst slack still at -44 ps, and both runs
were stopped. Each move there reroutes nets. Global routing now skips its
repair (``SKIP_INCREMENTAL_REPAIR = 1``), and the routed slice is judged on
its extracted wires. Pin access alone takes 12 to 13 minutes of each global
routing run on this slice.

Trial at a lower placement density
----------------------------------

The logic beside the inner banks' pins and above the ACK and transmit pins
packs to 90% and more of its area at a target density of 0.62 (cell area per
10 um bin after the tree). Placement was repeated at 0.55 to spread it. The
placer again stopped short of its routability target (weighted congestion
2.821 against 2.716), and detailed placement then read -0.446 ns, against
-0.106 ns at 0.62, because the fan-out of the S3 forwarding select
(``forward3``) was spread over the whole slice:

.. code-block:: text

   Startpoint: forward3[15]$_DFF_P_
   Endpoint: u_replace/armed[43][0]$_SDFFCE_PN0P_
    151.80  311.00 v place3704/Y (BUFx24_ASAP7_75t_L)
     65.15  376.15 v wire4210/Y (BUFx16f_ASAP7_75t_R)
    167.98  544.13 v place3703/Y (BUFx3_ASAP7_75t_L)
           -446.27   slack (VIOLATED)

The trial was dropped and the density stays at 0.62. The forwarding select
must be copied in the RTL, one register for each bank half, before a lower
density can help the congested logic.

.. image:: rcc_slice-cts.png

The picture shows the estimated congestion (RUDY) over the slice after the
clock tree, on its own colour scale. The hot spots are the window's logic in
the south-west above the ACK and transmit pins and the update logic right of
the tag macro.

Detailed routing, first attempt
-------------------------------

Detailed routing of that global route (``make slice-route``) spent 13 minutes
on pin access and 60 minutes on its first pass, which ended with 100,461
violations, most of them end-of-line keep-outs and shorts on M2 to M4, and
took 20 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 100461.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0   2994      0   1840      0    261      0
   EOL                  0   3721      0   3100      0   1780      0    497      0     39
   Metal Spacing       49   2561      0   6795      0   1761      0    565      0    150
   Short                0   9908    763   7603    206   4010    178   1471     56    286
   eolKeepOut           0  17352      0   9640      0  10399      0   2731      0    246
   [INFO DRT-0267] cpu time = 06:10:56, elapsed time = 01:00:24, memory = 19949.32 (MB), peak = 21600.48 (MB)

The second pass stood at 92,503 violations after 25 minutes, when the run
ended on signal 15 (1 hour 43 minutes in all). By then the slice had been
widened to 248.832 um for the netlist with the boundary extension, so the
database was of the earlier RTL and outline in any case, and routing was
started again from synthesis.

The densest rows after the tree were the strips in front of the inner banks
and the tag macro, to which the collars are guided during global placement.
At 5 um wide they held 87% to 100% of their row area in collars and the
delay cells added at the macro inputs, and the window's logic above the ACK
and transmit pins reached 93% to 99%. The strips are now 10 um wide.
