Slice from synthesis to GDS with the arrays mapped (run 9)
==========================================================

Run 9 built the slice from an empty build folder with ``make slice-flow
FLOW_CORES=8`` on commit 4b8060a: the RTL of commit f552f22, synthesized
with the arrays mapped to flops after reading, global placement without
its timing-driven mode (as run 8b), the 250 ps slew bound on the global
routes and the routed ECO's 30 ps setup margin. It is the first routed
slice of that netlist. Flow figures rest on the macros' typical-only views
and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Placed and repaired
     - Clock tree
     - Global route
     - Final (extracted, after the ECO)
   * - Cells (taps, fill and macros not counted)
     - 61,012
     - 65,435
     - 66,549
     - 66,549
   * - Setup WNS at SS (ns)
     - -0.023
     - -0.005
     - -0.116
     - -0.126
   * - Setup TNS at SS (ns)
     - -2.729
     - -0.066
     - -71.300
     - -47.762
   * - Endpoints failing setup
     - 250
     - 35
     - 1,635
     - 1,410
   * - Hold WNS at FF (ns)
     - +0.001 (ideal clocks)
     - +0.010
     - +0.005
     - +0.005
   * - SLVT share of cells
     - 24.1%
     - 22.9%
     - 22.5%
     - 24.2%
   * - Hold cells, share of cell area
     - 0.0%
     - 4.1%
     - 4.8%
     - 4.8%

The global route ended without overflow, with 752,701 um of wire (run 7:
638,966 um). The detailed route ended with no violation after 55 minutes
(peak 26.2 GB). The tree has 723 buffers; the register clock pins arrive
398.3 to 475.9 ps at SS on the extracted wires (spread 77.6 ps), and the
macros' 24.9 ps after the registers' mean.

The routed ECO started from -190.6 ps (1,707 endpoints) as extracted,
moved 2,928 cells to a faster threshold in six setup passes and stopped at
-125.7 ps with 1,410 endpoints failing; 12 drivers were left over 290 ps.
The worst paths, as the final stage report reads them:

.. code-block:: text

   slack_ns failing  tns_ns    levels fanout wire  start -> end
   -0.126   5        -0.429    30     15     21%   forward3[*] -> u_extend/count[*]
   -0.084   12       -0.729    27     15     22%   forward3[*] -> u_extend/valid[*]
   -0.067   512      -23.134   25     10     19%   forward3[*] -> u_replace/armed[*][*]
   -0.055   433      -13.745   23     14     11%   refill_record[*] -> u_tx_fifo/entry[*][*]
   -0.042   320      -7.843    25     10      8%   u_extend/count[*] -> u_fill_fifo/entry[*][*]

Against run 7 (-74 ps as extracted, +17 ps after its ECO), the paths out of
the S3 forwarding register spend a fifth of their delay in wires, and the
wire length is 18% longer. Global placement without its timing-driven mode
did not weight these nets, and the repair after placement, which sized
cells to -23 ps on placement estimates, could not shorten them. The
threshold-only ECO cannot recover that much. Before the slice's next
build, the timing-driven mode of global placement must be brought back
without its divergence (GPL-0999 in run 8), or the forwarding nets must be
weighted another way.

Stage times: synthesis 2 minutes, floorplan 2, placement and repair 16,
tree 62 (most of it in its setup repair), global route 18, detailed route
59 with pin access, ECO and final stage 19, GDS 4, views 7.

Sign-off
--------

``signoff run signoff/rcc_slice.toml -j 12 --record`` on the final
database ended SIGNOFF FAIL with 23 checks passed, among them gatesim,
equiv, lvs, routing, drc (55 of 275 windows), ir, power, clocks, coverage
and mutants. The ``rtl`` check now finds every register and output equal
to the RTL (12 of 30,464 compare points on 20,000 random cycles only), so
the listed array packing is gone and its pending row is removed; the check
failed only because that row was still listed. The misses, now in
``signoff/pending``:

.. code-block:: text

   FAIL  structure    fail drivers: 4 nets with drivers that can fight not listed ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  electrical   fail slew/func/SS: 4 pins over; worst _13284_/A 0.4649 ns (at most 0.32), result_bnd4[46]$_DFF_P_/SI 0.4374 ns
   OPEN  slack        fail setup/func/SS: -0.12574 ns, forward3[11]$_DFF_P_/QN to u_extend/count[4]$_SDFF_PN0_/D; 1410 of 20217 endpoints miss

The ``structure`` miss is new against run 7, whose routed slice passed the
check; its cause has not been read. Figures of the run are in
``runs/signoff.csv``.
