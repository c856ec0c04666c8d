Slice placement, first full-size run
====================================

The slice ran from the RTL through synthesis, floorplan, scan swap, global
placement with chain stitching, port buffering and detailed placement
(``make slice-place``, ORFS on 8 threads, slow and fast corners loaded). It is
the first run of ``rcc_slice`` at full size, so it sets the die and shows where
timing is lost.

Die from the first synthesis
----------------------------

Synthesis gave 49,872 standard cells with 6,416 um2 of cell area, about twice
the 24,000 cells of the plan. With the five macros (5,979 um2 by their LEF
outlines) the core must hold 12,395 um2 at 53%, which is 23,390 um2. The macro
columns (48.44 um each) and the height of a bank macro (84 um) fix the short
side, so the core grew to 225.072 um by 104.220 um inside a 1.08 um margin. The
die is 227.232 um by 106.38 um, in place of the 196 um by 92 um of the plan.

The floorplan check passes every target on this run:

.. code-block:: text

   PASS  start_utilization            52.8% of 23457 um2 (synthesized cells and macros), target 53%
   PASS  collar_channels              gap um and rows per column: {15.032 314} {15.032 314}, target 15.0 um
   PASS  scan_chains                  lengths 2135 2136 2136 2136, spread 0.0%
   Floorplan check: all targets met

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After synthesis
     - After placement
   * - Standard cells
     - 49,872
     - 51,530
   * - Flops (scan flops)
     - 8,630 (0)
     - 8,545 (8,543)
   * - Cell area (um2)
     - 6,416
     - 7,225
   * - Utilization (cells, taps and macros)
     - 52.8%
     - 56.7%
   * - SLVT share of cells
     - 23.3%
     - 17.5%
   * - Setup WNS, slow (ns)
     - -0.370 (floorplan, no wires)
     - -0.322
   * - Setup TNS, slow (ns)
     - -170.1 (floorplan, no wires)
     - -272.1
   * - Hold WNS, fast, ideal clocks (ns)
     - not run
     - -0.009

The placed count includes 637 port buffers and the scan lockup latches. Hold
is not repaired before the clock tree, so the hold figure only shows that the
scan stitching adds no gross violation.

Timing
------

The slice misses the 1.25 ns clock by 322 ps at the slow corner, and the cause
is in the RTL rather than in placement. The worst path starts at the sweep
pointer, runs through the replacement tree (``u_replace``) and the operation
select, and ends in the coalescing window (``u_window/psn``), with about 45
levels of logic:

.. code-block:: text

   Startpoint: sweep_pointer[2]$_SDFFE_PN0P_
   Endpoint: u_window/psn[5][5]$_DFFE_PP_
       1491.8   data arrival time
      -322      slack (VIOLATED)

The same window endpoints were the worst at the floorplan stage (-370 ps with
no wires), so the placer did not cause them. Sizing at the floorplan recovered
only about 200 ps. This path needs a register stage or a simpler window match
in the RTL, and repair in the flow cannot close it.

Congestion
----------

Routability-driven global placement stopped at a weighted congestion of 1.049
without reaching its target (``GPL-0089``), after inflating 2.6% of the cell
area. The picture shows the cause: cells crowd the centre between the macro
columns, while the two 15 um collar channels and the strip under the bank
macros stay almost empty. The collar logic of the macros is pulled toward its
fan-in in the centre, and the floorplan check measures it far from the pins:

.. code-block:: text

   FAIL  collar_at_pins  median distance of collar cells from their macro's pin edge, um:
         u_bnd_bank0 91.6, u_ctx_bank0 74.1, u_ctx_bank1 1.7, u_bnd_bank1 54.6, u_tag_ram 1.7

A second run from the macro placement onward put each wrapper's cells in a
region in front of its macro's pins (the channel for an outer bank, a 5 um
strip for the others) and released the regions after global placement, so
that detailed placement and repair move freely. The same netlist and
floorplan sizing were used, and flops were held on RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With collar guides
   * - Collar distance from pins, median (um)
     - 91.6, 74.1, 1.7, 54.6, 1.7
     - 14.1, 4.0, 2.5, 13.4, 1.9
   * - Weighted congestion after global placement
     - 1.049
     - 2.904
   * - Standard cells after placement
     - 51,530
     - 51,463
   * - Setup WNS, slow (ns)
     - -0.322
     - -0.311
   * - Setup TNS, slow (ns)
     - -272.1
     - -254.5

The guides meet the collar target and gain a little slack. The placer's
congestion estimate nearly tripled, because it keeps every other cell out of a
region while it places, so both placements were routed globally outside the
flow (M2 to M6, layer adjustment 0.25, clocks not yet built). Neither
overflows, and the guides cost 3.8% of wire:

.. code-block:: text

   first run           Total  2332610  666592  28.58%  0 / 0 / 0   wirelength 480247 um
   with collar guides  Total  2332795  696387  29.85%  0 / 0 / 0   wirelength 498585 um

The guides are therefore on in the flow. The picture below is from the run
with guides, where the collar cells line the pin edges of the macros.

.. image:: rcc_slice-place.png

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 4 min
   * - Floorplan
     - 8 min, 7 of them in floorplan sizing
   * - Global placement
     - 9 min
   * - Whole place step
     - 19.5 min

Not run or not checked
----------------------

Timing repair at placement (ORFS step 3_6), the clock tree and routing were not
run, so the slack above is before any setup repair. Both runs used the netlist
synthesized at the start of the first, and the RTL has changed since. The
first run let floorplan sizing move some flops to SLVT, while the second held
every flop on RVT.
