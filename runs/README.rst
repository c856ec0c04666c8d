Runs
====

Each row is one flow run that decided something. Its record, with the tool's
own lines, the diagnosis and the fix that followed, is the file named in the
first column. Figures that rest on the macros' typical-only views or on an
early slice abstract are estimates. No run has finished detailed routing yet, so DRC
counts do not exist.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - Setup WNS (ns, SS)
     - Setup TNS (ns, SS)
     - Hold WNS (ns, FF, ideal clocks)
     - Overflow
     - DRC
     - Cell area (um2)
   * - rcc_slice-place (run 1)
     - slice
     - detailed placement
     - -0.322
     - -272.1
     - -0.009
     - not routed
     - not routed
     - 7,225
   * - rcc_slice-place (run 1 with collar guides)
     - slice
     - detailed placement
     - -0.311
     - -254.5
     - -0.008
     - none in a global route outside the flow
     - not routed
     - 7,225
   * - rcc-floorplan
     - top
     - floorplan
     - -5.63 (faulty slice view)
     - -5,775
     - not run
     - not routed
     - not routed
     - about 13,600 (own cells)
   * - rcc_slice-place-2
     - slice
     - detailed placement, repair stopped
     - -0.526
     - -710.5
     - +0.001
     - not routed
     - not routed
     - 7,359
   * - rcc-place
     - top
     - floorplan, global placement stopped
     - -0.228 after floorplan sizing (estimate)
     - not recorded
     - not run
     - not routed
     - not routed
     - not recorded
   * - rcc_slice-place-3
     - slice
     - detailed placement and repair
     - -0.008
     - -0.092
     - +0.009
     - not routed
     - not routed
     - 7,457
   * - rcc_slice-cts
     - slice
     - clock tree and repair
     - -0.018
     - -1.957
     - +0.009 (propagated clocks)
     - none after the first global route; detailed route not finished
     - not routed
     - 8,155
   * - rcc-synth
     - top
     - synthesis
     - not timed
     - not timed
     - not run
     - not routed
     - not routed
     - 11,133 (own cells)

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - First synthesis
     - Placed and repaired
     - Record
   * - slice
     - 49,872
     - 51,463 (run 1, placed; repair at placement not run)
     - rcc_slice-place
   * - slice, second RTL
     - 52,711
     - 50,491 (placed; repair stopped)
     - rcc_slice-place-2
   * - slice, third placement (RTL of commit 5a686ff)
     - 52,711
     - 52,100 (placed and repaired), 57,700 after the clock tree
     - rcc_slice-place-3, rcc_slice-cts
   * - top, own logic
     - 109,327, then 80,669 after the size changes, 80,497 on the RTL before the boundary extension
     - 85,774 at detailed placement (``make check-cell-count``)
     - rcc-floorplan, rcc-place, rcc-synth

The total of four slices and the top's own logic is about 280,000 cells at
synthesis, against the plan's 112,000. The specification corrects the planned
size and explains why ``COALESCE_DEPTH`` cannot bring the total near the
plan's figure. The clock tree of the slice added 3,677 HB delay cells for hold, 4.6% of its
cell area and about 10% of its cell count.
