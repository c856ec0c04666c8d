Runs
====

Each row is one flow run that decided something. Its record, with the tool's
own lines, the diagnosis and the fix that followed, is the file named in the
first column. Figures that rest on the macros' typical-only views or on an
early slice abstract are estimates. The DRC column gives the router's count
of violations at the end of detailed routing.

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
   * - rcc_slice-flow-4
     - slice
     - global route; detailed route not finished
     - -0.109 (global route estimate)
     - -28.8
     - +0.010 (propagated clocks)
     - none after global route; 6,363 violations after the third detailed pass, then stopped
     - not finished
     - 9,303
   * - rcc-place-3 (run A)
     - top
     - detailed placement, repair stopped
     - -0.931 (RTL of commit fdc973c)
     - -4,215
     - +0.001 (ideal clocks)
     - 7,015 in a global route outside the flow
     - not routed
     - 22,028
   * - rcc-place-3 (run D)
     - top
     - detailed placement, no repair
     - -0.471 (RTL of commit 001bbb4)
     - -824
     - +0.001 (ideal clocks)
     - 166 in a global route outside the flow
     - not routed
     - 22,208
   * - rcc_slice-flow-5 (route of the flow-4 tree, RTL of commit 0fc4197)
     - slice
     - routed, GDS, whole sign-off run; ECO stopped at its reroute
     - -0.076 (extracted)
     - -15.8
     - +0.002 (propagated clocks)
     - none
     - 0
     - 9,307
   * - rcc_slice-flow-5 (fifth placement, RTL of commit f4c1336)
     - slice
     - clock tree
     - +0.013
     - 0
     - +0.010 (propagated clocks)
     - not routed
     - not routed
     - 9,199
   * - rcc-place-4 (run E)
     - top
     - detailed placement, no repair
     - -0.373 (RTL of commit b4d63b8)
     - -945.7
     - +0.002 (ideal clocks)
     - not measured
     - not routed
     - 22,293
   * - rcc-place-4 (run F)
     - top
     - detailed placement, no repair
     - -0.253 (RTL of commit 7ec0136; -0.198 in the top's own logic)
     - -13.8
     - +0.002 (ideal clocks)
     - not measured
     - not routed
     - 20,475
   * - rcc-place-5 (run G)
     - top
     - detailed placement, no repair
     - -0.074 (RTL of commit 8fe5563, slice views from the slice's clock tree)
     - -2.229
     - -0.021 (ideal clocks)
     - not measured
     - not routed
     - 20,675
   * - rcc-place-5 (run H)
     - top
     - detailed placement, no repair
     - -0.020 (RTL of commit f232ea7, the victim queue's free-place flop)
     - -0.669
     - -0.021 (ideal clocks)
     - 87 in a global route outside the flow
     - not routed
     - 20,625
   * - rcc-cts-1 (run I)
     - top
     - clock tree; global route not finished
     - -0.357 (RTL of commit f552f22, slice views from the slice's clock tree)
     - -212.2
     - +0.001 (propagated clocks)
     - not finished
     - not routed
     - 23,823
   * - rcc-cts-1 (run J)
     - top
     - global route
     - -0.444 (RTL of commit f552f22, flow of commit 496a40a, slice views from the slice's placement; global route estimate)
     - -207.9
     - -0.148 (propagated clocks)
     - 0 on every layer
     - not routed
     - 23,262
   * - rcc_slice-flow-6 (route of the flow-5 global route, RTL of commit f4c1336)
     - slice
     - routed, GDS; the routed ECO broke 524 nets, databases not kept
     - -0.088 (extracted, before the ECO)
     - -17.3
     - +0.003 (propagated clocks, flow SDC)
     - none
     - 0
     - not recorded
   * - rcc_slice-flow-7 (RTL of commit f4c1336, flow of commit a81916d)
     - slice
     - routed, routed ECO, GDS, two whole sign-off runs
     - -0.074 routed, +0.017 after the second ECO (extracted; sign-off reads -0.0005 on one input port path)
     - -4.8 routed, 0 after the ECO
     - +0.000 (propagated clocks)
     - none
     - 0
     - 8,974
   * - rcc_slice-rtl (synthesis with the arrays mapped after reading)
     - slice
     - synthesis, sign-off rtl check on its netlist
     - not run
     - not run
     - not run
     - not placed
     - not routed
     - 13,620 with macros (13,611 in the synthesis of rcc_slice-flow-7)
   * - rcc_slice-flow-8 (arrays mapped after reading)
     - slice
     - clock tree; global route stopped without converging
     - -0.075 (clock tree)
     - -29.7
     - +0.004 (propagated clocks)
     - 209,412 after 25 passes, still rising
     - not routed
     - 8,798 (clock tree)
   * - rcc_slice-flow-8 run 8b (global placement without its timing-driven mode)
     - slice
     - placement repaired; tree stage stopped in its repair
     - -0.023 (placement)
     - -2.7
     - +0.001 (ideal clocks)
     - not routed
     - not routed
     - 8,659 (placement)
   * - rcc_slice-flow-9 (arrays mapped, global placement without its timing-driven mode)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run
     - -0.126 (extracted, after the ECO)
     - -47.8
     - +0.005 (propagated clocks)
     - none
     - 0
     - 9,334
   * - rcc-route-1 (run K, RTL of commit f552f22)
     - top
     - global route; detailed route stopped in its second pass
     - -0.306 (global route)
     - -440.9
     - -0.045 (propagated clocks)
     - none
     - 113,399 after the first pass (stopped)
     - 23,907 (global route)
   * - rcc-route-2 (run L, detailed route of run K's global route)
     - top
     - routed in nine passes, filled, final database and GDS; databases lost before sign-off
     - not measured after the route
     - not measured
     - not measured
     - none
     - 34
     - not measured
   * - rcc_slice-flow-10 (merge-fix RTL, timing-driven global placement)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run: SIGNOFF PASS
     - +0.018 (extracted, after the ECO)
     - 0.0
     - +0.003 (propagated clocks)
     - none
     - 0
     - 8,975
   * - rcc-grt-m (run M, merge-fix RTL, tree on the slice's views of its tree stage)
     - top
     - global route, clear after four rounds with M4 and M6 at 0
     - -0.428 (global route; -0.359 at the tree)
     - -694.8
     - -0.018 (propagated clocks)
     - none (80 after 20 rounds with M4 and M6 at 0.15 and 0.10)
     - not routed
     - 24,566 (global route)
   * - rcc-route-m (run M, routed in detail on its own tree)
     - top
     - routed, filled, GDS
     - -0.491 (sign-off, extracted)
     - -877.9 (sign-off)
     - -0.026 (sign-off, propagated clocks)
     - none
     - 0 at pass 16
     - 24,566 (global route)
   * - rcc-grt-n (run N, floorplan to global route with the grid, scan enable and margin fixes)
     - top
     - global route, no overflow
     - -0.315 (global route; -0.281 at the tree)
     - -171.1
     - -0.034 (propagated clocks)
     - none
     - not routed
     - 24,804 (global route)
   * - rcc-grt-p (trial N2, run N's tree and global route again with hold padding in a third of the setup room)
     - top
     - global route, no overflow
     - -0.324 (global route)
     - -157.5
     - -0.030 (propagated clocks)
     - none
     - not routed
     - 24,768 (global route)
   * - rcc-grt-p (run P, RTL changes for run N's setup misses, synthesis to global route)
     - top
     - global route, no overflow
     - -0.190 (global route; -0.192 at the tree)
     - -189.7
     - -0.018 (propagated clocks)
     - none
     - not routed
     - 24,163 (global route)
   * - rcc-grt-p (trial P2, run P's tree with driver sizing on the global routes)
     - top
     - global route
     - -0.190 (global route)
     - -55.8
     - -0.018 (propagated clocks)
     - none
     - not routed
     - 24,181 (global route)
   * - rcc-grt-p (run Q, the rewind engine's one-hot pending slice, synthesis to global route with the committed flow)
     - top
     - global route, no overflow
     - -0.184 (global route; -0.189 at the tree)
     - -33.6
     - -0.018 (propagated clocks)
     - none
     - not routed
     - 24,158 (global route)
   * - rcc-signoff-m (whole sign-off run of run M's routed top)
     - top
     - sign-off, every mode and corner: SIGNOFF FAIL, 20 groups passed, macros, ir and clocks failed, six open
     - -0.491 (sign-off, extracted)
     - -877.9 (sign-off)
     - -0.026 (sign-off, propagated clocks; -0.031 at SS)
     - none
     - 0 (sign-off's routing and DRC checks)
     - 24,566
   * - rcc-cts-m (trial e, tree rebuilt on run M's placement, then its global route)
     - top
     - global route
     - -0.326 (global route; -0.242 at the tree)
     - -285.0
     - -0.015 (propagated clocks)
     - none
     - not routed
     - 24,864 (global route)
   * - rcc-repairs (slice trial on an intermediate merge of the design repairs, old outline)
     - slice
     - timing-driven global placement, diverged (GPL-0307)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 9,627 (global placement)
   * - rcc-repairs (slice on this RTL and the new outline)
     - slice
     - global route, no overflow
     - -0.162 (global route; -0.034 at the tree, -0.005 placed)
     - -37.8
     - +0.004 (propagated clocks)
     - none
     - not routed
     - not read (69,586 cells)
   * - rcc-repairs (top floorplan and bump map on this RTL)
     - top
     - floorplan and power grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
   * - rcc_slice-flow-11 (RTL before the fourth set, setup sizing on the global routes)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run
     - -0.065 (sign-off, extracted; -0.057 at global route)
     - -16.22 (sign-off)
     - +0.003 (propagated clocks, flow report)
     - none
     - 0
     - 9,740
   * - rcc_slice-flow-12 (armed copy held a cycle, collars placed before global placement; trial RTL)
     - slice
     - routed ECO, GDS, sign-off's slack and electrical checks
     - +0.029 (sign-off, extracted; -0.004 at global route)
     - 0 (sign-off)
     - +0.004 (sign-off, extracted)
     - none
     - 0
     - 9,607 (global route)
   * - rcc_slice-flow-13 (RTL before the extension after the ring, loads of wide nets split at global route)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run
     - +0.032 (sign-off, extracted; -0.001 at global route)
     - 0 (sign-off)
     - +0.002 (sign-off, extracted)
     - none
     - 0
     - 9,664
   * - rcc_slice-grt-13s (run 13's tree, nets of 21 to 40 loads above 225 ps split too)
     - slice
     - global route, no overflow
     - -0.001 (global route)
     - -0.001
     - +0.007 (global route)
     - none
     - not routed
     - 9,666 (global route)
   * - rcc_slice-flow-14 (this RTL, extension after the ring and slice record queue)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run
     - +0.032 (sign-off, extracted; -0.003 at global route)
     - 0 (sign-off)
     - +0.005 (sign-off, extracted)
     - none
     - 0
     - 10,024
   * - rcc-grt-r (run R0, 64-entry ring RTL, abstract views of the placed slice of rcc_slice-flow-13)
     - top
     - clock tree; global route stopped in its pin access
     - -0.181 (tree; -0.059 placed)
     - -371.5
     - -0.048 (propagated clocks)
     - not routed
     - not routed
     - 25,666 (tree)
   * - rcc-grt-r (run R, refill scan from flops and skid gates off the steering, same views)
     - top
     - global route, no overflow
     - -0.219 (global route; -0.223 at the tree, -0.031 placed)
     - -157.0
     - -0.016 (propagated clocks)
     - none
     - not routed
     - 25,825 (global route)
   * - rcc-grt-r (run R2, run R's placement, gate step after the constraints are read again)
     - top
     - global route, no overflow
     - -0.151 (global route; -0.132 at the tree)
     - -141.5
     - -0.021 (propagated clocks)
     - none
     - not routed
     - 25,809 (global route)
   * - rcc-cts-s (run S, 128-entry spill collector, routed views of rcc_slice-flow-13)
     - top
     - clock tree; its last legalization failed after hold padding
     - -0.061 (placed)
     - -4.8
     - -0.067 (placed, ideal clocks)
     - not routed
     - not routed
     - 35,883 (placed)
   * - rcc-cts-t (run T, collector gate enables from flops, routed views of rcc_slice-flow-13)
     - top
     - clock tree
     - -0.242
     - -102.0
     - -0.017 (clocks propagated)
     - not routed
     - not routed
     - 42,299
   * - rcc-cts-u (run U, collector choice and write register on the free clock, routed views of rcc_slice-flow-14)
     - top
     - clock tree
     - -0.333
     - -307.9
     - -0.013 (clocks propagated)
     - not routed
     - not routed
     - 41,426
   * - rcc-cts-w (run W, slice on the whole-word spill ring of commit ec35cd6)
     - slice
     - clock tree
     - +0.011
     - 0.000
     - +0.005 (clocks propagated)
     - not routed
     - not routed
     - 8,652.8
   * - rcc-cts-w (run W, top on the same RTL, slice views from the slice's placement; run V's first tree)
     - top
     - clock tree
     - -0.098
     - -7.2
     - +0.006 (clocks propagated)
     - not routed
     - not routed
     - 18,381.3
   * - rcc-cts-v (run V, tree f: gates held within 40 ps of the mean, slices and macros on tap buffers)
     - top
     - clock tree
     - -0.202
     - -9.3
     - +0.006 (clocks propagated)
     - not routed
     - not routed
     - 18,357
   * - rcc-cts-x (run X, slice on this RTL in its 244.944 um core)
     - slice
     - clock tree
     - +0.022
     - 0.000
     - +0.010 (clocks propagated)
     - not routed
     - not routed
     - 8,733.0
   * - rcc-cts-x (run X, top on this RTL in its 500.688 x 334.53 um die, slice views from the slice's placement)
     - top
     - clock tree
     - -0.182
     - -12.2
     - +0.008 (clocks propagated)
     - not routed
     - not routed
     - 18,867.5
   * - rcc_slice-flow-16 (run 15, RTL of d1c7fc2, delay cells on scan inputs after the global route's repairs)
     - slice
     - routed, routed ECO, GDS; sign-off of slack, clocks and electrical
     - -0.023 (sign-off, extracted; -0.029 at global route)
     - -0.160 (sign-off)
     - +0.001 (sign-off, extracted)
     - none
     - 0
     - 8,932.4
   * - rcc_slice-flow-16 (run 16, the same tree, wide nets split by span, delay cells before the repairs)
     - slice
     - routed, routed ECO, GDS, views, whole sign-off run
     - +0.027 (sign-off, extracted; +0.019 at global route)
     - 0 (sign-off)
     - +0.005 (sign-off, extracted)
     - none
     - 0
     - 8,926.2
   * - rcc_slice-flow-17 (RTL of 323f50c, the sixth set of changes before the window's age count)
     - slice
     - routed, routed ECO; no GDS and no sign-off run
     - +0.036 (the flow's extraction after the ECO; +0.004 at global route)
     - 0 (the flow's extraction)
     - +0.003 (the flow's extraction after the ECO)
     - none
     - 0
     - 9,396.4 at global route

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
   * - slice, widened outline (RTL of commit 0fc4197)
     - 60,493
     - 59,883 (placed and repaired), 66,403 after the clock tree, 66,712 after global routing
     - rcc_slice-flow-4
   * - slice, fifth placement (RTL of commit f4c1336)
     - 60,523
     - 59,125 (placed and repaired), 65,613 after the clock tree
     - rcc_slice-flow-5
   * - slice, run again from synthesis (RTL of commit f4c1336)
     - 60,523
     - 59,133 (placed and repaired), 63,613 after the clock tree, 64,010 after global routing
     - rcc_slice-flow-7
   * - top, own logic
     - 109,327, then 80,669 after the size changes, 80,497 on the RTL before the boundary extension
     - 85,774 at detailed placement (``make check-cell-count``)
     - rcc-floorplan, rcc-place, rcc-synth
   * - top, own logic, with the boundary extension
     - 135,342 (commit fdc973c), 139,790 (commit 213061e), 141,225 (commit 001bbb4)
     - 143,633 at detailed placement of commit fdc973c, 145,387 of commit 001bbb4
     - rcc-place-3
   * - top, own logic, third round of pipelining
     - 141,619 (commit b4d63b8), 130,448 (commit 7ec0136)
     - 145,358 and 133,928 at detailed placement
     - rcc-place-4
   * - top, own logic, on the slice's clock-tree views
     - 133,934 (commit 8fe5563), 133,395 (commit f232ea7)
     - 135,459 and 134,631 at detailed placement
     - rcc-place-5
   * - top, own logic, runs I and J (commit f552f22)
     - 133,199
     - 134,488 (run I) and 134,557 (run J) placed and repaired, 169,935 (run I) and 163,391 (run J) after the clock tree
     - rcc-cts-1
   * - top, own logic, run K (commit f552f22)
     - 133,206
     - 134,432 placed and repaired, 165,750 after the clock tree, 171,646 after global routing
     - rcc-route-1
   * - slice, arrays mapped after reading (RTL of commit f4c1336)
     - 60,180
     - 57,550 (placed and repaired), 60,537 after the clock tree
     - rcc_slice-flow-8
   * - slice, design repairs (this RTL)
     - 64,740
     - not placed on the new outline
     - rcc-repairs
   * - top, own logic, design repairs (RTL before the 64-entry ring)
     - 133,929
     - not placed
     - rcc-repairs
   * - top, own logic, 64-entry ring (commit 4a1af9d, run R0)
     - 138,316
     - 150,452 placed and repaired, 177,713 after the clock tree
     - rcc-grt-r
   * - top, own logic, run R (commit 1c64beb)
     - 138,263
     - 150,061 placed and repaired, 178,750 after the clock tree, 179,919 after global routing
     - rcc-grt-r

The total of four slices and the top's own logic is about 393,000 cells at
synthesis on this RTL (4 x 64,740 and 133,929), against the specification's
112,000. Both levels miss their counts (``signoff/pending``), and
``COALESCE_DEPTH`` cannot bring the total near them (specification, Levels
and size). The clock tree of the slice added 3,677 HB delay cells for hold, 4.6% of its
cell area and about 10% of its cell count.

RTL freeze
----------

The RTL was frozen at the RTL of commit f552f22, on which runs
rcc_slice-flow-7 to rcc_slice-flow-9 and rcc-route-1 (run K) were built.
Later runs change only the flow, the constraints and the sign-off
configuration, unless a report, a review or a failing test gives a reason
for an RTL change, which its record then names. One such change followed,
in commit 2de78c2, for the failing bench case ``crowded_merge`` (design
review row L19); runs rcc_slice-flow-10 and rcc-grt-m were built on it. The outline that the slice's 53% start
utilization gives is 26,470.7 um2 for the slice's die (248.832 x 106.380 um)
and 169,468.0 um2 for the top's (504.144 x 336.150 um); the README gives the
cores and the caveat on the top's spine.
