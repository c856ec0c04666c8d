Top placement on the 504.144 x 336.15 um outline
================================================

The top was floorplanned and placed on the outline of the widened slice, die
504.144 x 336.15 um with a spine of 121.23 um, four times: run A on the RTL of
commit fdc973c, run B on the same netlist with the miss queue macro moved, run
C on the RTL of commit 213061e, which takes the fill install choice, the fill
queue grants and the rewind fence out of one cycle, and run D on the RTL of
commit 001bbb4, which chooses refill reads a cycle ahead and registers the
east slices' requests. The four slices are
hardened blocks from the views of the slice's repaired placement
(``3_6_place_repair_timing`` on the 248.832 um outline, one corner a session,
clock pin at its root buffer's load). Their clock is ideal and the macros have
typical views only, so every figure here is an estimate.

The commands were ``make top-synth``, ``make top-floorplan TOP_RESUME=1`` and
``make top-place TOP_RESUME=1``, all with ``FLOW_CORES=4`` and the slice views
given by ``RCC_SLICE_VIEWS``. Run B ran ORFS ``do-place`` in a work folder of
its own. Timing is read in the ``func`` mode at the slow corner
(``scripts/report_stage.tcl`` with ``RCC_MODE=func``), wires estimated from
the placement.

Floorplan
---------

The slices are placed R0 in the north row and MX in the south row, so that
every slice's pin edge faces the spine. The macro placer moves each slice to
the track grid, by 0.072 um:

.. code-block:: text

   Placed u_slice0                     R0  at 1.152 228.690
   Placed u_slice1                     R0  at 254.304 228.690
   Placed u_slice2                     MX  at 1.152 1.080
   Placed u_slice3                     MX  at 254.304 1.080

The channel between the slices of a row is 4.32 um. The north (APB) and south
(test) pins now sit at the mouths of that channel, so that their wires run
down the channel to the spine on any layer rather than over a slice on M7
alone. On M7 alone the channel has room for 33 pins at the pin placer's
spacing of two tracks, and on M5 and M7 for 79, so the 83 APB pins did not
fit:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 83 pins, but only 79 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The north and south pins are therefore placed on M3, M5 and M7, 0.5 um clear
of the slices (50 on M3, 39 on M5 and 29 on M7). The power grid leaves one M5
pair and one M7 pair in the channel. ``make top-bumps`` wrote the bump feed
points again from this floorplan: 70 VDD and 70 VSS pads, 20 by 7, the first
VDD pad at 13.08, 18.075 um.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of fdc973c (runs A, B)
     - RTL of 213061e (run C)
     - RTL of 001bbb4 (run D)
   * - Top's own cells at synthesis
     - 135,342
     - 139,790
     - 141,225
   * - Flops
     - 27,321
     - 27,376
     - 27,744
   * - Cell area (um2)
     - about 18,500
     - 18,831
     - 19,022

The boundary extension and the refill engine took the top from 80,497 cells
(run ``rcc-synth``) to these counts, against the specification's bound of
48,000. By unit, from ``synth_stat.txt`` of run C with each module's
submodules added in:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Cell area (um2)
   * - ``u_refill``
     - 40,350
     - 6,884
     - 5,268
   * - ``u_mem_inbox``
     - 18,242
     - 4,357
     - 2,719
   * - ``u_fill_evict``
     - 17,707
     - 4,309
     - 2,464
   * - ``u_ingress``
     - 13,262
     - 2,413
     - 1,736
   * - ``u_missq``
     - 11,591
     - 2,812
     - 1,702
   * - ``g_fill[0..3].u_queue``
     - 11,011
     - 1,320
     - 1,336
   * - ``u_rtx_arb``
     - 7,042
     - 846
     - 839
   * - ``u_rewind``
     - 5,557
     - 952
     - 709
   * - ``u_armed_table``
     - 4,998
     - 929
     - 639
   * - other units and glue
     - 10,030
     - 2,554
     - 1,417
   * - Total
     - 139,790
     - 27,376
     - 18,831

Paths at placement
------------------

Run A placed in 29 minutes. After detailed placement 8,366 endpoints failed,
and the worst paths were three cones of logic, 30 to 47 cells deep, in which
wire is 11 to 22% of the delay:

.. code-block:: text

   setup_wns_ns     -0.931 (slow)
   setup_tns_ns     -4215.068 (slow)
     slack_ns failing   tns_ns    levels fanout wire  start -> end
     -0.931   128       -117.947  47     13      18%  u_fill_evict/holdoff[*] -> u_rewind/beat_data[*]
     -0.928   648       -532.232  41     39      22%  u_fill_evict/holdoff[*] -> g_fill[*].u_queue/entry[*]
     -0.770   30        -22.261   39     28      22%  u_cm_port/credits[*] -> u_cm_port/cm_req_addr[*]
     -0.611   2559      -1422.639 36     26      11%  u_refill/state[*][*] -> u_refill/snap_data[*]

Every port path and every path into or out of a slice met timing. The
tightest were ``rxbus_out_data`` (+40 ps), ``tx_data`` into the ingress
(+45 ps) and ``ack_data`` (+92 ps), and the receive bus hop from stage 1 to
stage 2 had +900 ps. The top's own repair step started at -858 ps and made
90 moves in 6.5 minutes, each waiting on a full timing update, so 2,500 moves
would have taken about two hours. It was stopped, since no sizing closes
cones of that depth.

The fill and evict cone no longer fails on the RTL of commit 213061e. Run C
placed it in 32 minutes, and two cones of 31 to 38 cells remain, in which
wire is 5 to 18% of the delay:

.. code-block:: text

   setup_wns_ns     -0.486 (slow)
   setup_tns_ns     -2249.839 (slow)
     slack_ns failing   tns_ns    levels fanout wire  start -> end
     -0.486   16        -6.373    35     12      13%  u_cm_port/credits[*] -> u_rewind/found_offset[*]
     -0.484   2560      -1163.556 34     21       8%  u_refill/waiting[*][*] -> u_refill/snap_data[*]
     -0.453   128       -54.946   35     15      18%  u_cm_port/credits[*] -> u_cm_port/cm_req_data[*]
     -0.437   256       -92.352   36     13       5%  u_refill/waiting[*][*] -> u_rewind/g_word[*].snap_value[*]

The first starts at the context memory port's credit counters and runs
through the fill and evict engine and the memory record inbox into the rewind
engine, the refill engine, the spill collector, the armed table and the port's
request register. The second is the refill engine's choice of a waiting
context, into its snapshot registers and the rewind engine's. Both need a
register stage in the RTL. The requests of ``u_slice1`` miss by 172 ps into
the ``rtx`` skid buffer, on the route for which the specification's Slice port
budgets leave nothing for skew. Every port path still meets timing, the
tightest being ``tx_data`` (+48 ps) and ``rxbus_out_data`` (+50 ps).

The top's repair step on run C made 340 moves in about 9 minutes, about 1.6 s
a move, and took the worst slack from -486 to -338 ps before it was stopped,
with all 6,891 endpoints still failing and the repair still in the refill
engine's snapshot registers:

.. code-block:: text

          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -486.365 |  -175755.8 | -2249839.0 |   6891 | u_rewind/found_offset\[14\]$_SDFFCE_PN0P_/D
        340* |       7 |     270 |        0 |      0 |    11 |    +0.0% | -337.516 |  -155903.1 | -1710116.9 |   6891 | u_refill/snap_data\[2336\]$_DFF_P_/D

Sizing will not take cones of this depth near zero slack, so the clock tree
and routing were not run on run C.

Run D placed the RTL of commit 001bbb4 in 25 minutes. The refill engine's
cone no longer leads, and the total negative slack fell to a third. The
context memory port's state still reaches the rewind engine through the fill
and evict engine and the memory record inbox in 29 to 34 cells:

.. code-block:: text

   setup_wns_ns     -0.471 (slow)
   setup_tns_ns     -823.599 (slow)
   setup_failing    6284 endpoints (slow)
     slack_ns failing   tns_ns    levels fanout wire  start -> end
     -0.471   128       -53.539   31     25      13%  u_cm_port/state[*] -> u_rewind/fill_line[*]
     -0.384   128       -35.791   28     41      16%  u_cm_port/state[*] -> u_fill_evict/write_data[*]
     -0.375   32        -10.103   30     63      14%  u_cm_port/state[*] -> u_spill_collect/pending_data[*]

The same port state misses by 310 ps into the armed table, the armed table's
ring count by 240 ps into the miss queue, and ``u_slice0``'s requests by 54 ps
into the ``rtx`` skid buffer. Every port path meets timing (tightest
``tx_data`` +43 ps, ``rxbus_out_data`` +55 ps). The repair step was not run on
run D.

Constraint of the place-and-route mode
--------------------------------------

Global placement of run A read -1.45 ns from ``scan_en`` into the 105 scan
flops clocked by ``pclk``. The multicycle of ``rcc_flow.sdc`` covered only
``clk`` registers, so the timer took the last core edge ahead of the ``pclk``
edge and allowed 1.25 ns. A ``-start`` multicycle gave a 71.25 ns relation
instead of the 10 ns of shift, because the timer moved the capture edge, so
the path is now bounded by ``set_max_delay 10000`` to ``pclk``. Its setup
check then requires 10,000 ps and its hold check keeps the relation of 0:

.. code-block:: text

   10000.00 10000.00   max_delay
           8959.76   slack (MET)
            324.80   slack (MET)

Congestion
----------

Each placement was routed globally outside the flow, with M8 blocked as in
``flow/rcc/pre_global_route.tcl`` and two congestion rounds. On run A nearly
all overflow was horizontal and lay in the middle of the spine, beside the
miss queue macro at 40% of the width, which blocks M2 and M4 over 33.6 um of
the spine's height, and around the refill engine:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1579016        901866           57.12%             4 /  0 / 2294
   M4             1620880        952515           58.77%             6 /  0 / 3727
   M6              916828        556544           60.70%             5 /  0 / 940
   M7             1881303         37752            2.01%             0 /  2 / 12
   Total          9587234       3740995           39.02%            15 /  9 / 7015

Counting the nets whose pins span each vertical cut of the spine gave about
1,450 at 15% of the width, 3,000 at 40% and 3,950 at 55 to 65%. The miss
queue's logic had been placed at about 15% of the width anyway (its cells'
mean x was 74 um), so the macro moved there (``flow/rcc/floorplan.tcl``).
Run B, with only that change, overflowed by 5,439, and the overflow beside
the macro (4,826 between 200 and 300 um) fell to 324. The rest lay around the
refill engine, between 300 and 350 um, where 3,840 to 4,120 nets cross. With
the slice's derating of the layers (M2 0.25, M3 and M4 0.15, M5 to M7 0.10 in
place of 0.25 on every layer), run B overflowed by 411 after two rounds:

.. code-block:: text

   M2             1578424        776235           49.18%             3 /  0 / 163
   M4             1812328        942689           52.02%             3 /  0 / 216
   M6             1163496        655757           56.36%             2 /  0 / 31
   Total         10771875       3632553           33.72%             8 /  1 / 411

That derating is now set in ``flow/rcc/pre_global_route.tcl``. M7 carries
under 2% of its capacity in every run, because it is a vertical layer and the
spine's wires run east and west.

On run C, with the miss queue at 15% and the new derating, the same global
route overflowed by 34 after two rounds:

.. code-block:: text

   M2             1578558        758519           48.05%             2 /  0 / 12
   M4             1812328        901703           49.75%             1 /  0 / 20
   M6             1163496        607266           52.19%             1 /  0 / 2
   Total         10772009       3537277           32.84%             4 /  0 / 34

Run D overflowed by 166 in the same route (M2 54, M4 103, M6 9).

.. image:: rcc-place-3.png

The picture shows the estimated congestion (RUDY) of run D after detailed
placement. The slices read as full because they block M1 to M6.

Clock tree trial
----------------

The tree was built once on the unrepaired placement of run A (``make top-cts
TOP_RESUME=1``) to see its shape. It took 163 s and 6,215 tree cells (2,126
um2). At the slow corner the flops were clocked 700 to 1,000 ps after the
``clk`` pin, most between 800 and 900 ps, the clock gates 400 to 800 ps and
the slices' clock pins 864 to 920 ps. The slice views come from before the
slice's own tree and carry no insertion delay, so the flops inside a slice
would be clocked one slice tree after the top's, 432 to 520 ps at the slow
corner (run ``rcc_slice-cts``). The tree must be built again on views of the
slice after its tree. The hold repair of the flow's mode then found 17,467
endpoints, the worst -521 ps from the ``pclk`` configuration registers into
``u_cfg_sync`` (``pclk``'s tree is short), and made 740 moves in 15 minutes.
It was stopped when the RTL changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
     - Run C
     - Run D
   * - RTL
     - fdc973c
     - fdc973c
     - 213061e
     - 001bbb4
   * - Miss queue macro
     - 40% of the width
     - 15%
     - 15%
     - 15%
   * - Floorplan sizing, worst slack without wires (ns)
     - -0.307 to -0.003 (3,745 failing before)
     - as run A
     - -0.112 to +0.024 (2,906 failing before)
     - none failing
   * - Global placement
     - 29 min
     - 39 min, beside other jobs
     - 32 min
     - 25 min
   * - Cells and cell area after detailed placement
     - 143,633, 22,028 um2
     - not reported
     - 144,712, 22,033 um2
     - 145,387, 22,208 um2
   * - SLVT share of cells
     - 18.4%
     - not reported
     - 17.4%
     - 15.5%
   * - Setup WNS, TNS, endpoints failing (func, slow)
     - -0.931 ns, -4,215 ns, 8,366
     - not reported
     - -0.486 ns, -2,250 ns, 6,891
     - -0.471 ns, -824 ns, 6,284
   * - After the top's repair step
     - stopped at 90 moves, -0.824 ns
     - not run
     - stopped at 340 moves, -0.338 ns
     - not run
   * - Global route overflow, two rounds, 0.25 on every layer
     - 7,015
     - 5,439
     - not run
     - not run
   * - Same, with the slice's derating
     - not run
     - 411
     - 34
     - 166
   * - Scan chains
     - 4 x 6,798
     - not reported
     - 6,800 to 6,801 (0.01%)
     - 6,892 to 6,893 (0.01%)

Not run or not checked
----------------------

No placement here was repaired to the end. The top's repair step ran at 1.6 to
4 s a move on this netlist and was stopped in runs A and C, and run D was not
repaired. The congestion figures come from global routes outside the flow with
two rounds, without the clock tree. No run reached the clock tree with views
of the slice after its tree, so there are no figures for clock skew, hold or
routing in the flow. The ``shift`` and ``mbist`` modes were not reported. The
specification's Floorplan section still places the miss queue at 40% and the
segment buffers at 58% of the width, and its Pins section has APB and the test
pins crossing the slices on M7.
