Runs on the repaired RTL
========================

The design repairs of the RTL freeze section of the README changed both
levels. These runs measured what the changes cost before a full layout.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Slice cells
     - Slice cells and macros (um2)
   * - before the repairs (run rcc_slice-flow-10)
     - 59,480
     - about 13,600
   * - spill ring and rewind repairs alone
     - 60,536
     - 13,659
   * - window bound of ``snd_nxt`` alone
     - 62,839
     - 13,982
   * - all repairs but the hot QP's hold
     - 64,888
     - 14,211
   * - all repairs (``make slice-synth`` on this RTL)
     - 64,740
     - 14,180

The window's bound of ``snd_nxt`` costs about 3,400 cells: a 24-bit bound
with its flags in each of the eight entries, and a subtraction and a QPN
compare per entry on the insert path. On the old core of 246.672 x 104.220
um the repaired slice would start at 55.3%, outside the CI floorplan check's
53% +/- 1.5%. The core was widened to 258.048 um (52.8% for that netlist), and the top's
die to 526.896 x 351.27 um; on this RTL it starts at 52.7%. The top's own logic
synthesizes to 133,929 cells
(``make top-synth``).

Slice placement trial
---------------------

A slice built from an intermediate merge of the repairs (63,652 cells) on the
old outline stopped in timing-driven global placement:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

The overflow was 0.74 at iteration 200 and falling when a collar region
diverged. The run was on the old outline at 54.7% start utilization, so it
says nothing yet about the new outline; the next slice run must show whether
timing-driven placement converges there (the flow stops on a divergence).

Slice to global route on this RTL
----------------------------------

``make slice-place``, ``slice-cts`` and ``slice-grt`` (five threads) on this
RTL and the new outline. Timing-driven global placement converged at
iteration 338.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns, SS)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS (ns, FF)
     - Cells
   * - placement and repair
     - -0.005
     - -0.023
     - 23
     - ideal clocks
     - 64,364
   * - tree
     - -0.034
     - -12.9
     - 654
     - +0.006
     - 68,799
   * - global route (no overflow)
     - -0.162
     - -37.8
     - 1,167
     - +0.004
     - 69,586

Worst groups at global route:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.162   80        -6.929    23     51       8%  u_extend/valid[*] -> result_bnd4[*]
   -0.063   22        -0.887    27     9        2%  g_half[*].u_wbuf/g_entry[*].ctx_q[*] -> result_ctx4[*]
   -0.060   289       -6.834    23     38       5%  op3[*] -> u_fill_fifo/entry[*][*]
   -0.059   512       -17.455   22     74      10%  time_now[*] -> u_replace/armed[*][*]

The extension's valid flags reach the S4 boundary result through a fanout
of 51, a path that the full-ring rules of the repairs lengthened; the timer
compare into the armed bits and the fill FIFO's load follow. Run 10 on the
RTL before the repairs reached its ECO at +18 ps from a global route nearer
zero, so these groups must be shortened before the slice is routed. The run
was stopped at global route and not routed.

Top floorplan
-------------

``make top-floorplan`` and ``make top-bumps`` on this RTL, with slice views
from the slice's floorplan, placed the slices 4.176 um apart in the north
row and wrote the bump map:

.. code-block:: text

   Bump array: 11 by 7 at 50.0 um on the 526.896 x 351.270 um die
     VDD: 39 bumps, 1 to 1 of its own M9 straps under each pad
     VSS: 38 bumps, 2 to 2 of its own M9 straps under each pad
     nearest bumps 50.000 um apart

Not run: detailed routing and sign-off of either level on this RTL, the
top's placement, and the IR check on the 50 um array.
