Slice run 13s: the split rule by load count and estimated slew
==============================================================

Run 13s repeats the global route stage of run rcc_slice-flow-13 from that
run's clock tree database (``4_cts.odb``), at six threads, with the split
rule of ``flow/rcc_slice/post_global_route.tcl`` widened. Run 13 split the
nets of more than 40 loads whose slew on the global routes was over
200 ps, and sign-off's extraction of the routed slice read 9 pins over the
320 ps limit at SS, all on ``u_extend/net9062``, a net of 26 loads that
the global routes put at 240 ps (324 ps extracted, 1.35 times). Run 13s
also splits nets of 21 to 40 loads above 225 ps, which at 1.35 times
stays under 304 ps. The flow figures rest on the macros' typical-only
views and are estimates.

Result
------

The stage split 40 nets where run 13 split 34. The six new ones have 24
to 36 loads, among them the extension's net:

.. code-block:: text

   Split u_extend/net9062, 26 loads at 240 ps
   Split _11408_, 24 loads at 286 ps
   Split net10969, 36 loads at 255 ps
   Split net8212, 36 loads at 231 ps
   Split net11099, 24 loads at 227 ps
   Split net10950, 24 loads at 229 ps
   Split 40 wide nets

.. list-table::
   :header-rows: 1

   * - Figure at global route (``5_1_grt.func.txt``)
     - Run 13
     - Run 13s
   * - Setup WNS, SS
     - -0.001 ns, 1 endpoint
     - -0.001 ns, 1 endpoint
   * - Hold WNS, FF
     - +0.007 ns
     - +0.007 ns
   * - Cells
     - 68,772
     - 68,779
   * - Cell area
     - 9,663.7 um2
     - 9,665.7 um2

The wider rule costs no slack at global route. Run 13s was not routed, so
whether extraction then reads every pin under 320 ps is not known; the
next slice run on new RTL uses the rule from its global route on.
