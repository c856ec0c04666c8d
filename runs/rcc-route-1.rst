Top from synthesis to its first detailed route
==============================================

Run K took the top from synthesis to global routing on the routed slice's
views and started its first detailed route, which was stopped in its
second pass. It used the RTL of commit f552f22 and
the flow of commit 9296f0d for every stage, with the slice views and GDS of
run rcc_slice-flow-7 (written from that run's final database, one corner a
session). The arrays were not yet mapped to flops after reading in this
run's synthesis (see the ``rtl`` check below). Synthesis ran on one thread,
placement, the tree and the global route on five, the detailed route on
twelve. Flow figures rest on the macros' typical-only views and are
estimates.

Changes since run J
-------------------

- The raw resets (``rst_n``, ``presetn``, ``trst_n``) count their input delay
  from the ideal clock edge. Their bound is a ``set_max_delay`` with
  ``-ignore_clock_latency``, but a reference pin put the tree's insertion
  (about 800 ps at SS) at the start of each path, and ``rst_n`` into the
  slices had been run J's worst path (-0.444 ns).
- The one-pass hold padding of the tree stage (``flow/rcc/hold_pad.tcl``)
  runs again on the global routes, where run J had read hold at -0.148 ns.
- The final stage merges the slices' GDS and renames the six clock gates
  that placement had cloned, whose names kept the '/' of the original and
  would lose their wires in the SPEF.
- The tree report takes the rising-edge flops of each clock apart. With the
  TAP's falling-edge flops among them, the top's spread had read 20 ns.

Three stages failed on the way and were run again:

- The tree stage stopped after its hold padding, because the stock hold
  repair behind it still read the margin from a variable that had moved
  into the padding's procedure.
- The design repair on the global routes took about a minute for every
  1,000 of 170,000 instances and was stopped after 15 minutes at 13,000. It
  was dropped; slew and capacitance are repaired at the tree.
- The hold padding on the global routes crashed the legalizer's update of
  the router (signal 11 in ``GlobalRouter::addDirtyNet``), because the
  router did not hold the nets that the padding had created. The router now
  watches the database before the padding starts.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Placed and repaired
     - Clock tree
     - Global route
   * - Cells (taps, fill and macros not counted)
     - 134,432
     - 165,750
     - 171,646
   * - Setup WNS at SS (ns)
     - -0.003
     - -0.271
     - -0.306
   * - Setup TNS at SS (ns)
     - -0.003
     - -129.9
     - -440.9
   * - Endpoints failing setup
     - 2
     - 3,499
     - 7,011
   * - Hold WNS at FF (ns)
     - -0.032 (ideal clocks)
     - -0.001
     - -0.045
   * - Hold cells, share of cell area
     - 0.0%
     - 7.4%
     - 8.9%
   * - SLVT share of cells
     - 17.0%
     - 14.3%
     - 13.8%
   * - Overflow
     - not routed
     - not routed
     - 0 on every layer

``mbist`` read the same setup and hold at every stage. Against run J, the
global route's setup is 0.138 ns better and its hold 0.103 ns better, and
``rst_n`` no longer appears among the worst paths. The tree's padding put
24,380 delay cells on 13,349 inputs (580 cut short by setup), and the
padding on the global routes another 5,896 on 3,756 inputs (572 cut short).
The cells cut short are what hold still misses. Setup TNS grew from the
tree to the global route mostly in ``u_refill``, whose context registers
behind their clock gates took delay cells on paths that setup also needs:

.. code-block:: text

   slack_ns failing  tns_ns    levels fanout wire  start -> end
   -0.306   6        -1.265    8      10     12%   u_slice2 -> clone_1_u_mem_inbox/g_slice[*].g_entry[*].u_gate/u_icg
   -0.287   126      -28.971   16     12      7%   u_missq/list_busy[*] -> u_missq/g_link[*].u_gate/u_icg
   -0.268   224      -31.060   17     75     10%   u_missq/list_busy[*] -> u_missq/g_list[*].head[*]
   -0.259   2        -0.481    24     35      4%   u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].u_gate/u_icg
   -0.256   1792     -141.041  24     29     18%   u_refill/rsp_slot[*] -> u_refill/kept[*]
   -0.221   39       -4.718    10     30      5%   ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/g_entry[*].u_gate/u_icg

The worst paths still end at clock gates. The tree clocks a gate ahead of
its flops by the depth of the subtree below it, about 350 ps at SS, and the
gate's enable has that much less of the period. The register clock pins of
``clk`` arrive 479 to 986 ps at SS on the placement estimate after the
tree (mean 836 ps), the spine macros' at a mean 165 ps before them.

``runs/rcc-route-1-grt.png`` shows the top at global route (``make
top-image LEVEL_IMAGE_STAGE=5_1_grt LEVEL_HEATMAP="Routing Congestion"``;
the GUI warned that the map had no data when it was first asked for,
``GUI-0066``). The slices read as full, because they block M2 to M6, and
the spine is densest in its middle.

Stage times: synthesis 5.6 minutes, global placement 17.5 minutes, the
tree 4.4 minutes, the global route 28.4 minutes (12.7 of them in the router
and 3.4 in the hold padding).

Detailed route
--------------

``make top-route TOP_RESUME=1 FLOW_CORES=12`` started from the global route.
Pin access took 5.5 minutes. The first pass took 50 minutes and ended with
113,399 violations, five times the slice's 23,709 after its first pass,
most of them on M2 and M3 in the spine:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2175      0   1419      0    433      0    102      0
   EOL                  0      0   5581      0   1529      0   1630      0    141      0     45      0      7
   Metal Spacing      142      0   2532      0   9899      0   4822      0    668      0    208      0     51
   Recheck             38      0   8199      0   5754      0   2473      0    968      0    439      0     41
   Short                0      1  10210    545   3639     75   5436    201    997    147   1732     41     17
   eolKeepOut           0      0  26874      0   5002      0   8199      0    732      0    234      0     21
   [INFO DRT-0267] cpu time = 09:16:43, elapsed time = 00:50:25, memory = 31688.29 (MB), peak = 35537.41 (MB)

The second pass stood at 89,064 violations at 30% after 19 minutes, with
35.8 GB in use. At that rate the route would have needed about three hours
in all, which did not fit in this session, so it was stopped there, 1 hour
17 minutes after it started. The router writes nothing before its end, so
no routed database of the top exists.

Correction (written after this run): the 78.5% utilization of the stage
report counts the four slices among the macros over the whole core, and
is no measure of the spine. From the same report's figures, the spine's
cells and taps (about 24,040 um2) and its three memories (1,686 um2) fill
about 42% of the 61,775 um2 of core outside the slices. The routed slice's
cells and taps fill about 46% of the core outside its memories, so the
spine is not denser than the slice. What sets the top's route apart is its
size: 3.8 times the slice's global-route wire length (2,404,248 um against
638,966 um) and 4.8 times its violations after the first pass, with a
usage of M2 in global routing (51.0%) like the slice's (50.9%). The
statement first written here, that the next route needs a less crowded
spine, does not follow from these figures; the detailed route's time
follows from the top's cell count (``rcc:size`` in ``signoff/pending``).

While the route ran, it left too little memory for any other large job:
the ``rtl`` check and a rerun of the top's mutants were stopped to keep it
from running out.

Sign-off
--------

The logic checks of ``signoff/rcc.toml`` ran while the detailed route was
running, on the global route's database given in place of the final one
(``-D flow=`` a folder whose ``6_final.odb`` is a copy of ``5_1_grt.odb``).
Its netlist is the routed one but for the fill cells and the six clock
gates that the final stage renames. ``-j 1`` ran them one at a time:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 20 s
           fail cells: 1.1925e+05 cells (at most 48000), buffers and ties aside; 32000 planned [open: ...]
   PASS  design       14 of 14 items passed, 21 s
   FAIL  structure    5 of 7 items passed, 62 s
           fail constant_output: 28 constant outputs not listed under [[allow]] what = "constant_output": apb_prdata[18], ...
           fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input": ack_data[48], ...
   PASS  equiv        6 of 6 items passed, 209 s
   FAIL  crossings    8 of 13 items passed, 281 s
           fail unlisted/func: 22 crossings with no [[crossing]] entry: scan_lockup5 (pclk) to scan_out[17] (clk), ...
           fail reset/rst_n: rst_n reaches u_slice0.rst_n, which is no flip-flop, ...
           fail synchroniser/u_test_access.mbist_start: u_test_access.mbist_start[1] reaches u_slice0.mbist_start, ...
           fail synchroniser/u_mbist.*: u_slice*.mbist_fail: matches no crossing that an earlier entry has not taken

The 28 constant outputs and 38 unread inputs are reserved fields of the
event and request formats and the unused upper bits of the APB registers,
all named in the interface document. The crossings into the slices end on
their pins, since a slice is a macro here, and each slice synchronizes its
reset and MBIST start inside. The slices' fail bits are held at the top in
``clk`` since commit 197454b, so the synchronizer entry now names the
holding flops. With these entries in ``signoff/rcc.toml``, both checks pass
on the same database (``--only lock,structure,crossings``, 4 minutes):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  crossings    16 of 16 items passed, 156 s
           note: listed with a reason, and not verified: other/rst_n, other/u_test_access.mbist_start, other/scan_lockup*, other/rst_n#2, other/trst_n

The ``rtl`` check was stopped before it ended, because the detailed route
then held 35.6 GB of the machine's 47 GB and the check's process 7.7 GB.
On the synthesized netlist of this flow it reads 9,677 registers not shown
equal, from the packing of seven arrays (``signoff/pending``).

After the route was stopped, the same stand-in database ran ``rtl`` and
``gatesim`` (``--only lock,rtl,gatesim -j 4``):


.. code-block:: text

   FAIL  gatesim      20 of 22 items passed, 813 s
           fail synth/test=mbist_fault,stuck_macro=u_slice2.u_bnd_bank1: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 11702: MBIST fail bits 00000000000000000000000, expected 00000100000000000000000
           fail final/test=mbist_fault,stuck_macro=u_slice2.u_bnd_bank1: (the same)
   OPEN  rtl          3 of 6 items passed, 974 s
           fail outputs: 5 of 828 outputs differ from the RTL: apb_prdata[16], apb_prdata[17], apb_prdata[22], apb_prdata[25], apb_prdata[30]
           fail registers: 9665 of 26521 registers' next states differ from the RTL: u_fill_evict.read_addr[10], ...
           fail macros: 1 of 1680 macro inputs differ from the RTL: u_missq.u_missq_ram.u_macro/wen_in
           note: 398 registers of the RTL have no partner: u_refill.state[19][0], ...

The ``rtl`` figures are those of the synthesized netlist (9,665 registers
here, 9,677 there), from the packing of arrays that the flow now avoids.

In ``gatesim``, the fault of ``mbist_fault`` was never armed. The macro
models arm it in the instance whose name ends in the path given, and try
the ``u_`` prefix that flattening adds, but only after the path's first
dot. The flattened top names the slice instance ``u_u_slice2``, so no
macro matched and MBIST read every macro as passing. The models now try the
prefix on the path's first name too. A Verilator test with instances named
``u_u_slice2`` and ``u_slice1`` armed the first and not the second, and the
bench passes at both levels with the change (``make bench
BENCH_CHECKS=lock,design,bench``, 14 of 14 and 16 of 16). Sign-off's gate
simulation of the top ran again on the same database:


.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 790 s

The project's own checks ran on run K's global-route database
(``CHECK_TOP_STAGE=5_1_grt``) and the final slice of run rcc_slice-flow-7,
each as ``make CHECK`` with three threads:


.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``check-scan-chains``
     - pass: slice chains of 2,445 to 2,446 flops (0.04%), top chains of
       6,670 to 6,671 (0.01%), 6 lockup latches at the top, up to 301.7 um
       from the flop before them, and each of the 16 slice chains on its
       own ``scan_out``
     - 22 s
   * - ``check-cell-mix``
     - pass: SLVT 13.8% of the top's cells, hold cells 8.91% of its cell
       area
     - 6 s
   * - ``check-cell-count``
     - fail: 171,646 cells placed at the top against 32,000 planned, and
       427,686 in all against 112,000
     - 6 s
   * - ``check-scan-shift``
     - pass: all 20 chains shift 256 bits through the flat netlist, slices
       as instantiated in the top
     - 12 minutes, nearly all of it the build
   * - ``check-mbist``
     - pass: all 23 macros read pass, 7,521 core cycles from TAP reset to
       the passing read (limit 50,000)
     - 11 minutes, nearly all of it the build

The long hops to two of the top's lockup latches are a hold risk in shift
that only the top's routed timing in ``shift`` can judge.

Not run
-------

- No detailed route, GDS, hand-off views or whole sign-off run of the top.
  The physical checks of sign-off (placement, macros, grid, routing,
  antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions) have not run on the top.
- Flat timing and the top's IR share need the top's whole sign-off run.
- The scan shift and MBIST simulations ran on the global-route netlist,
  whose logic is the routed one, but not on a routed netlist.
- The fast corner's tree report of the tree stage was not written: the
  script changed while the stage ran, and the report was not run again.
