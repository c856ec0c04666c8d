Top placement, second attempt
=============================

The top ran through synthesis, floorplan and global placement with the four
slices as hardened blocks. The slice views were written from the second
slice run after detailed placement (Slice placement, second run), one corner a
session, before its clock tree was built. Every timing figure here rests on
those views and on the typical-only macro models, so it is an estimate.

The first attempt (Top floorplan, first run) had two faults. The floorplan
saw every slice input miss by more than 5 ns, and global placement stopped
making progress in its first timing-driven repair. Both had a cause outside
the top's own logic.

Slice views with a clock insertion of 5.8 ns
--------------------------------------------

The slice view of the first attempt gave its clock pin these tree paths:

.. code-block:: text

   pin("clk") capacitance : 2447.0750;
     timing_type : min_clock_tree_path;  values("5751.25293");
     timing_type : max_clock_tree_path;  values("11015.00684");

Before the tree is built, one net joins the clock port to all 8,500 clock
pins of the slice (2.4 pF), and the timing model traced it from the SDC's
driving cell on that port (``BUFx2_ASAP7_75t_R``). Its arcs, however, were
timed with an ideal clock. The top takes the tree paths off every arc when it
times with ideal clocks, so each input to a slice lost 5.75 ns:

.. code-block:: text

   1210.0 ^ u_slice0/clk (rcc_slice)
  -5751.3 -4541.3   macro clock tree delay
   -995.4 -5536.6   library setup time
          -5834.4   slack (VIOLATED)

The views are now written by ``scripts/write_views.tcl``. It reads the
constraints without a driving cell on the clock port, as the routed views will
need too, and it sets the tree paths of a view written before the clock tree
to zero. Without the driving cell the model still gave 1.5 ns of maximum
insertion, which is the delay of the clock gates that drive 265 to 530 flops
each before the tree exists. On the first attempt's floorplan, the path into
``cfg_sweep_enable`` went from -5,834 ps to +118 ps with the new view.

Stall in the timing-driven repair
---------------------------------

Samples of the stalled process showed ``repair_design``, called from the
timing-driven pass of global placement, rebuilding the Steiner tree of one
large net after each buffer it added (``pdr::primDijkstra`` under
``RepairDesign::repairNet``). The scan swap leaves the scan enable as one net
to every scan flop and clock gate, 16,705 flops and 337 clock gates in the
top, against about 9,000 in a slice. The same repair on the same placement
(``3_2_place_iop.odb``) then took:

.. list-table::
   :header-rows: 1

   * - Scan enable
     - Session
     - ``repair_design`` time
   * - One net (inside global placement)
     - ORFS, 8 threads
     - over 8 min, stopped (over 10 min in the first attempt)
   * - One net, held with ``set_dont_touch``
     - OpenROAD, 2 threads
     - 2.6 min
   * - Tree of 48 loads a buffer
     - OpenROAD, 2 threads
     - 1.3 min

The top's scan swap therefore builds a tree of ``BUFx4_ASAP7_75t_R``
buffers by instance name, 48 loads each (``flow/common/scan_enable.tcl``,
``RCC_SCAN_ENABLE_FANOUT``), which gives 364 buffers in two levels. The
slices keep a single enable net for now, since their placement did not stall.

Results
-------

Synthesis gave 80,669 standard cells of the top's own, 16,893 of them flops,
against 109,327 in the first attempt and 16,000 in the plan. The floorplan's
sizing now starts from the top's own logic, at the rewind engine, rather than
at a slice pin:

.. code-block:: text

   [INFO RSZ-0094] Found 803 endpoints with setup violations.
          0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -657.949 | -119957.6 | -220426.4 | 803 | u_rewind/previous_end[15]$_DFFE_PP_/D
       final | 0 | 631 | 0 | 0 | 130 | +0.0% | -227.731 | -80967.4 | -2010.3 | 18 | u_slice0/scan_en
   Scan swap: 16728 flops now scan flops, 121 left in excluded domains, enable on scan_en
   Scan enable: 17065 cells behind 364 buffers in 2 levels, 12 loads left on scan_en

Sizing brought the rewind engine's paths within the clock. What remains is
the scan enable into the slices, which the place-and-route constraints time at
the 1.25 ns clock. The slice view asks for 496 ps of setup there, the delay of
the slice's own enable buffers. In sign-off the enable is held constant in
``func`` and ``mbist`` and timed at 10 ns in ``shift``, so this path is a
fault of the flow's constraints rather than of the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - First attempt
     - Second attempt
   * - Standard cells at synthesis (top's own)
     - 109,327
     - 80,669
   * - Worst setup slack at the floorplan, no wires (ns)
     - -5.631, at ``u_slice0/cfg_sweep_enable``
     - -0.658, at ``u_rewind/previous_end[15]``
   * - Endpoints failing setup at the floorplan
     - 3,592
     - 803
   * - Worst setup slack after floorplan sizing (ns)
     - not run
     - -0.228, at ``u_slice0/scan_en``
   * - Global placement
     - stopped in the first timing-driven repair
     - reached the first timing-driven repair, stopped unfinished after 2 min

Not run or not checked
----------------------

The top did not finish global placement. Its first timing-driven repair
(76,955 nets) started at the end of the session and was stopped after about
two minutes, so whether the enable tree removes the stall inside the flow is
not yet shown. The measurements in the table above were made outside the
flow, on the first attempt's placement. No placed cell count, utilization,
setup or hold figure, congestion figure or picture exists for the top.

The flow's constraints time ``scan_en`` at 1.25 ns, which sets the worst
slack at the floorplan. A multicycle of 8 for setup and 7 for hold from
``scan_en`` in the place-and-route mode would time it as in shift, and was
not tried. The top's synthesized netlist also holds a combinational loop
through ``u_mem_inbox``, ``u_fill_evict``, ``u_cm_port`` and
``u_spill_collect``, which the timer cuts at 10 arcs.
