Slice flow on the widened outline
=================================

The slice was run from synthesis on the widened outline (die 248.832 x
106.38 um) with the RTL of commit 0fc4197, which holds the boundary extension
and takes its S3 selections from registers (``make slice-place``,
``slice-cts``, ``slice-grt`` with ``FLOW_CORES=7``, then ``slice-route`` with
``FLOW_CORES=8``). The collar strips in front of the inner banks were 10 um
wide, and the slice repaired by sizing and threshold swaps over every
failing endpoint ahead of the stock repair (``flow/rcc_slice/pre_repair.tcl``).
The fix of commit 71e6b59 in the extension's last-entry index came after this
run, so the layout is one RTL commit behind the sources.

Placement with cell padding
---------------------------

Padding of one site on each side during global placement was tried to ease
the pin access that stopped the last detailed routing. Global placement
diverged twice, at the default step and with ``MAX_PLACE_STEP_COEF = 1.03``:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 10898.35 (+3.08%)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Padding of one site in detailed placement alone, from the unpadded global
placement, legalized and read -4 ps after repair against -10 ps without it.
That variant was stopped after its clock tree had begun, once the unpadded
run reached detailed routing with far fewer violations than before, to
leave the cores to it. The unpadded run is the one recorded below.

Clock tree
----------

The tree step took 49 minutes, most of it in hold repair over 4,332
endpoints with 10 ps of margin, which added 4,323 delay cells and buffers
(4.8% of cell area). Setup was repaired first, over 1,248 endpoints that the
tree had pushed to -103 ps, mostly at the clock gates' enables in the
extension, which the tree clocks ahead of the flops.

.. code-block:: text

   registers   9790 pins, late insertion 379.8 to 543.1 ps (spread 163.3), mean of early and late 433.4 ps
   macros      5 pins, late insertion 487.5 to 543.1 ps (spread 55.6), mean of early and late 489.4 ps

Global routing
--------------

With the layer derating of ``flow/rcc_slice/pre_global_route.tcl`` the
router ended without overflow, at 44% on M2 and 42% on M3. Pin access took
13 of its 28 minutes. Setup read -109 ps on the global routes, against +1 ps
on the placement's estimate, on the window's round-robin pointer and clear
into the PSN registers (29 and 30 levels, 60 loads) and the sweep pointer
into the fill FIFO:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              505339        222251           43.98%             0 /  0 /  0
   M3              734105        308562           42.03%             0 /  0 /  0
   M4              592255        187676           31.69%             0 /  0 /  0
   M5              622786         68748           11.04%             0 /  0 /  0
   M6              469365        114481           24.39%             0 /  0 /  0

     slack_ns failing   tns_ns    levels fanout wire  start -> end
     -0.109   157       -12.582   29     60      11%  u_window/rr_pointer[*] -> u_window/psn[*][*]
     -0.102   35        -2.778    30     60      12%  u_window/clear[*] -> u_window/psn[*][*]
     -0.053   319       -8.804    28     67       9%  sweep_pointer[*] -> u_fill_fifo/entry[*][*]

Detailed routing was started at -109 ps, since global-route estimates on
this kit have read 20 to 45 ps worse than the extracted routes, and the
remaining misses are left to the timing ECO on the routed database
(``make slice-eco``).

.. image:: rcc_slice-grt.png

The picture shows the slice after global routing: the two macro columns at
each end, the tag macro at the top of the centre and the pins on the spine
edge at the bottom.

Detailed routing
----------------

The first pass ended with 33,600 violations after 51 minutes, against
100,461 on the last outline after 60 minutes, at 21 GB. The count then fell
slowly, mostly end-of-line keep-outs on M2 and metal spacing on M3, while
the machine also ran CI and the top's placements:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33600.    pass 0, 51 min
   [INFO DRT-0199]   Number of violations = 7774.     pass 1
   [INFO DRT-0199]   Number of violations = 6363.     pass 2, 40 min
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    420      0    107      0     69      0      2      0      0
   Metal Spacing      124    107      0   1505      0     92      0      7      0      0
   Short                0    274      8    320      1    123      0      1      0      1
   eolKeepOut           0   1986      0    351      0    314      0      9      0      0

The run was stopped at the start of its fourth pass, 3 hours after it began,
because it could not end before the session had to. No routed database,
GDS, views or sign-off run exist for this slice. The timing ECO
(``make slice-eco``) was therefore not run on a routed database.

Results
-------

Figures from ``scripts/report_stage.tcl``, slow corner for setup and fast for
hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, repaired
     - Clock tree, repaired
     - Global route
   * - Standard cells
     - 59,883
     - 66,403
     - 66,712
   * - Cell area (um2)
     - 8,461
     - 9,268
     - 9,303
   * - Utilization (cells, taps and macros)
     - 56.5%
     - 59.7%
     - 59.8%
   * - SLVT share of cells
     - 18.2%
     - 17.3%
     - 17.2%
   * - Delay cells and hold buffers (share of cell area)
     - 1 (0.0%)
     - 4,323 (4.8%)
     - 4,616 (5.1%)
   * - Setup WNS / TNS, func (ns)
     - -0.010 / -0.050 (ideal clocks)
     - +0.001 / 0
     - -0.109 / -28.8
   * - Setup WNS, mbist (ns)
     - -0.010
     - +0.001
     - not run
   * - Setup WNS, shift (ns)
     - +0.834
     - +0.372
     - not run
   * - Hold WNS, func (ns)
     - +0.001 (ideal clocks)
     - +0.009
     - +0.010
