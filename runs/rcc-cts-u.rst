Top run U: the collector's choice and write register on the free clock
======================================================================

Run U builds the top on main at 002369c, where the spill collector's
choice and write register load by enable on the free clock, with the
routed views of run rcc_slice-flow-14. It ran like run T, at six threads
(``make top-place``, then ``top-cts`` with ``TOP_RESUME=1``): synthesis 7
minutes, the tree step 11. Flow figures rest on the macros' typical-only
views and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run T
     - Run U
   * - Placed and repaired: setup WNS (ns), failing endpoints
     - -0.130, 354
     - -0.251, 1,683
   * - Clock tree: setup WNS (ns), TNS (ns), failing endpoints
     - -0.242, -102.0, 1,801
     - -0.333, -307.9, 2,554
   * - Clock tree: hold WNS at FF (ns)
     - -0.017
     - -0.013
   * - Hold padding: delay cells, inputs
     - 54,424 on 29,183
     - 43,795 on 26,255
   * - The top's own flops: late insertion at SS (ps)
     - 723 to 1,141
     - 849 to 1,178
   * - Collector choice and write register: insertion at SS (ps)
     - 723 to 885
     - 874 to 902

The choice and the write register now sit at the register median (894 ps),
and the paths into the write register are no longer among the worst groups. Hold padding fell by a fifth.
Setup after placement is worse, on paths that the change does not touch:

.. code-block:: text

   -0.333   128       -34.728   19     10      14%  u_cm_port/rsp_tag[*] -> u_refill/rsp_word[*]
   -0.323   1         -0.323    20     10      15%  u_mem_inbox/take_qpn[*] -> u_spill_collect/allocate
   -0.286   512       -79.113   18     10      16%  u_spill_collect/lookup_turn -> u_refill/g_tag[*].data[*]
   -0.283   256       -34.326   18     10      16%  u_spill_collect/lookup_turn -> u_rewind/g_word[*].snap_value[*]

Reading the paths
-----------------

- ``rsp_tag[1]`` of the context memory port selects the refill engine's
  snapshot for each of 128 data bits and four lanes. Its net was buffered
  as a chain of ten BUFx2 cells of ten loads each, 600 ps from the flop to
  the last, and the capture flops behind the refill engine's response gate
  are clocked 143 ps earlier than the port's flop.
- ``lookup_turn`` drives the collector's 128-bit select of a lookup or the
  write choice, and the select's 128-way OR of 160 bits takes nine levels
  after five levels of buffers.

Neither path passes through the registers that changed, and why run T's
placement did not show them has not been traced. The select and the
snapshot lane choice need registered, duplicated selects before the next
placement. No global route was run, and no figure of run U
is from a routed or extracted layout.
