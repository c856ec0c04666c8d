Top detailed route of run M
===========================

Run M's global route (runs/rcc-grt-m.rst, M2 at 0.4, M3 at 0.5, M4 and M6
at 0) was routed in detail on run M's tree, with the router's stock bound
of 64 passes:

.. code-block:: text

   make top-route TOP_RESUME=1 FLOW_CORES=12

The route started before the tree trials of runs/rcc-cts-m.rst, whose tree
misses setup by less, because a detailed route of the top takes longer than
those trials and the route's violations, time and memory were still to be
learned on this RTL. The tree of this route misses setup by 0.428 ns at
its global route, so this route was not meant for sign-off of timing.
Flow figures rest on the macros' typical-only views and are estimates.

Passes
------

Pin access took 5 minutes. The figures of each pass, from the router's
log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Minutes
     - Run L (previous RTL, M2 at 0.25, M3 at 0.15)
   * - 0
     - 113,218
     - 44.1
     - 113,399
   * - 1
     - 30,640
     - 58.9
     - 30,270
   * - 2
     - 24,696
     - 49.9
     - 24,875
   * - 3
     - 2,293
     - 34.0
     - 2,240
   * - 4
     - 406
     - 12.3
     - 627
   * - 5
     - 177
     - 7.1
     - 228
   * - 6
     - 97
     - 4.7
     - 86
   * - 7 to 16
     - 91, 9, 9, 9, 1, 1, 1, 1, 0 (pass 14 skipped by the router)
     - 41 together
     - 42 and 34 after passes 7 and 8, where run L was stopped

The lighter M2 and M3 of the global route changed nothing in the first
passes: pass 0 ended with 113,218 violations against run L's 113,399, so
the violations of the first pass come from the cells' pins and the spine's
density, not from what the global route leaves on each layer. From pass 4
on this route fell faster than run L's, and it ended without a violation
after 4 hours 12 minutes of routing (4 hours 19 minutes for the step, 40
hours of CPU time, at most 38.7 GB on twelve threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 2092866 um.
   Total number of vias = 2232954.

By layer, M4 carries the most wire (612,196 um), then M3 (435,127), M6
(381,289), M2 (341,950), M5 (260,688) and M7 (61,614). The fill cells went
in after the route in 22 seconds.

Fill, final database and GDS
----------------------------

``make top-finish TOP_RESUME=1 FLOW_CORES=12`` put in the fill cells and
wrote ``6_final.odb``, its DEF, netlist and SPEF, and the final stage's
reports. ``make top-finish TOP_RESUME=1 RCC_FINISH_STEPS=do-gds`` merged the
slices' GDS of run rcc_slice-flow-10 with the top's (416 MB, 35 seconds),
with no orphan cell. ``runs/rcc-route-m.png`` is the routed top from
``make top-image LEVEL_IMAGE_STAGE=6_final``: the spine between the four
slices, with the clock spine at the slices' channel.

.. image:: rcc-route-m.png

Sign-off checks on the routed top
---------------------------------

The routed top was ready about an hour before this record was written, so
no whole sign-off run could end in time. Groups of checks ran side by side,
each with a work folder of its own (``signoff run signoff/rcc.toml --only
... --out build/signoff/rcc-NAME``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 112 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  placement    4 of 4 items passed, 130 s
   FAIL  macros       14 of 15 items passed, 138 s
           fail lef/rcc_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more

The macro miss is the top's own. Run M was floorplanned and placed on the
slice's views of its repaired placement (``make top-slice-views``), and the
database keeps the slice cell it read then: its obstructions on the
threshold layers and M1 to M6 end 105.323 um up the slice, where the routed
slice's LEF, the one sign-off compares, has them end at 105.665 um. The
342 nm strip lies along each slice's outer edge, where the top routes
little, but the top must be built again from its floorplan on the routed
slice's LEF before it can pass.

The group of ``slack``, ``clocks`` and ``electrical`` ended in 23 minutes,
on sign-off's own extraction, in every mode:

.. code-block:: text

   FAIL  electrical   1 of 19 items passed, 1395 s
           fail slew/func/SS: 6616 pins over; worst clone_1_u_armed_table_g_entry[10].u_gate_u_icg/SE 0.8615 ns (at most 0.32), clone_1_u_armed_table_g_entry[10].u_gate_u_icg/ENA 0.8098 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst u_armed_table/_8755_/Y 64.05 fF (at most 46.08), u_refill/_39714_/Y 26.6 fF (at most 23.04)
   OPEN  slack        50 of 63 items passed, 1398 s
           fail setup/func/SS: -0.49107 ns (at least 0), u_rtx_arb/arriving_order[8]$_DFF_P_/QN to u_rtx_arb/u_rtx_skid/g_entry[0].u_gate/u_icg/ENA; 6925 of 55391 endpoints miss, by 877.9 ns in all
           fail hold/func/FF: -0.025859 ns (at least 0), u_missq/start_qpn[21]$_DFF_P_/QN to u_fill_evict/g_start[4].qpn_entry[21]$_DFF_P_/D; 445 of 55350 endpoints miss, by 3.856 ns in all
           fail hold/shift/SS: -0.56836 ns (at least 0), u_cfg_sync/snapshot[17]$_SDFFE_PN1P_/QN to u_cfg_sync/cfg_retry_max[1]$_SDFFE_PN1P_/D; 128 of 55380 endpoints miss, by 23.85 ns in all

The clock check's result was not printed by the time the group's output
was read. Setup misses at SS in every mode by 0.491 ns, at TT by 0.049 ns.
Hold misses by 26 to 31 ps in func and mbist, and by up to 0.568 ns in
shift, where the configuration snapshot and the TAP's MBIST start bits feed
their synchronizers with no padding for the shift timing. The slew misses
(6,616 pins at SS, 711 at FF) sit on the scan enable and clock gate enable
pins and on the fill and evict engine's scan enables; the top's repairs do
not buffer, and no design repair runs after the tree. The project's final
stage report (``6_final.func.txt``, extracted wires) agrees on setup:
-0.491 ns, 8,317 endpoints, TNS -1,148.3 ns, hold at FF -0.029 ns.

The routing check of the first group passed after 30 minutes:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1771 s
   figures: die_area_um2=1.6947e+05 core_area_um2=1.6766e+05 cell_area_um2=24566 wire_length_um=2.0929e+06

The groups of ``drc`` and ``lvs`` were still running when this record was
written, and ended with the session, so they have no result here.

Not done
--------

- The whole sign-off run of the top, in every mode, has not run on this
  database.Its slack, clock, electrical, routing,
  DRC and LVS checks started but did not end before the session did, and
  power, IR drop, corners, parasitics and the logic checks were not started.
- Hand-off views, flat timing, scan shift and MBIST simulation on the routed
  netlist, and the project's checks of the routed top have not run.
- The route is of run M's tree, whose timing the tree trials of
  runs/rcc-cts-m.rst improve, and its database carries the early slice
  cell. The next top route starts from the floorplan on the routed slice's
  views with the default tree.
