Top run S: the 128-entry spill collector through placement and the tree
======================================================================

Run S builds the top on the RTL of the 128-entry spill collector and the
refill engine's turns, with the skids' data select by position, on the
outline of run R. The slices enter as the routed views of run
rcc_slice-flow-13 (``make slice-views``). The stages ran in a work folder
of their own at six threads (``make top-synth``, then ``top-floorplan``,
``top-place`` and ``top-cts`` with ``TOP_RESUME=1``). Flow figures rest on
the macros' typical-only views and are estimates.

Synthesis and placement
-----------------------

Synthesis gave 189,233 cells in the hierarchy count, the collector 10,458
um2 of it, 60% in flops. Global placement raised its target density from
0.45 to 0.51 (``GPL-0302``, 50.5% of the free area in cells) and
converged at iteration 791. The placement's repair started from -1.294 ns
over 16,448 endpoints, worst at the collector's ``recent_data``, and left
(``3_place.func.txt``):

.. code-block:: text

   setup_wns_ns     -0.061 (slow)
   setup_tns_ns     -4.763 (slow)
   setup_failing    441 endpoints (slow)
   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.061   1         -0.061    13     12      38%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/in_ready
   -0.033   23        -0.385    22     10      20%  u_spill_collect/spill_space[*] -> u_mem_inbox/take_data[*]
   -0.033   97        -1.061    19     10      15%  u_spill_collect/lookup_turn -> u_refill/g_tag[*].data[*]
   -0.032   50        -0.465    21     10      12%  u_spill_collect/lookup_turn -> u_rewind/g_word[*].snap_value[*]

Run R's placement stood at -0.031 ns over 45 endpoints.

Clock tree
----------

The tree step failed in its last legalization (``4_1_cts.log``, 49
minutes):

.. code-block:: text

   Clock gates clocked later: 526 with 4247 buffers
   Hold padding: 32652 endpoints under 10 ps, 69648 delay cells on 32294 inputs, 721 cut short by setup
   [INFO DPL-0034] Detailed placement failed on the following 1043 instances:
   [ERROR DPL-0036] Detailed placement failed.

The tree step clocks a gate later when its enable misses setup. 512 of the
526 gates it moved are the collector's lane gates, each 4 to 10 stages
later, with enables 120 to 350 ps short, for example:

.. code-block:: text

   Clock gate u_spill_collect/g_entry\[9\].g_lane\[0\].u_gate/u_icg later by 9 stages: enable -350.8 ps, paths from its flops 295.6 ps

A lane gate's enable runs from the pending spill's key through its compare
with all 128 entries, the OR of the matches, the choice between merge and
a new entry and the decode to the entry and lane. Clocked that late, every
lane flop takes ``pending_data`` 200 to 350 ps after it was launched, so
all of them failed hold, and hold padding put 69,648 delay cells on 32,294
inputs (run R, before the collector: 20,697 on 12,081). The legalizer
could not place them around the collector.

Next
----

The gate enables of the collector must come from flops: the match for the
spill that is pending in the next cycle can be compared a cycle ahead and
registered, with the entry allocated at the same edge set by a compare of
the two keys. No global route was run on this RTL, and no figure of run S
is from a routed or extracted layout.
