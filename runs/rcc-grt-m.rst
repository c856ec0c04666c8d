Top run M: placement, tree and global route on the merge-fix RTL
================================================================

Run M built the top again from synthesis on the RTL of commit 2de78c2 (the
window's merge fix, design review row L19; the top's own RTL is that of
commit f552f22), with the arrays mapped to flops after reading, on slice
views of run rcc_slice-flow-10:

- synthesis, floorplan and placement on the views of the slice's repaired
  placement (``make top-slice-views``, then ``make top-place``);
- the tree and the global route on the views of the slice's tree stage
  (``make top-slice-views TOP_SLICE_SOURCE=4_cts``, then ``make top-cts
  top-grt TOP_RESUME=1 FLOW_CORES=7``).

The slice views of the tree stage give the slice's clock latency from
estimated wires, which sign-off's notes put at about 40 ps over a routed
block's; the routed slice's views replace them for the top's later stages.
Flow figures rest on the macros' typical-only views and on an early slice
view, and are estimates.

Global placement
----------------

Global placement diverged three times before it converged. Each
divergence made the placer fall back to a snapshot (``GPL-0999``), which
the flow refuses (``gpl_diverged`` in ``flow/flow.mk``):

.. list-table::
   :header-rows: 1

   * - Try
     - Modes
     - Outcome
   * - 1
     - routability and timing-driven (the flow's defaults then)
     - the routability mode could not reach its congestion target (top 5%
       at 1.03) and reverted its inflation fourteen times; divergence
       (``GPL-0324``), fallback to iteration 1830 at 18.9% overflow
   * - 2
     - timing-driven only
     - divergence ten iterations after the mode's second net reweighting at
       19.4% overflow, fallback to iteration 405 at 18.7%
   * - 3
     - neither
     - divergence (``GPL-0323``) between iterations 400 and 410, fallback
       to iteration 405 at 18.7%
   * - 4a
     - timing-driven, density step coefficient at most 1.03 (default 1.05)
     - divergence, fallback to iteration 694 at 17.6%
   * - 4b
     - neither, density step coefficient at most 1.03
     - converged to 10% overflow at iteration 768

Tries 4a and 4b ran side by side (four and three threads). The placer's
own remedy for a divergence is a smaller step of its density penalty, and
the divergence of try 3 without either mode placed the cause there rather
than in the modes. ``flow/rcc/config.mk`` now sets both modes off and the
step coefficient to 1.03, as try 4b ran.

Placement, repair and tree
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Placed and repaired
     - Clock tree
   * - Cells (taps, fill and macros not counted)
     - 140,478
     - 165,589
   * - Setup WNS at SS (ns)
     - -0.016
     - -0.359
   * - Setup TNS at SS (ns)
     - -1.269
     - -356.330
   * - Endpoints failing setup
     - 272
     - 6,704
   * - Hold WNS at FF (ns)
     - -0.006 (ideal clocks)
     - -0.007
   * - SLVT share of cells
     - 22.3%
     - 19.4%
   * - Hold cells, share of cell area
     - 0.0%
     - 5.4%

The placement itself met timing within 16 ps. The tree did not: it has
6,202 buffers, and the registers' clock pins arrive 459.4 to 990.5 ps at SS
(spread 531.1 ps) with the macros' clock pins 182.6 ps before the
registers' mean. The worst paths after the tree end at clock gates
(``u_rtx_arb/u_rtx_skid``, ``u_ingress``'s transmit skids, ``u_refill``'s
kept-context gates) and at the registers behind them:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.359   2         -0.711    25     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].u_gate/u_icg
   -0.289   8         -1.382    10     34      26%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.258   78        -19.517   25     10      11%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].value[*]
   -0.247   78        -17.944   26     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/out_data[*]
   -0.247   20        -3.132    15     10      12%  u_refill/rsp_context[*] -> u_refill/g_context[*].u_kept_gate/u_icg

The same class of path set run K's miss (-0.306 ns at its global route):
the tree balances the registers against the slices' internal latency, and
the clock gates sit at the top of their subtrees, so an enable that starts
at a late register must reach a gate clocked some 350 ps earlier. The
tree's wide spread is the cause to work on before the next detailed route;
this run does not change it.

Project checks on the tree database
-----------------------------------

``make check-scan-chains check-cell-mix check-cell-count
CHECK_SLICE_STAGE=6_final CHECK_TOP_STAGE=4_cts CHECK_THREADS=2`` on the
routed slice of run rcc_slice-flow-10 and this run's tree database:

.. code-block:: text

   PASS  chain_balance          lengths 2445 2445 2445 2446, spread 0.04% (at most 5%)
   PASS  chain_balance          lengths 6664 6664 6664 6665, spread 0.02% (at most 5%)
   PASS  lockup_latches         6 lockup latches, at most 330.4 um from the flop before them, 37 synchronizers known
   PASS  slice_chain_ports      16 slice chains from the broadcast scan_in[3:0] to their own scan_out
   PASS  slvt_share/rcc             32096 of 165589 cells SLVT, 19.4% (at most 32%)
   PASS  hold_share/rcc             18732 hold cells, 1311.8 of 24390.9 um2, 5.38% (under 10%)
   FAIL  placed_cells/rcc_slice     63134 cells as placed, planned 48000, +31.5% (within 10%)
   FAIL  placed_cells/rcc           165589 cells as placed, planned 32000, +417.5% (within 10%)
   FAIL  placed_cells/total         418125 cells (top own and 4 x slice), planned 112000, +273.3% (within 10%)

The count misses are those listed under ``rcc:size``. One of the top's
lockup latches stands 330.4 um from the flop before it: the stitch puts
each latch at its flop, so a later step moved it that far, which was not
traced in this run. The check bounds no distance, so it passes.

Global route
------------

The global route ran with lighter M2 and M3 than run K's (0.25 and 0.15),
for the kinds of violation that dominated run K's first detailed pass
(end-of-line keep-outs and shorts on M2, spacing on M3), which the same
change had cut in the slice (``flow/rcc/pre_global_route.tcl``). It read
the routed slice's views, which ``make slice-views`` of run
rcc_slice-flow-10 had written by then. The router's own rounds against
overflow did not clear it, in the middle of the spine at x 225 to 275 um,
y 100 to 225 um, where the nets between the western and eastern halves
and those of ``u_refill``, ``u_fill_evict`` and the fill queues cross; the
overflow is horizontal (1,612 of 1,613 gcells after 15 rounds):

.. list-table::
   :header-rows: 1

   * - M2, M3 adjustment
     - Overflow after 5 rounds
     - After 10
     - After 15
     - Outcome
   * - 0.6, 0.5
     - 15,307
     - 10,620
     - not reached
     - stopped in its 13th round, at three to four minutes a round
   * - 0.5, 0.5
     - 3,729
     - 1,994
     - 1,852
     - stopped in its 15th round, levelling off
   * - 0.4, 0.5
     - 1,153
     - 551
     - 138; 80 after 20
     - ended with the session in its 24th round (see below)
   * - 0.4, 0.5, with M4 and M6 at 0 (from 0.15 and 0.10)
     - clear after 4 rounds
     -
     -
     - converged in 21.6 minutes
   * - 0.4, 0.5, with M4 and M6 at 0.05
     - 214
     -
     -
     - stopped in its 12th round once the try above had converged

The third try ran in a work folder of its own from the same tree database
(``make top-grt TOP_RESUME=1 FLOW_CORES=4`` with ``FLOW_WORK`` and
``PRE_GLOBAL_ROUTE_TCL`` pointed at a copy of the setup). Its rounds took
about three minutes each at first and about nine by round 24 of the
router's 30, where the run ended with the session.

The overflow is horizontal only, and M4 and M6 had kept 15% and 10% of
their tracks back. The fourth and fifth tries gave that room back to the
router in two work folders side by side (four threads each). With M4 and
M6 at 0 the route was clear after four rounds, which
``flow/rcc/pre_global_route.tcl`` now holds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1226441        592916           48.34%             0 /  0 /  0
   M3             1380912        670195           48.53%             0 /  0 /  0
   M4             2192152       1069004           48.77%             0 /  0 /  0
   M5             1731255        459785           26.56%             0 /  0 /  0
   M6             1342613        677653           50.47%             0 /  0 /  0
   M7             2202320        108811            4.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2368559 um

The figures are the sums of the overflow that the router's congestion
reports (``congestion-5.rpt`` and so on) list. A report lists at most
10,000 gcells of one direction, so the figure for 0.6 after five rounds
(10,009 gcells listed) is a lower bound.

Timing at global route
----------------------

On the global routes the top misses setup by more than after its tree,
and hold at the fast corner by 18 ps (``5_1_grt.func.txt``):

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Clock tree
     - Global route
   * - Cells
     - 165,589
     - 168,519
   * - Setup WNS at SS (ns)
     - -0.359
     - -0.428
   * - Setup TNS at SS (ns)
     - -356.330
     - -694.823
   * - Endpoints failing setup
     - 6,704
     - 7,497
   * - Hold WNS at FF (ns)
     - -0.007
     - -0.018

The worst groups are those of the tree stage, joined by the spill
collector's ``busy`` flag into the rewind and refill snapshot words (256
and 512 endpoints at -0.315 and -0.262 ns).
