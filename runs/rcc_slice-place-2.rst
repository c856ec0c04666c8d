Slice placement, second run
===========================

The slice ran again from synthesis through placement (``make slice-place``,
ORFS on 8 threads, slow and fast corners loaded) on the RTL with the shortened
S3 path, which had not changed for almost half an hour when the run started. The
floorplan, the collar guides and the scan swap and stitch are those of the
first run (Slice placement, first full-size run). The make target now ends
with ORFS's repair step after detailed placement (``3_6_place_repair_timing``),
which re-reads the dont-use list first, because the stock step reads none and
would move flops off RVT.

Synthesis and utilization
-------------------------

Synthesis gave 52,711 standard cells and 6,683 um2 of cell area, which is
2,839 cells and 4% of area more than the first run. At the floorplan the
design now misses by 9 ps before sizing and meets with 7 ps to spare after it,
where the first run missed by 370 ps.

The larger netlist fills 54.5% of the unchanged core, just outside the 1.5
points that the floorplan check allows around 53%:

.. code-block:: text

   FAIL  start_utilization            54.5% of 23457 um2 (synthesized cells and macros), target 53%
   PASS  collar_at_pins               median distance of collar cells from their macro's pin edge, um: u_bnd_bank0 13.0, u_ctx_bank0 2.0, u_ctx_bank1 2.1, u_bnd_bank1 3.3, u_tag_ram 11.9
   PASS  scan_chains                  lengths 2248 2248 2248 2248, spread 0.0%

Every other target passes. To hold 53% you must widen the core by about
4.2 um (to 229.3 um), and the top outline by twice that. This was not done
in this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (with collar guides)
     - Run 2
   * - Standard cells at synthesis
     - 49,872
     - 52,711
   * - Standard cells placed
     - 51,463
     - 50,491
   * - Flops (scan flops)
     - 8,545 (8,543)
     - 8,994 (8,992)
   * - Cell area placed (um2)
     - 7,189
     - 7,359
   * - Utilization (cells, taps and macros)
     - 56.5%
     - 57.3%
   * - SLVT share of cells
     - 17.6%
     - 17.1%
   * - Setup WNS, slow (ns)
     - -0.311
     - -0.526
   * - Setup TNS, slow (ns)
     - -254.5
     - -710.5
   * - Hold WNS, fast, ideal clocks (ns)
     - -0.008
     - 0.001
   * - Weighted congestion after global placement
     - 2.904
     - 1.977

Both columns are from the database after detailed placement (``3_place.odb``),
before any repair of setup. The placed count of run 2 is lower than its
synthesis count because timing-driven global placement removes the synthesis
buffers before it buffers again.

Timing
------

The setup miss grew after placement although the floorplan met, so the cause
is wire load on a few wide nets of the new S3 path. The worst path starts at
the S3 forwarding select, fans out to 126 loads through a placement buffer,
crosses the update logic in ``u_update`` and ends in the replacement state:

.. code-block:: text

   Startpoint: forward3[2]$_SDFF_PP0_
   Endpoint: u_replace/armed[97][1]$_SDFFCE_PN0P_
       44   52.85  157.24   58.33  155.89 ^ _12069_/Y (INVx4_ASAP7_75t_SL)
      126   97.48  140.07   80.26  287.64 ^ place3664/Y (BUFx10_ASAP7_75t_L)
        4   21.60  342.15  162.89  714.84 ^ _14364_/Y (OR3x1_ASAP7_75t_R)
       96   75.30   53.24   50.07 1579.29 v u_replace/place2217/Y (BUFx24_ASAP7_75t_L)
                               1697.18   data arrival time
                               -525.52   slack (VIOLATED)

The repair step after placement started from 2,385 failing endpoints and was
stopped after 11 minutes without one progress line, to leave time for the top.
Its last lines were:

.. code-block:: text

   [INFO RSZ-0094] Found 2385 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 2385 out of 2385 (100.00%) violating endpoints...
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -525.518 | -222106.5 | -710457.4 | 2385 | u_replace/armed[97][1]$_SDFFCE_PN0P_/D

The step repairs the whole TNS (``TNS_END_PERCENT`` is 100), so on this many
endpoints it needs a time limit or a smaller share. The fan-out of the S3
forwarding select can also be cut in the RTL, for example with one copy of the
select register per bank half.

Congestion
----------

Routability-driven global placement again stopped short of its target
(``GPL-0089``), at a weighted congestion of 1.977, against 2.904 in the
first run with guides. The picture shows the estimated congestion (RUDY)
over the placed cells, on its own colour scale. The hot spots lie in the logic
between the inner banks, below the tag macro and in the south-west above the
pins, while the collar channels and the rows under the banks stay cool.

.. image:: rcc_slice-place-2.png

Run times
---------

=============================  ==========================
Step                           Time
=============================  ==========================
Synthesis                      3.5 min
Floorplan with sizing          4 min
Global placement               7 min
Resizing                       3.5 min
Detailed placement             9.5 min
Repair after placement         stopped after 11 min
=============================  ==========================

Not run or not checked
----------------------

The repair step after placement did not finish, so no repaired figures
exist. The clock tree, routing, hold repair with built clocks and sign-off
were not run. The core was not resized for the larger netlist. Global routing was not
run, so no overflow figure exists for this placement.
