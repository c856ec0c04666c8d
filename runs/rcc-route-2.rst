Top detailed route from run K's global route
============================================

Run L routed the top in detail from the global-route database of run K
(runs/rcc-route-1.rst): the RTL of commit f552f22, synthesized before the
arrays were mapped to flops after reading, and the slice views and GDS of
run rcc_slice-flow-7. It ran on fourteen threads with the pass count
bounded:

.. code-block:: text

   make top-route TOP_RESUME=1 FLOW_CORES=14 DETAILED_ROUTE_END_ITERATION=8

The bound counts passes from zero, so the router ran nine passes. Flow
figures rest on the macros' typical-only views and are estimates.

Detailed route
--------------

Pin access took 6.0 minutes. The first pass ended with the same 113,399
violations as run K's first pass at twelve threads, in the same 52 minutes.
The figures of each pass, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations at its end
     - Minutes
   * - 0
     - 113,399
     - 51.7
   * - 1
     - 30,270
     - 65.9
   * - 2
     - 24,875
     - 56.2
   * - 3
     - 2,240
     - 39.2
   * - 4
     - 627
     - 17.0
   * - 5
     - 228
     - 12.0
   * - 6
     - 86
     - 9.1
   * - 7 (on the guide tiles)
     - 42
     - 29.1
   * - 8 (on the guide tiles)
     - 34
     - 16.9

The route took 4 hours 57 minutes after pin access (about 50 hours of CPU
time) and held at most 39.0 GB. It ended at the bound with 34 violations on
M2 to M4: 18 of metal spacing, 9 shorts, 3 end-of-line keep-outs, 2
end-of-line spacings and 2 of the cut spacing table. All but one lie in a
spot of about 3 by 9 um at x 266 to 269 um, y 126 to 135 um, in
``u_refill``, where the gated context clocks (``kept_clk``) run beside the
nets of the hold padding; the last lies at x 440 um. The router's antenna
check found no violation. The violations are listed in
``reports/asap7/rcc/base/5_route_drc.rpt`` of the build folder.

The time follows from the top's size, as the correction in
runs/rcc-route-1.rst reads: the first three passes took 2 hours 54 minutes,
and the slice's whole route 1 hour 8 minutes.

Fill, final database and GDS
----------------------------

The fill cells went in and the final stage wrote ``6_final.odb``, its DEF,
netlist and SPEF. ``make top-finish TOP_RESUME=1 RCC_FINISH_STEPS=do-gds``
merged the slices' GDS of run rcc_slice-flow-7 with the top's in 49 seconds
(422 MB). ``runs/rcc-route-2.png`` is the final stage's own picture of the
routed top, shrunk: the routed spine between the four slices, whose M2 to
M6 it does not route over.

Not run
-------

The session ended while the final stage was writing its IR and timing
reports and a whole sign-off run of the top had just started, and the
machine that held the run's databases was replaced before the next
session. Every result of the run is therefore lost but for the figures
above, which were read from the router's log while it ran, and the
picture:

- no whole sign-off run of the top, so routing, DRC, LVS, slack, clocks,
  electrical, IR drop and the other physical checks have no figures for a
  routed top;
- no final stage report, hand-off views, flat timing, or scan shift and
  MBIST simulation on the routed netlist;
- the 34 violations were not repaired.

The top is to be routed again from a global route of the netlist with the
arrays mapped, on the views of the slice's next routed build. At this
route's pace that needs about six hours from synthesis to GDS, before a
whole sign-off run of about an hour.
