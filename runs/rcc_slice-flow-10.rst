Slice run 10: the merge-fix RTL, timing-driven placement again
===============================================================

Run 10 built the slice from synthesis on the RTL with the window's merge
fix (design review row L19), with two flow changes against run 9
(runs/rcc_slice-flow-9.rst):

- Global placement in its timing-driven mode again
  (``flow/rcc_slice/config.mk``). Run 9 placed without it, after it had
  diverged in run 8, and its routed slice missed setup by 126 ps.
- The scan stitch removes the whole cell chain that drove a freed scan
  output, not only a tie cell (``flow/common/scan_stitch.tcl``). In run 9
  a buffer between the removed port's tie cell and the port survived, and
  the net it drove kept the port's name ``scan_out[k]``; sign-off's
  ``structure`` check read it as a second driver of each scan output. The
  timing-driven placement of run 7 had removed that buffer in its virtual
  repair, which is why run 7 passed and run 9 did not. In run 10 the
  placement left the tie cell alone on the net, and the stitch removed it.

Commands, on the working tree of commit 2de78c2 with the flow of commit
fe7b178 (the same files as that commit):

.. code-block:: text

   make slice-floorplan FLOW_CORES=8
   make slice-place FLOW_CORES=5
   make slice-cts FLOW_CORES=8
   make slice-grt FLOW_CORES=8
   make slice-route FLOW_CORES=8
   make slice-eco slice-gds slice-views FLOW_CORES=8

Placement ran at five threads, since a second placement without the
timing-driven mode ran beside it for comparison (below). Flow figures rest
on the macros' typical-only views and are estimates.

Placement
---------

Global placement converged to 10% overflow at iteration 335, with a
timing-driven area change of +4.4%. For comparison the same floorplan was
placed without the timing-driven mode (run 9's setting) at the same time:
its repair after placement started from -340 ps with 6,456 endpoints
failing, against -37 ps and 366 endpoints with the mode. That run was
stopped during its repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Placed and repaired
     - Clock tree
     - Global route
     - Final (extracted, after the ECO)
   * - Cells (taps, fill and macros not counted)
     - 58,062
     - 62,655
     - 63,134
     - 63,134
   * - Utilization (cells, taps and macros over the core)
     - 56.1%
     - 58.3%
     - 58.5%
     - 58.5%
   * - Setup WNS at SS (ns)
     - -0.002
     - +0.004
     - -0.059
     - +0.018
   * - Setup TNS at SS (ns)
     - -0.013
     - 0.000
     - -20.893
     - 0.000
   * - Endpoints failing setup
     - 22
     - 0
     - 681
     - 0
   * - Hold WNS at FF (ns)
     - +0.002 (ideal clocks)
     - +0.007
     - +0.003
     - +0.003
   * - SLVT share of cells
     - 18.4%
     - 17.2%
     - 17.1%
     - 18.8%
   * - Hold cells, share of cell area
     - 0.0%
     - 4.4%
     - 4.7%
     - 4.7%

The tree stage took 9 minutes (run 9: 62, most of them in its setup
repair). The tree has 748 buffers; on the extracted wires the register
clock pins arrive 347.2 to 454.4 ps at SS (spread 107.2 ps), and the
macros' mean 5.5 ps after the registers' mean.

The global route ended without overflow with 636,981 um of wire (run 9:
752,701 um; run 7: 638,966 um), and read -59 ps with 681 endpoints failing,
mostly ``result_ctx4`` into ``u_replace``'s armed bits (run 9: -116 ps and
1,635 endpoints). The slew repair on the global routes left no pin over
252 ps at SS on the global-route estimate (read with
``report_check_types -max_slew`` against a 250 ps bound).

The detailed route ended with no violation after seven passes (24,361,
4,605, 3,713, 130, 3, 3, 0) in 56 minutes at eight threads, peak 24.8 GB,
with 514,646 um of routed wire.

The routed ECO started from -102.7 ps (741 endpoints) as extracted, moved
2,712 cells to a faster threshold in six setup passes and ended at +18.3 ps
with none failing and hold at +3.3 ps; its slew pass left two drivers over
its 290 ps bound, under the 320 ps limit at sign-off. The final stage's
worst paths, extracted:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   0.018    0         0.000     22     32       9%  forward3[*] -> op0[*]
   0.019    0         0.000     26     72      12%  forward3[*] -> result_bnd4[*]
   0.020    0         0.000     25     21      10%  forward3[*] -> u_replace/armed[*][*]

Stage times: placement and repair 7 minutes at five threads, tree 9,
global route 9, detailed route 56, ECO and final stage about 10, GDS and
views a few minutes each. ``runs/rcc_slice-route-10.png`` is the routed
slice (``make slice-image LEVEL_IMAGE_STAGE=6_final``).

Sign-off
--------

The first whole run (``signoff run signoff/rcc_slice.toml -j 8 --record``)
passed every check but three, ``structure``, ``slack`` and ``electrical``,
each of which failed only because its pending row of run 9 still stood
with nothing failing under it (``nothing fails under the pending row ...:
remove the row``). With the three rows removed, the second whole run
(``signoff run signoff/rcc_slice.toml -j 6 --record``, 27 minutes) ended:

.. code-block:: text

   SIGNOFF PASS rcc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run, from its ``report.json`` (also in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist (ns)
     - +0.018
   * - Hold slack, FF (ns)
     - +0.003
   * - Setup slack, SS, shift (ns)
     - +0.447
   * - Routed wire (um), vias
     - 514,647; 731,742
   * - Router violations; DRC deck violations
     - 0; 0 (55 of the die's 275 windows)
   * - Static IR drop, worst rail
     - 0.255% (1.79 mV), estimate
   * - Power (mW), of it in the macros
     - 44.7; 29.6 (estimate, typical-only macro views)
   * - Register clock arrival, mean, SS (ns)
     - 0.383
   * - Line and branch coverage
     - 99.5%, 99.0%
   * - Mutants caught, all and control
     - 27 of 30 (90%), 17 of 20 (85%)
   * - Cells: synthesized, placed
     - 59,480; 63,134

Sign-off's notes: the paths that touch the two macro types are estimates,
since their timing views are typical only; neither Liberty nor the SDC
limits fanout; IR drop is static with ideal supplies at the 117 M6 pin
shapes of each rail; the DRC deck ran on 55 of 275 windows, with the
macros as black boxes taken as their LEF pins.

The slice's scan chains shift through on the routed netlist: ``make
check-scan-shift-slice CHECK_THREADS=2`` passed all four chains (2,445,
2,445, 2,445 and 2,446 flops, 256 bits each).

Not run
-------

The top-level checks that need a routed top (flat timing, the top's scan
shift and MBIST simulation on the routed netlist, IR drop at the top) have
not run on this slice. The workload's ACK figure in this run is 998 per
1,000 cycles; the slice has no goal on it, and the top's miss is listed as
``rcc:goals``.
