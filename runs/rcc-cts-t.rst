Top run T: the collector's registered gate enables through the tree
===================================================================

Run T builds the top on main at 02d44c0: the 128-entry spill collector
with its key and lane gate enables taken from flops, on the outline of run
S. The slices enter as the routed views of run rcc_slice-flow-13, whose
RTL is older than this one's slice; their ports are the same. The stages
ran in a work folder of their own at six threads (``make top-place``, then
``top-cts`` with ``TOP_RESUME=1``): synthesis 7 minutes, placement 25, the
tree step 12. Flow figures rest on the macros' typical-only views and are
estimates.

Placement
---------

Global placement raised its target density from 0.45 (``GPL-0302``) and
finished at iteration 791. After the placement's repair
(``3_place.func.txt``):

.. code-block:: text

   setup_wns_ns     -0.130 (slow)
   setup_tns_ns     -14.917 (slow)
   setup_failing    354 endpoints (slow)
   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.130   127       -11.179   23     10      23%  u_spill_collect/spill_space[*] -> u_mem_inbox/take_data[*]
   -0.129   3         -0.156    14     10      40%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/in_ready
   -0.117   2         -0.213    13     10      41%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/count[*]
   -0.101   1         -0.101    21     19      35%  u_armed_table/timeout_valid -> u_armed_table/timeout_valid

Clock tree
----------

The tree step finished. Of the collector's 640 key and lane gates, only
nine lane gates were clocked later, by 1 to 5 stages (run S: 512 lane
gates, 4 to 10 stages):

.. code-block:: text

   Clock gates balanced toward 854.4 ps, the median of 49174 registers
   Clock gates delayed: 102 with 145 buffers; moved up the tree: 279; left late: 0
   Clock gate u_spill_collect/g_entry\[24\].g_lane\[2\].u_gate/u_icg later by 5 stages: enable -168.5 ps, paths from its flops 176.3 ps
   Clock gates clocked later: 17 with 48 buffers
   Hold padding: 29731 endpoints under 10 ps, 54424 delay cells on 29183 inputs, 1126 cut short by setup

After the tree (``4_cts.func.txt``, ``4_cts.clock.slow.txt``):

.. code-block:: text

   setup_wns_ns     -0.242 (slow)
   setup_tns_ns     -101.986 (slow)
   hold_wns_ns      -0.017 (fast, clocks propagated)
   setup_failing    1801 endpoints (slow)
   registers        49174 pins, late insertion 466.0 to 1141.1 ps (spread 675.1), mean of early and late 823.5 ps
   -0.207   20        -3.067    14     10      25%  u_spill_collect/chosen[*] -> u_spill_collect/write_qpn[*]
   -0.170   120       -11.119   20     10      16%  u_spill_collect/chosen[*] -> u_rewind/g_word[*].snap_value[*]
   -0.167   134       -13.143   21     7       15%  u_spill_collect/lookup_match[*] -> u_rewind/g_word[*].snap_value[*]

Reading the paths
-----------------

The 675 ps spread counts the four slice clock pins, which the tree taps
early at 466 to 518 ps for the slices' own insertion. The top's own flops
arrive at 723 to 1,141 ps; 35,465 of 49,170 lie within 800 to 900 ps. The
late tail holds the miss queue's link registers (847 flops above 1,000 ps)
and the skids, behind gates that the balancing clocked later for their
enables. The failing paths lose most of their slack to skew, not to logic:

- ``chosen[44]`` to ``write_qpn[17]`` misses by 207 ps; the launch clock
  arrives at 883 ps and the capture clock at 640 ps. The write register
  sat behind a gate whose enable follows the context memory port's ready
  late in the cycle, so the balancing could not clock the gate later, and
  its 160 flops stayed at 723 to 738 ps.
- ``chosen[11]`` to ``snap_value[68]`` of the rewind engine misses by 170
  ps with 182 ps of skew (884 ps against 702 ps).
- The path from the rewind engine's ``ready`` flag to the memory record
  inbox's ``take_data`` misses by 139 ps with 113 ps of skew.

Of the 54,424 hold delay cells, 12,668 drive the collector's key and lane
flops. Their clocks arrive at 800 to 1,020 ps (11,710 of 19,968 within 840
to 860 ps) and ``pending_data``, which they all load, is launched at 810
to 833 ps, so a short path from it misses the 10 ps hold margin. The
rest spread over the memory record inbox (2,688), the skids (2,581), the
fill slots (2,197) and the refill engine (about 2,500).

Next
----

The choice and the write register now load by enable on the free clock
(main at dc644f5), which takes them onto the register tree's median. The
spread of the top's own flops, 418 ps, and the gates clocked early or late
for their enables are the cause to work on next, before a global route. No global route was run on this
netlist, and no figure of run T is from a routed or extracted layout.
