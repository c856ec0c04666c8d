Slice clock tree
================

The clock tree was built on the repaired placement of the third placement run
(``make slice-cts FLOW_CORES=8``, ORFS ``do-cts``), followed by the repair of
setup and hold with the tree in place. It is the first tree of ``rcc_slice``.

Setup
-----

The tree uses one buffer, ``BUFx12_ASAP7_75t_R`` (``CTS_BUF_LIST``), so the
tree stays on RVT like the flops. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), where they are routed, instead of the
platform's average of 51 ohm/um. Before the tree is built, the clock pins of
the five macros are taken off the clock net. After it, each is hung on the
leaf of the register tree whose driver is nearest to the pin:

.. code-block:: text

   Detached 5 macro clock pins before the tree
   [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5572 sinks.
   Clock pin u_bnd_bank0/u_macro/clk on clknet_leaf_76_clk_regs, driver 48.5 um away
   Clock pin u_bnd_bank1/u_macro/clk on clknet_leaf_173_clk_regs, driver 53.6 um away
   Clock pin u_ctx_bank0/u_macro/clk on clknet_leaf_76_clk_regs, driver 16.7 um away
   Clock pin u_ctx_bank1/u_macro/clk on clknet_leaf_173_clk_regs, driver 21.8 um away
   Clock pin u_tag_ram/u_macro/clk on clknet_leaf_152_clk_regs, driver 7.3 um away

The 12 sinks of the tree builder's macro tree are the clock gates
(``rcc_clock_gate``), whose branches get trees of their own. The stock repair
in the tree step is skipped (``SKIP_CTS_REPAIR_TIMING = 1``). The step's hook
reads the constraints again with ``clock_tree_built`` set, so that port budgets
count from the propagated clock, frees the four RVT delay cells
(``HB1xp67`` to ``HB4xp67``, barred by the platform's ``*xp*`` pattern), and
repairs with 10 ps of setup and 10 ps of hold margin over all failing
endpoints (``TNS_END_PERCENT = 100``). The hold margin covers the 4 to 6 ps by
which flat timing reads hold inside a block worse than the block alone, plus
the difference between estimated and extracted wires.

Repair
------

.. code-block:: text

   [INFO RSZ-0094] Found 1630 endpoints with setup violations.
       0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -75.271 | -20914.2 | -45969.7 | 1630 | u_window/valid\[5\]$_SDFF_PN0_/D
    final |  4 | 260 | 30 | 6 | 26 | +0.1% |   7.687 | -19001.5 |      0.0 |    1 | u_mem_credit/count\[3\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 3800 endpoints with hold violations.
        0 |  0 |    0 | 0 | +0.0% | -38.090 | -16198.868 | miss_data[48]$_DFF_P_/SI
    final |  1 | 3676 | 0 | +2.7% |  10.005 |      0.000 | u_memq/entry[2][122]$_DFF_P_/SI
   Took 1174 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose

The setup repair took most of the 20 minutes, because with the margin all
1,630 endpoints within 10 ps count as failing. Hold repair placed 3,675
``HB4xp67`` delay cells and two buffers. Of the delay cells, 2,603 drive a scan
input (``SI``) and about 1,070 the collar logic in front of the macros. The
scan chains are stitched in placement order, so neighbours in a chain often
sit on different leaves of the tree, and the 10 ps of hold uncertainty and
10 ps of margin then exceed what a direct ``QN`` to ``SI`` connection gives.
Legalizing the 3,676 new cells cost 26 ps of setup on the S3 forwarding
select.

Results
-------

Figures from ``scripts/report_stage.tcl`` with wires estimated from the
placement, clocks propagated after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement, repaired
     - Clock tree, repaired
   * - Standard cells
     - 52,100
     - 57,700
   * - Cell area (um2)
     - 7,457
     - 8,155
   * - Utilization (cells, taps and macros)
     - 56.6%
     - 59.5%
   * - SLVT share of cells
     - 16.6%
     - 15.8%
   * - Delay cells and hold buffers (share of cell area)
     - none
     - 3,677 (4.6%)
   * - Setup WNS / TNS, slow, func (ns)
     - -0.008 / -0.092 (ideal clocks)
     - -0.018 / -1.957
   * - Failing setup endpoints, func
     - 26
     - 265
   * - Hold WNS, fast, func (ns)
     - +0.009 (ideal clocks)
     - +0.009
   * - Setup WNS, slow, shift (ns)
     - not run
     - +0.425
   * - Hold WNS, fast, shift (ns)
     - not run
     - +0.010

The remaining setup misses are the fan-out of the S3 forwarding select
(``forward3``), 23 levels into the replacement state:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.018   259       -1.930    23     23      10%  forward3[*] -> u_replace/armed[*][*]
   -0.008   4         -0.021    21     104      9%  forward3[*] -> result_bnd4[*]
   -0.004   1         -0.004    25     23       8%  forward3[*] -> refill_record[*]
   -0.002   1         -0.002    22     6        2%  cfg_sweep_enable -> u_mem_credit/count[*]

Clock tree
----------

Figures from ``scripts/report_clock.tcl``, one corner a session, functional
constraints, wires estimated. Insertion is the late rising arrival at the
clock pins (5% derate included).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register clock pins
     - 9,003
     - 9,003
   * - Register insertion, late (ps)
     - 431.7 to 520.1
     - 220.6 to 289.6
   * - Spread over registers (ps)
     - 88.4
     - 69.0
   * - Mean register arrival, early and late (ps)
     - 425.3
     - 218.1
   * - Macro clock pins, mean arrival over the registers' (ps)
     - +40.2
     - +32.7

The tree holds 1,093 ``BUFx12_ASAP7_75t_R`` and 795 dummy loads (``clkload``),
together 314.5 um2. The spread is that of the whole register tree, gated
branches included. The macros are clocked later than the mean register
because the outer banks' pins face the 15 um channels, where the nearest leaf
driver is about 50 um away. A later macro clock helps the S1 tag-to-bank
path and costs hold at the macro inputs, which the delay cells pay for.

Run times
---------

=============================  ==========================
Step                           Time
=============================  ==========================
Tree                           35 s
Setup and hold repair          19.6 min
Whole tree step                27 min
=============================  ==========================

Not run or not checked
----------------------

Insertion delay and skew rest on estimated wires and on the macros'
typical-only views, so they are estimates. The scan chains were not
re-stitched by clock leaf after the tree, which would save most of the delay
cells at scan inputs.
