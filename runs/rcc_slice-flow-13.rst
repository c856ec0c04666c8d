Slice run 13: the final RTL, with the loads of wide nets split at global route
==============================================================================

Run 13 builds the slice from synthesis on the RTL of this commit, with the
64-entry spill ring and the fourth set of changes, in the checkout's own
flow folder (``make slice-place``, ``slice-cts``, ``slice-grt``,
``slice-route``, ``slice-eco``, ``slice-gds``, ``slice-views``). Placement
and the tree ran at six threads, global and detailed routing at eight, the
ECO at six. Flow figures rest on the macros' typical-only views and are
estimates.

Synthesis and placement
-----------------------

The slice synthesizes to 65,246 cells with its five macros (run 12's RTL:
64,740), a start utilization of 53.5% in the floorplan check. Global
placement converged at iteration 395 with the bank collars placed before
it, as in run 12, and the floorplan check passed every target:

.. code-block:: text

   PASS  start_utilization            53.5% of 26894 um2 (synthesized cells and macros), target 53%
   PASS  collar_at_pins               median distance of collar cells from their macro's pin edge, um: u_bnd_bank0 2.0, u_ctx_bank0 1.5, u_ctx_bank1 1.8, u_bnd_bank1 1.8, u_tag_ram 2.2
   PASS  scan_chains                  lengths 2520 2521 2521 2521, spread 0.0%

Wide nets split at global route
-------------------------------

Run 12's sign-off read 16 pins over the slew limit at SS, all on one
63-load net in ``u_extend``, up to 339 ps. Its global
routes had put that net at 238 ps, under the repair's bound of 250 ps. A
session on run 12's databases compared the two for every net of more than
40 loads: sign-off's extraction read 0.97 to 1.49 times the global route's
slew, up to 1.49 on nets of more than 60 loads and up to 1.30 on nets of 41
to 60, the highest ratios on compact nets in dense logic.

The slice's hook after global routing (``flow/rcc_slice/post_global_route.tcl``)
now splits the loads of every net of more than 40 loads whose slew on the
global routes is above 200 ps into two halves along the longer side of
their box, each behind a BUFx12f at its centre, inside an incremental
global route, before the slew and setup repairs. The first global route of
this run split only nets of more than 60 loads (14 nets) and left a 46-load
net in ``u_extend`` at 239 ps, so it was stopped before detailed routing and
run again with the bound at 40 loads, which split 34 nets.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run 12
     - Run 13
   * - Placed and repaired: setup WNS (ns)
     - -0.005
     - +0.001
   * - Clock tree: setup WNS (ns)
     - +0.002
     - 0.000
   * - Clock tree: register insertion at SS (ps), spread
     - not recorded here
     - 450.0 to 507.8, 57.8
   * - Global route, before its setup repair: WNS (ns), endpoints
     - -0.063, 839
     - -0.036, 894 (against the repair's margin)
   * - Global route: setup WNS (ns), failing endpoints
     - -0.004, 3
     - -0.001, 1
   * - Global route: hold WNS at FF (ns)
     - +0.008
     - +0.007
   * - Global route: cells (taps, fill and macros not counted)
     - 68,502
     - 68,772
   * - Global route: overflow
     - none
     - none
   * - Detailed route: violations after each iteration
     - 3,710, 120, 4, 0 (last four)
     - 26,629, 4,571, 3,762, 153, 4, 0
   * - Detailed route: wire (um), vias
     - 544,976, 784,419
     - 538,434, 788,640
   * - Routed ECO: setup WNS before and after (ps)
     - -22.8 to +24.2 (709 swaps)
     - -31.1 to +31.8 (704 swaps)
   * - Routed ECO: hold WNS (ps)
     - +3.9
     - +1.9
   * - Routed ECO: drivers of pins over 290 ps left
     - 5
     - 1

Global routing took 28 minutes at eight threads and detailed routing 61
minutes at eight threads, at a peak of 26.7 GB.

Picture
-------

The global route database (``make slice-image LEVEL_IMAGE_STAGE=5_1_grt``):

.. image:: rcc_slice-grt-13.png

Sign-off
--------

The whole sign-off run on this run's databases (``signoff run
signoff/rcc_slice.toml -D flow=... -j 8 --record``) passed 24 checks, among
them setup and hold in every mode and corner, the IR drop, DRC, LVS,
equivalence, gate-level simulation and the RTL check. It ended SIGNOFF
FAIL on three items:

.. code-block:: text

   OPEN  size         fail cells: 58996 cells (at most 36000), buffers and ties aside; 24000 planned
   OPEN  electrical   fail slew/func/SS: 9 pins over; worst u_extend/_9568_/B 0.3238 ns (at most 0.32)
                      fail slew/func/FF: 13 pins over; worst u_extend/_9568_/B 0.3375 ns (at most 0.32)
   FAIL  slack        fail pending/*: nothing fails under the pending row rcc_slice:slack: remove the row

The slack failure is the pending row of the earlier runs' setup miss, which
this layout no longer has; the row is removed, and a run of the slack and
electrical checks alone after that read ``PASS slack 63 of 63`` and
``OPEN electrical`` under the rewritten row. The size miss stands as
before.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 11 (whole run)
     - Run 12 (slack and slew only)
     - Run 13 (whole run)
   * - Setup slack, func at SS (ns)
     - -0.065
     - +0.029
     - +0.032
   * - Hold slack, worst mode and corner (ns)
     - met
     - +0.004 (FF)
     - +0.002 (FF)
   * - Pins over the slew limit, SS and FF
     - 39 and 51
     - 16 and 33
     - 9 and 13
   * - Worst slew at SS (ns)
     - 0.350
     - 0.339
     - 0.324
   * - Static IR drop (%)
     - 0.229
     - not run
     - 0.287 (2.0 mV)
   * - Clock skew (ns)
     - not copied here
     - not run
     - 0.066
   * - Power (mW, macros from Liberty only)
     - not copied here
     - not run
     - 45.3, of which macros 29.6

The slew that is left sits on one 26-load net in ``u_extend``
(``u_extend/net9062``, a BUFx6f), which the global routes put at 240 ps
and sign-off's extraction at 324 ps at SS, 1.35 times as much. The split
takes only nets of more than 40 loads, so it missed this one, and the
routed ECO cannot split a net, since it swaps thresholds only. A rule by
estimated slew alone, or a lower repair bound for the compact nets of
``u_extend``, is the next step; it needs a new global and detailed route.

Not run
-------

The slice views of this run were written (``make slice-views``) but the top
has not been laid out on them. The top's scan shift and MBIST simulations
on routed flat netlists were not run on this RTL.
