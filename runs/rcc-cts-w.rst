Run W: both levels placed and clocked on the whole-word spill ring
==================================================================

Run W builds the slice and the top from synthesis on the first form of the
whole-word spill ring (commit ec35cd6). On it a QP's four slots keep its
newest boundaries and spill as one ring word, and the refill engine, the
boundary extension and the 128-entry spill collector are gone. The slice
was placed and its tree built at six threads (``make slice-place``,
``slice-cts``). The top was synthesized, placed and clocked at six threads
(``make top-slice-views``, ``top-cts``) against views written from the
slice's repaired placement, which carry no clock tree. Neither level was
routed. The RTL that the commit of this record carries differs from
ec35cd6 in the rewind engine's reads in flight, the spill collector's third
word and the write buffer room rule, so run W's figures are estimates for
it in two ways: the RTL moved on, and the macros have typical-only views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Slice, run rcc_slice-flow-14 (2e8fde0)
     - Slice, run W
     - Top, run U (002369c)
     - Top, run W
   * - Cells (taps, fill and macros not counted) after the tree
     - 71,767 at global route
     - 60,449
     - not recorded here
     - 126,283
   * - Placed and repaired: setup WNS (ns)
     - -0.001
     - +0.005
     - -0.251
     - -0.005
   * - Clock tree: setup WNS (ns), failing endpoints
     - +0.006, 0
     - +0.011, 0
     - -0.333, 2,554
     - -0.098, 212
   * - Clock tree: hold cells, share of cell area
     - 4.9% at global route
     - 3,682, 4.3%
     - 43,795, 7.0%
     - 14,930, 5.3%
   * - Utilization (cells, taps and macros over the core)
     - 59.9% at global route
     - 54.8%
     - not recorded here
     - 71.5%
   * - Register late insertion at SS (ps), spread
     - 460.4 to 524.0, 63.6
     - 422.1 to 486.2, 64.0
     - 849 to 1,178 (own flops)
     - 739.1 to 955.6, 216.5

The slice placed at 52.8% of its core, inside the floorplan's utilization
target, with 55,954 cells before the tree. The top holds 21,105 flops,
without the 21,735 of the 128-entry collector that run U still had.

Reading the top's paths
-----------------------

Every one of the worst groups after the top's tree loses most of its slack
to the spread of the registers' clock arrivals, not to logic depth:

.. code-block:: text

   -0.098   47   -1.774  18  10  34%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/out_data[*]
   -0.086   24   -0.966  18   6   6%  ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/g_entry[*].value[*]
   -0.075   32   -1.728  12  10  10%  tx_data[*] -> u_ingress/tx_ahead[*][*]
   -0.062   14   -0.514   3   2  56%  u_timebase/time_slices[*] -> u_slice2

- ``arriving_order[8]`` is clocked at 799 ps and the skid's ``out_data[60]``
  at 681 ps, 118 ps earlier. The select also crosses the spine on three
  buffers of about 195 ps each.
- ``ack_data[22]``'s input delay counts from a reference register clocked
  at 761 ps, while the ACK skid entry behind its gate is clocked at 669 ps.
- The time base is clocked at 768 ps and slice 2's clock pin at 671 ps.

So the next top tree must bring the registers, the gated skid entries and
the slices' clock pins to one arrival before any RTL change is made for
these groups. The fill and evict engine's install valid into the miss
queue's turn (25 levels, -0.028 ns) and its victim space into the record
inbox's take data (17 levels, -0.023 ns) are the first groups that are
logic rather than skew.

What was not run
----------------

No global or detailed route, no extraction and no sign-off check ran on run
W's databases, and the slice views that the top used come from the slice's
placement, without its tree.
