Run X: both levels placed and clocked on this RTL and its smaller outlines
=========================================================================

Run X builds the slice and the top from synthesis on the RTL of commit
f2707c2, which is this record's RTL: the whole-word spill ring with the
rewind engine's review fixes, and the write buffer room rule. The slice's
core is 244.944 x 104.22 um, at 53.0% of its synthesized cells and macros,
and the top's die 500.688 x 334.53 um. The slice was placed and its tree
built at four threads (``make slice-place``, ``slice-cts``). The top was
synthesized, placed and clocked at six threads (``make top-slice-views``,
``top-cts``), with the tree scripts of run V, against slice views written
from the slice's repaired placement. Neither level was routed. Flow figures
rest on the macros' typical-only views and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Slice, run W
     - Slice, run X
     - Top, run V (tree f)
     - Top, run X
   * - Core (um)
     - 258.012 x 104.220
     - 244.944 x 104.220
     - 524.718 x 349.110
     - 498.528 x 332.370
   * - Placed and repaired: setup WNS (ns)
     - +0.005
     - -0.002
     - -0.005
     - -0.003
   * - Clock tree: setup WNS (ns), TNS (ns), failing endpoints
     - +0.011, 0, 0
     - +0.022, 0, 0
     - -0.202, -9.3, 181
     - -0.182, -12.2, 335
   * - Clock tree: hold WNS at FF (ns), hold cells
     - +0.005, 4.3%
     - +0.010, 4.4%
     - +0.006, 5.2%
     - +0.008, 5.0%
   * - Cells after the tree (taps, fill and macros not counted)
     - 60,449
     - 61,035
     - not recorded here
     - 131,204
   * - Utilization after the tree
     - 54.8%
     - 58.0%
     - not recorded here
     - 76.0%
   * - Register late insertion at SS (ps), spread
     - 422.1 to 486.2, 64.0
     - 437.0 to 497.3, 60.2
     - 745 to 814, about 70
     - 755.1 to 836.1, 81.0

The slice's worst path after the tree runs from the window's valid flags
to the credit counters at +0.022 ns. The slice placed at -0.002 ns only on
``scan_lockup3`` into ``scan_out[3]``, a port path that the tree then met.

The top's worst groups after the tree:

.. code-block:: text

   -0.182   5   -0.516  10  10  19%  tx_valid -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.098 128   -6.662  18  11   3%  u_missq/select_list[*] -> u_missq/g_link[*].u_gate/u_icg
   -0.077  32   -1.795  11  10  10%  tx_data[*] -> u_ingress/tx_ahead[*][*]
   -0.066   4   -0.258  21  19  11%  u_armed_table/timeout_qpn[*] -> u_armed_table/latest_index[*]
   -0.059  30   -0.823  17   6   6%  ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/g_entry[*].value[*]
   -0.059  12   -0.455  23  10   4%  u_fill_evict/install_valid[*] -> u_missq/mshr_turn[*][*]

The transmit skids' gate enables come from ``tx_valid`` through ten levels,
and the tree of run V no longer clocks those gates later, so they need a
registered enable in the ingress. The miss queue's list select into its
128 link gates is new among the worst groups. Both are RTL work before the
next placement, together with the armed table's and the fill engine's
groups. The port groups lose most of their slack to the 5% derates on
about 760 ps of insertion (runs/rcc-cts-v.rst).

Picture
-------

The top after its tree (``make top-image LEVEL_IMAGE_STAGE=4_cts``), with
the four slices around the spine, the miss queue macro at the west and the
two segment buffers at the east. The image leaves the standard cells out.

.. image:: rcc-cts-x.png

What was not run
----------------

No global or detailed route, no extraction and no sign-off check ran on run
X's databases. The slice views that the top used come from the slice's
placement, without its tree.
