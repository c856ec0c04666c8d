Top run N: floorplan to global route on the routed slice's views
=================================================================

Run N builds the top again from the synthesized netlist of run M (the same
RTL and the same ``1_2_yosys.v``), with three fixes for misses of run M's
sign-off (runs/rcc-signoff-m.rst) and the reworked tree of
runs/rcc-cts-m.rst, which is the flow's default. It ran in a work folder of
its own at eight threads:

.. code-block:: text

   ORFS do-1_synth do-floorplan   (1_synth.odb read again on the routed slice's LEF)
   make top-place TOP_RESUME=1 FLOW_WORK=... FLOW_CORES=8
   make top-cts   TOP_RESUME=1 FLOW_WORK=... FLOW_CORES=8
   make top-grt   TOP_RESUME=1 FLOW_WORK=... FLOW_CORES=8

Reading ``1_synth.odb`` again puts the routed slice's cell (obstructions
up to 105.665 um) into the top from its floorplan on, so the slice cell
step of run M is not needed for this run. Flow figures rest on the macros'
typical-only views and are estimates.

Fixes in this run
-----------------

- Power grid (``flow/rcc/pdn.tcl``): the core grid keeps 0.3 um, not 0.5
  um, off the slices' tops and bottoms. In run M's floorplan the rail of
  VSS at y = 108.0 um (the spine's first row over the south slices) and
  the rail of VDD at 228.15 um (its last row under the north slices) each
  had one via stack to the grid, because the M5 straps started at 108.517
  um and ended at 227.633 um; every other rail had 186. In run N's
  floorplan the straps run from 107.977 um to 228.173 um and both rails
  have 186 via stacks (read from the floorplan database). The IR drop
  that this gives has not been measured; that needs a routed top.
- Scan enable tree (``flow/common/scan_enable_regroup.tcl``, called after
  global placement): each level's loads are grouped by place. In run N,
  as in a trial of the script on run M's global placement (which gave the
  same figures to the um), the 564 leaf nets' half-perimeter fell from
  43,117 um to 10,297 um in all and the longest from 464.8 um to 54.1 um;
  the 12 nets above them from 3,321 um to 1,619 um, the longest from
  515.8 um to 163.7 um.
- Repair margins (``flow/rcc/config.mk``): slew and capacitance are
  repaired 20% inside their limits after placement.

Stages
------

Times from the logs and result files; the machine was also running a CI
check and sign-off at the same time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis database and floorplan
     - 1.4 (1.2 for the second floorplan, with the grid fix)
     -
   * - global placement, resize, detailed placement, repair
     - 11 (global placement 1.8, repair 7)
     - setup -0.051 ns at SS, 278 endpoints (placement estimate);
       141,874 cells, 21,629.5 um2
   * - tree and its balancing
     - 10.5
     - setup -0.281 ns, TNS -42.7 ns, 956 endpoints; hold -0.019 ns at
       FF; register insertion 363 to 1,036 ps at SS, mean 723 ps
   * - global route, hold padding on the routes
     - 12.3 (the route 3.2, no overflow)
     - setup -0.315 ns, TNS -171.1 ns, 3,218 endpoints; hold -0.034 ns
       at FF and -0.041 ns at SS; hold cells 7.8% of cell area; 2,326,839
       um of global routes

Global routing ended without overflow on every layer (M2 48.1%, M3 48.2%,
M4 48.3%, M5 26.2%, M6 49.1%, M7 4.0% of their resources). The hold
padding left 3,020 endpoints under 10 ps and put in 3,622 delay cells, and
cut 214 of them short for setup.

Against the same tree on run M's placement at global route
(runs/rcc-cts-m.rst, trial e: -0.326 ns, TNS -285.0 ns, 3,330 endpoints,
hold -0.015 ns), run N's setup TNS is 40% smaller at about the same worst
slack, and its hold is worse.

Slew on the global routes
-------------------------

A session of its own on each global-route database (SS, global-route
parasitics, every input pin against 320 ps):

.. list-table::
   :header-rows: 1

   * - Database
     - Pins over 320 ps
     - Of them scan enable pins
     - Worst (ps)
   * - run M (its own tree)
     - 6,437
     - 5,699
     - 886
   * - run N
     - 310
     - 98
     - 790

Run N's worst are the slices' broadcast inputs ``time_now`` and
``cfg_retry_max`` of ``u_slice0`` and ``u_slice2`` (up to 790 ps) and the
armed table's cloned clock gate (658 ps at its enable). These are
estimates on global routes, not sign-off figures.

Worst paths at global route
---------------------------

The worst group is the inbox's entries through 24 levels into the
retransmit skid's clock gates (-0.315 ns, 2 endpoints; 78 more into its
data at -0.218 ns), then the refill engine's state into the fill queues
(-0.212 and -0.197 ns, 179 endpoints), the rewind engine's word compare
(-0.184 ns), and the spill collector's ``busy`` flag into 512 tag flops
(-0.165 ns, against -0.303 ns on trial e).

Not done
--------

Run N has not been routed in detail: a detailed route of the top takes
about 4 hours 20 minutes, longer than this session had left, and setup is
0.315 ns short. Its databases stay in the machine's build cache only.
