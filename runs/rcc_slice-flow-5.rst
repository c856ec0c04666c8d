Slice routing with light lower layers, and the slice's fifth placement
======================================================================

Two slice runs went side by side. The first took the database of run
``rcc_slice-flow-4`` after its clock tree (RTL of commit 0fc4197, one fix
behind the sources) through global and detailed routing again with new
global-route layer adjustments, so that the slice has a routed database and
the later stages can run on it. The second started the slice on the RTL of
commit f4c1336, with its deep cones cut, from synthesis. Flow figures rest on
the macros' typical-only views and are estimates.

Global routing layers
---------------------

Run ``rcc_slice-flow-4`` routed globally with layer adjustments of 0.25 on
M2 and 0.15 on M3, and its detailed routing stood at 6,363 violations after
three passes and three hours, most of them end-of-line keep-outs on M2 and
spacing on M3. Global routing left M5 at 11% and M6 at 24%. Two settings
that keep the lower layers lighter were tried on the same database after the
tree (``4_cts.odb``), each a ``global_route`` outside the flow:

.. list-table::
   :header-rows: 1

   * - Adjustments M2 / M3 / M4 / M5 / M6
     - Overflow
     - M2 demand
     - M3 demand
     - M5 usage
     - Wire (um)
   * - 0.25 / 0.15 / 0.15 / 0.10 / 0.10 (flow-4)
     - 0
     - 222,251
     - 308,562
     - 11.0%
     - 646,637
   * - 0.45 / 0.35 / 0.20 / 0.15 / 0.15
     - 0
     - 166,924
     - 261,251
     - 19.5%
     - 649,479
   * - 0.60 / 0.50 / 0.15 / 0.15 / 0.15
     - 0
     - 124,554
     - 230,976
     - 25.2%
     - 655,498

The last one went into ``flow/rcc_slice/pre_global_route.tcl``. In the flow's
global route stage (``make slice-grt``, 3 threads) the slice then read
-0.052 ns setup at SS in ``func`` with 740 failing endpoints, against -0.109
ns and 755 with the old adjustments, because more of the long nets take the
upper layers:

.. code-block:: text

   M2              247445        129408           52.30%             0 /  0 /  0
   M3              444303        237196           53.39%             0 /  0 /  0
   M4              592255        248609           41.98%             0 /  0 /  0
   M5              612353        148504           24.25%             0 /  0 /  0
   M6              418470        148801           35.56%             0 /  0 /  0

Detailed routing
----------------

``make slice-route`` ran with ``FLOW_CORES=10`` and
``DETAILED_ROUTE_END_ITERATION=6``, so that the route ends in time with
whatever violations are left. The old adjustments were routed a second time
at 10 threads as well, and that run was stopped in its second pass when the
new global route was ready.

.. list-table::
   :header-rows: 1

   * - Pass
     - Old adjustments, 8 threads
     - Old adjustments, 10 threads
     - New adjustments, 10 threads
   * - pin access
     - 13.7 min
     - 7.8 min
     - 7.9 min
   * - 0
     - 33,600 (50.7 min)
     - 33,600 (50.3 min)
     - 24,414 (32.7 min)
   * - 1
     - 7,774 (68.4 min)
     - stopped
     - 4,456 (43.3 min)
   * - 2
     - 6,363 (40.4 min)
     -
     - 3,849 (37.9 min)
   * - 3
     - stopped
     -
     - 149 (24.5 min)
   * - 4
     -
     -
     - 0 (5.9 min)

The violations after pass 2, by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    153      0     62      0      5
   EOL                  0    272      0     34      0     93      0      1      0
   Metal Spacing      124     66      0    815      0    119      0      7      0
   Recheck              4    198      0    158      0     21      0      0      0
   Short                0    139      2    111      0    110      1      5      0
   eolKeepOut           0   1431      0    132      0    381      0     12      0

With the new adjustments the router reached no violations in its fifth pass,
so the bound of six passes was not reached. The detailed route took 2 hours
24 minutes (the whole step 2 hours 35 minutes, at most 26.7 GB), against more
than three hours for three passes of the old setting:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 531241 um.
   Total number of vias = 761532.

Sign-off of the routed slice
----------------------------

``make slice-gds`` (26 minutes, 6 threads) wrote the GDS and the final
report. Extracted, the slice misses setup by 76 ps in ``func`` and ``mbist``
on the S3 forwarding select, and meets hold and ``shift``:

.. code-block:: text

   setup_wns_ns     -0.076 (slow)
   setup_tns_ns     -15.842 (slow)
   hold_wns_ns      0.002 (fast, clocks propagated)
   setup_failing    1019 endpoints (slow)
   -0.076   50   -1.888   24   43   14%  forward3[*] -> result_bnd4[*]
   -0.075   56   -1.812   22   17    6%  result_ctx4[*] -> result_bnd4[*]

The whole sign-off then ran on it with ``signoff run signoff/rcc_slice.toml
-D flow=build/flow-0fc4197b -j 6``. Its bench is this commit's, while the
netlist is of commit 0fc4197. It took 57 minutes and ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, placement, size, grid, design, equiv, lvs, crossings,
       parasitics, corners, macros, power, routing, bench, ir (0.22% on
       each rail, static, an estimate because the macros' power comes from
       their Liberty only), coverage, exceptions, constrained, sdc, drc (the
       deck ran on 55 of the die's 275 windows)
   * - not applicable
     - rebuilt, frozen (nothing listed), antenna (the kit has no antenna
       rules), levels, goals, faults
   * - open (pending)
     - slack: setup -0.076 ns in ``func`` and ``mbist`` at SS, 1,019 of
       20,213 endpoints; mutants: 25 of 30
   * - fail
     - rtl: 24 of 347 outputs and 2,125 of 9,179 registers' next states
       differ from the RTL. The netlist is of commit 0fc4197 and the RTL is
       this commit's, whose slice changed in the window, the sweep, the
       extension and the credit counters since, so the differences were
       not read item by item
   * - fail
     - record: no row in ``runs/signoff.csv``, since the run was not made
       with ``--record`` on a layout of older RTL
   * - fail
     - structure: 19 constant outputs (reserved bits of ``miss_data`` and
       other records) and 19 unread inputs (reserved bits of
       ``ack_in_data`` and others) not listed under ``[[allow]]``
   * - fail
     - electrical: 153 pins over the 0.32 ns slew limit at SS (worst 0.403
       ns in ``u_update``), and the four ``scan_out`` ports meet the lockup
       latches without a buffer
   * - fail
     - clocks: clock slew 108 ps at TT against 60 ps at 19 of 9,785 clock
       pins
   * - fail
     - gatesim: every run fails on the synthesized and on the final netlist
       alike, from every start

The gate runs fail the same way on both netlists, so the layout did not
cause them. The spill run fails on the L17 fault, which this netlist still
has. The others fail first on timeouts that never come or come with the
wrong PSN:

.. code-block:: text

   BENCH FAIL cycle 5504: QP 20480 armed at tick 15 for 64 ticks gave no timeout by tick 344
   BENCH FAIL cycle 4103: QP 4332514 request TIMEOUT{retry 1 qpn 4332514 psn 0 wqe 47 offset 0},
     expected TIMEOUT{retry 1 qpn 4332514 psn 12937398 wqe 0 offset 0}

The same bench passes in RTL simulation with the slice RTL of commit 0fc4197
put back into this commit's sources, except the spill run on L17 (``signoff
run --only bench`` in a scratch copy). ``signoff run --only gatesim`` on this
commit's synthesized slice (the fifth placement's netlist) fails the same
way, early timeouts among them (``QP 33013 timeout at tick 46, armed by an
event at tick 40 for 64 ticks``). So the slice's netlist behaves unlike its
RTL in the timer and timeout path, from random and all-ones starts alike.
The cause has not been found. The netlist's equivalence to the final one
holds, so the difference arises in synthesis or in a register that the RTL
simulation starts at a value that the gate runs do not.

Fifth placement
---------------

The RTL of commit f4c1336 registers the window's issue candidate as one-hot
masks, keeps the sweep line's armed bit in a flop, writes the boundary
extension's tail entry for every transmit event in S3 that finds room, and
sums the credit counters before the late select. It synthesized to 60,523
cells (13,611 um2).

Its first global placement diverged. The placer's routability loops never
reached their target (weighted congestion 3.2 to 3.3) and reverted their
inflation each time, and at iteration 390 the placer detected divergence:

.. code-block:: text

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  375 overflow: 0.249 HPWL: 350542116

After detailed placement of that 25% overflow the slice read -0.523 ns, 2,254
endpoints failing, all from ``forward3[15]`` (fanout 68) into the S3 results,
the extension and the armed bits, and the repair reached only -0.204 ns after
490 moves. The run was stopped. Since the routability mode changed nothing
that it kept, it was turned off (``GPL_ROUTABILITY_DRIVEN = 0``). The same
netlist then placed to 9.96% overflow at iteration 336, and the repaired
placement meets setup:

.. code-block:: text

   cells            59125 (taps, fill and macros not counted)
   utilization_pct  56.3 (cells, taps and macros over the core)
   slvt_pct         18.3 of cells
   setup_wns_ns     0.001 (slow)
   setup_failing    0 endpoints (slow)

The repair started from -36 ps and 620 failing endpoints. Placement and
repair took 40 minutes at 4 threads.

After the clock tree (``make slice-cts``, 56 minutes at 4 threads) setup and
hold are met in ``func`` and ``mbist``:

.. code-block:: text

   cells            65613 (taps, fill and macros not counted)
   slvt_pct         17.0 of cells
   hold_cells       4346, 4.8% of cell area (delay cells and hold buffers)
   setup_wns_ns     0.013 (slow)
   hold_wns_ns      0.010 (fast, clocks propagated)
   setup_failing    0 endpoints (slow)

   tree_buffers          2122, 350.4 um2
   registers             9792 pins, late insertion 400.1 to 539.9 ps (spread 139.9), mean of early and late 431.4 ps
   macros                5 pins, late insertion 500.8 to 539.9 ps (spread 39.1), mean of early and late 489.3 ps

Global routing with the new adjustments (``make slice-grt``, 32 minutes at 4
threads, most of it in pin access and the hook's hold repair) left no
overflow and -57 ps at SS, 330 endpoints failing, worst from the S2
operation register into the victim QPN register:

.. code-block:: text

   M2              247496        127882           51.67%             0 /  0 /  0
   M3              444303        236231           53.17%             0 /  0 /  0
   M5              612353        140166           22.89%             0 /  0 /  0
   setup_wns_ns     -0.057 (slow)
   setup_failing    330 endpoints (slow)
   -0.057   13   -0.343   18   99   17%  op1[*] -> victim_qpn[*]
   -0.032   16   -0.137   24   23    5%  forward3[*] -> result_bnd4[*]

Its database (``5_1_grt.odb``) is where the slice's next detailed route
starts.

Not run
-------

- The routed ECO (``make slice-eco``, in a copy of the routed slice) first
  stopped with a segmentation fault in ``GlobalRouter::addDirtyNet`` at its
  first threshold swap, because no incremental global route was open. With
  one opened first, the threshold swaps took setup from -76.3 ps and 1,021
  failing endpoints to -9.7 ps and one (hold -3.2 ps), and sizing and hold
  repair touched 72 instances. Its detailed route then stopped on a
  deprecated argument (``DRT-0509``); the script now sets the layers with
  ``set_routing_layers``, but that was not run again, so there is no routed
  database after the ECO and the sign-off figures above are those before
  it.
- This commit's slice RTL has not been routed.
- The hand-off views of the routed slice were written after the record, and
  the top has not used them.
