Top placement, third to fifth attempt
=====================================

The top ran three times through floorplan, placement and setup repair at the
slow corner, with the four slices as hardened blocks from the views of the
placed slice (``3_6_place_repair_timing``, one corner a session). Every
figure rests on that abstract, whose clock is ideal, and on the macros'
typical-only views, so it is an estimate. Timing is in the place-and-route
mode of the constraints (``rcc_flow.sdc``), wires estimated from placement.
The commands were ``make top-floorplan``, ``make top-place`` and ``make
top-place-repair`` with ``FLOW_CORES=4 TOP_RESUME=1``.

Global placement stall, again
-----------------------------

The first run stalled in the first timing-driven repair, as before, although
the floorplan had built the enable tree. The timing-driven pass starts by
removing every buffer, the tree's 365 among them:

.. code-block:: text

   Scan enable: 17127 cells behind 365 buffers in 2 levels, 12 loads left on scan_en
   [INFO RSZ-0026] Removed 9087 buffers.

The tree is now held with ``dont_touch`` through global placement
(``flow/rcc/pre_global_place.tcl``) and released after it. Holding only the
buffers stopped the repair on the port's own net (``RSZ-3006 Failed to insert
buffer before loads for net scan_en``), so that net is held as well. Global
placement then took 19 minutes, and 11 to 14 minutes in the later runs.

Setup repair that made no move
------------------------------

The stock repair after detailed placement printed its first line and then
nothing for 25 minutes. Stack samples showed ``repairSetup_Legacy`` waiting on
full timing updates (``GraphDelayCalc::findDelays``, ``Search::findRequireds``)
for every trial move. The same repair restricted to sizing and threshold swaps
(``SETUP_MOVE_SEQUENCE = unbuffer,vt_swap,sizeup,swap``) made 280 moves in
3 minutes. The top now repairs in a step of its own
(``flow/rcc/place_repair.tcl``), bounded at 2,500 moves, since past about one
move an endpoint the gain was a few ps.

Paths
-----

Before repair, the worst paths are the top's own logic, not its wires:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.466   24        -11.129   35     26      14%  u_fill_evict/slot_blocked[*] -> u_rewind/beat_qpn[*]
   -0.422   627       -200.053  33     44      16%  u_fill_evict/slot_blocked[*] -> g_fill[*].u_queue/entry[*]

The cone runs from the fill and evict engine through a fill queue, the miss
queue and a second fill queue into the rewind engine, 32 to 37 cells deep, and
wire is 12 to 16% of its delay. No placement closes it. It must be pipelined
in the RTL.

No path into a slice failed. The worst was ``test_mode`` into
``u_slice3/rst_n`` at +72 ps, the slice view asking 368 ps of setup there.
Out of the slices, ``u_slice1/req_data`` into the rewind engine missed by
340 ps before repair, again through its logic depth. At the west edge,
``ack_data`` into the ingress skid buffers had +35 ps. ``ack_ready`` and
``tx_ready`` missed by 48 and 33 ps from ``test_mode``, which every mode holds
constant, so ``rcc_flow.sdc`` now times ``test_mode`` over eight cycles like
``scan_en``.

The chains' scan outputs missed by 487 ps at global placement. Stitching ends
each chain in the spine's north band, and its lockup latch, which opens at the
falling edge, then drove 365 um of wire to its pin in the south channel. The
driver of each ``scan_out`` port is now moved to the spine edge nearest its pin
after stitching (``flow/rcc/post_global_place.tcl``), so that the long wire
lies ahead of the latch, where it has the whole cycle.

Congestion
----------

A global route of the detailed placement, outside the flow with two
congestion iterations, gave 88,223 overflow in the first run. Nearly all of it
was horizontal and lay beside the two segment buffers, which sat back to back
in the middle of the spine and block M2 to M4 over 42 um of its height:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              981302        559026           56.97%             9 /  1 / 40784
   M4             1002820        638921           63.71%             9 /  0 / 33574
   Total          5470891       2310724           42.24%            27 / 15 / 88223

Counting the nets whose pins span each vertical cut of the spine gave about
3,000 at the segment buffers and 1,400 at 400 um. With M2 to M4 blocked there,
the remaining tracks are about 2,800. Two changes followed. The outline was
made 3:2 (469.584 by 313.2 um), which raises the spine from 80.19 to
98.28 um, and the segment buffers moved to 82% of the width, beside the
context memory port. The placement density target fell from 0.6 to 0.45 to
spread the top's cells along the spine.

.. image:: rcc-place-2.png

The picture shows the estimated congestion (RUDY) of the third run. The
remaining overflow lies beside the miss queue macro and, on M3 and M5, over
the south slices under the clustered test pins, where the global router
assigns the crossing to layers that the slice blocks rather than to M7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Die (um), spine height
     - 469.584 x 295.11, 80.19
     - 469.584 x 313.2, 98.28
     - 469.584 x 313.2, 98.28
   * - Segment buffers, density
     - middle, 0.6
     - middle, 0.45
     - east, 0.45
   * - Setup WNS / endpoints failing, detailed placement
     - -0.466 ns / 3,272
     - -0.451 ns / 3,104
     - -0.393 ns / 3,095
   * - Setup WNS, TNS, failing after repair
     - -0.140 ns, -206 ns (stopped at 3,800 moves)
     - -0.155 ns (stopped at 860 moves)
     - -0.082 ns, -27.5 ns, 1,100
   * - Global route overflow, two iterations
     - 88,223
     - 38,539
     - 5,788
   * - Standard cells, cell area
     - 85,532, 13,156 um2
     - not recorded
     - 85,750, 13,295 um2
   * - SLVT share of cells
     - 17.9%
     - not recorded
     - 19.3%

After repair in run 3 the worst paths are the slices' scan outputs
(``u_slice0`` to ``scan_out[3]``, -82 ps), which cross the spine and a south
slice, then the fill and evict cone (-64 ps, 37 levels) and ``u_slice1`` into
the ``rtx`` skid buffer (-53 ps, 31 levels). Hold is not judged here, since
the clock is ideal.

Not run or not checked
----------------------

Runs 1 and 2 were stopped during repair, so their figures after repair are
partial. The global routes above were made outside the flow, without the
clock tree and with two congestion iterations only. Utilization counts the
slices' outlines as macros (78% of the core). The test pins stay clustered
where the pin placer put them, which is the likely cause of the overflow over
the south slices.
