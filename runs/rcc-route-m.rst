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

The routing check of the same group, and the groups of ``slack``,
``clocks`` and ``electrical``, of ``drc`` and of ``lvs``, were still running
when this record was written, and ended with the session, so they have no
result here.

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
