Slice run 12: the armed copy held a cycle, collars placed before global placement
===================================================================================

Run 12 built the slice from synthesis on the RTL of commit 2729957, which is
the RTL of run 11 with one change: the evicted-armed copy in the replacement
state takes each S3 write a cycle later from a holding register, forwarded
to the victim choice and to the sweep's next line. In run 11 the timer
compare at S3 drove the 512-flop write decode of that copy and missed setup
by 65 ps at sign-off (512 of 692 failing endpoints at global route). The run
was made in the folder ``build/flow-armed`` with ``FLOW_WORK`` pointing
there. Its RTL is not the RTL of the later mends, so it is a trial of the
timing and of the flow changes below, and none of its databases are views
for the top.

Flow figures rest on the macros' typical-only views and are estimates.

Global placement
----------------

Timing-driven global placement diverged three times on this netlist. With
the tag collar's region, as in two trials after run 11:

.. code-block:: text

      200 |   0.3814 |  3.793879e+05 |   +9.09% |  1.63e-06 |  (collar_u_tag_ram)
      210 |   0.3100 |  4.051143e+05 |   +6.78% |  2.47e-06 |  (collar_u_tag_ram)
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  204 overflow: 0.249 HPWL: 388636041

The tag collar's 10 um strip held its 156 cells at 0.55 overflow from
iteration 0 to 150 at 9% utilization. Run 11 had passed through the same
plateau and converged only at iteration 338. With the tag region removed,
the placer diverged in a bank collar's region instead, which had reached
0.13 while the core still spread:

.. code-block:: text

      180 |   0.8251 |  3.226975e+05 |   +8.85% |  3.35e-08 |
      180 |   0.1344 |  3.226975e+05 |   +8.85% |  3.72e-08 |  (collar_u_bnd_bank0)
      200 |   0.7298 |  3.822355e+05 |   +8.86% |  8.82e-08 |
      200 |   0.1390 |  3.822355e+05 |   +8.86% |  8.03e-08 |  (collar_u_bnd_bank0)
   [WARNING GPL-0999] Revert to iter:  179 overflow: 0.245 HPWL: 319538501

The placer's divergence test compares a region's overflow with its minimum
and the whole design's wirelength with the wirelength at that minimum, so a
region that finishes early trips it while the core's wirelength grows. With
``-disable_revert_if_diverge`` the same test stopped the placer with
``GPL-0307``.

The fix removes the regions from global placement. A hook before it
(``flow/rcc_slice/pre_global_place.tcl``) places each bank collar in its
region, in the rows nearest the height of the macro pins on its nets,
packed from the pin side, and holds the cells (FIRM). The hook after global
placement frees them, and detailed placement legalizes them with the rest.
The tag collar has no region, as in run 1, where its median distance from
the pins was 1.7 um without one. Global placement then converged at
iteration 394, and the floorplan check reads:

.. code-block:: text

   PASS  collar_at_pins  median distance of collar cells from their macro's pin edge, um:
         u_bnd_bank0 2.0, u_ctx_bank0 1.7, u_ctx_bank1 1.8, u_bnd_bank1 1.8, u_tag_ram 2.0

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run 11
     - Run 12
   * - Placed and repaired: setup WNS (ns)
     - -0.005
     - -0.005 (2 endpoints)
   * - Clock tree: setup WNS (ns)
     - -0.034 (654 endpoints)
     - +0.002 (none failing)
   * - Global route, before its setup repair: WNS (ns), endpoints
     - -0.159, 1,308
     - -0.063, 839
   * - Global route: setup WNS (ns)
     - -0.057
     - -0.004
   * - Global route: setup TNS (ns)
     - -19.1
     - -0.010
   * - Global route: endpoints failing setup
     - 692
     - 3
   * - Global route: hold WNS at FF (ns)
     - +0.004
     - +0.008
   * - Global route: cells (taps, fill and macros not counted)
     - 69,592
     - 68,502
   * - Global route: overflow
     - none
     - none

The worst group left at global route is the S4 context result into its own
S3 forwarding (3 endpoints, -0.004 ns, 29 levels). The armed copy's compare
is at +0.013 ns into ``sweep_armed`` and no longer among the failing groups.
Global routing took about 40 minutes at eight threads.

A fanout bound that did not work
--------------------------------

The 84-load select net in ``u_extend`` that read 350 ps of slew at SS in run
11's sign-off (BUFx24 driver, loads in a 22 x 21 um box, 11.5 kOhm of wire
and vias in sign-off's extraction) had stayed under the 250 ps bound of the
global route's repair. A first global route of this run bounded fanout at 48
loads before that repair. The repair buffered 215 nets with 248 buffers,
among them the fill FIFO's selects, and the setup repair then started from
-0.370 ns over 1,725 endpoints, against -0.159 ns over 1,308 in run 11. The
run was stopped and the bound taken out; the global route above is the
second one. The slew on that net remains open (``rcc_slice:electrical``).

Picture
-------

The global route database (``make slice-image LEVEL_IMAGE_STAGE=5_1_grt``):

.. image:: rcc_slice-grt-12.png

Detailed route
--------------

``make slice-route FLOW_CORES=10`` routed the slice with 0 violations
after five optimization iterations (3,710, 120, 4 and 0 in the last
three), in 54 minutes at a peak of 27.1 GB, with 544,976 um of wire and
784,419 vias (run 11: 818,829 vias).

Routed ECO
----------

``make slice-eco FLOW_CORES=4`` read the routed slice at -22.8 ps over 29
endpoints (TNS -254.6 ps) in its own extraction at SS, and its threshold
swaps took it to +24.2 ps with no endpoint failing and hold at +3.9 ps (709
swaps; run 11: -76.6 to -62.0 ps with 1,699). Its slew pass left 5 drivers
with pins over its 290 ps bound:

.. code-block:: text

   ECO as routed              setup WNS    -22.8 ps,   29 failing, TNS    -254.6 ps, hold WNS    3.9 ps,    0 failing
   ECO after setup pass 6     setup WNS     24.2 ps,    0 failing, TNS       0.0 ps, hold WNS    3.9 ps,    0 failing
   ECO slew pass 2: 5 drivers of pins over 290 ps

Sign-off of slack and slew
--------------------------

After ``make slice-gds``, a run of only two checks on this run's databases
(``signoff run signoff/rcc_slice.toml -D flow=build/flow-armed --only
slack,electrical -j 4``) met setup and hold in every mode and corner, and
still read slew over the limit on the extension's window select:

.. code-block:: text

   setup/func/SS pass 0.028572 ns (at least 0), forward3[2]$_SDFF_PP0_/QN to result_ctx4[29]$_DFF_P_/D
   hold/func/FF pass 0.003912 ns (at least 0), g_half[0].u_wbuf/g_entry[1].bnd_q[51]$_DFF_P_/QN to g_half[1].u_wbuf/g_entry[1].ctx_q[69]$_DFF_P_/SI
   fail slew/func/SS: 16 pins over; worst u_extend/_6128_/B1 0.3393 ns (at most 0.32)
   fail slew/func/FF: 33 pins over; worst u_extend/_6128_/B1 0.3641 ns (at most 0.32)

Against run 11's whole sign-off run (setup -0.065 ns over 527 endpoints,
slew 39 pins at SS and 51 at FF, worst 0.350 and 0.390 ns), the armed
copy's register stage closes setup, and the slew miss shrinks but stays.
The slack check also failed its pending row ``rcc_slice:slack``, because
nothing fails under it on this database; the row stands for the RTL of
this commit, which has not been laid out.

Not run
-------

Views and the whole sign-off run were not run on this RTL, since the RTL changed
after it (replay locks, hot QPs, the record inbox). The slice is laid out
again on the final RTL.
