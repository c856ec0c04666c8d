Top tree trials on run M's placement
====================================

Run M's tree (runs/rcc-grt-m.rst) missed setup by 0.359 ns with 6,704
endpoints failing at SS. These trials rebuilt the tree from run M's
placement (``3_place.odb``), each in a work folder of its own, with
``make top-cts TOP_RESUME=1 FLOW_CORES=2`` and the settings named in the
table, on the routed slice's views of run rcc_slice-flow-10. The figures
rest on the macros' typical-only views and placement-estimated wires, and
are estimates.

What the tree did
-----------------

The clock arrivals at run M's register pins were read from the tree
database at SS (placement-estimated wires, no derating):

.. list-table::
   :header-rows: 1

   * - Pins
     - 10th percentile (ps)
     - Median (ps)
     - 90th percentile (ps)
     - Buffers from the port
   * - Ungated flops (5,771)
     - 884
     - 902
     - 916
     - 23
   * - Gated flops (20,784)
     - 850
     - 900
     - 955
     -
   * - Clock gate pins (402)
     - 728
     - 786
     - 834
     - 14 to 23
   * - Slice clock pins (4, lowest, median and highest)
     - 457
     - 474
     - 487
     - 10 or 11

Three things set the miss:

- The tree builder puts the slices and the clock gates on one tree of its
  own and balances each slice by the 244 to 360 ps of latency in its view.
  The slice pins could not come earlier than 457 ps, so every register was
  padded to about 900 ps, with chains of up to seven delay buffers on each
  branch below the shared trunk. Under the sign-off's 5% derating a path
  between two branches loses about 5% of each.
- The tree builder estimates the tree below each clock gate before it
  builds it. The estimate runs long for gates of 128 to 520 flops and short
  for the miss queue's 128 link gates of seven flops, so the gated flops'
  arrivals spread from 805 to 990 ps.
- A clock gate is clocked 95 to 185 ps ahead of its own flops, by the tree
  below it. The enable logic of the refill engine's kept contexts, the
  retransmit skid and the miss queue's links is 15 to 25 levels deep, and
  this gap decides their slack.

Of the 3,815 failing paths between two registers, 81 would fail with the
launch and capture clocks at the same time. The rest fail by the skew, 99 ps
at the median, launch later than capture. The 2,814 failing paths from
ports fail by the same gap, because the budgets count from the registers'
mean arrival and the capturing gates and flops are clocked earlier.

Changes
-------

Each change is a setting of ``flow/rcc/config.mk`` and runs in
``flow/rcc/pre_cts.tcl`` and ``flow/rcc/post_cts.tcl``:

- ``RCC_CTS_SLICE_TAP``: the slices' clock pins stay off the tree while it
  is built. After it, each slice is hung on the net of the core clock's
  tree whose arrival, plus about 1 ps per micron of wire to the pin, comes
  closest to the registers' mean less the slice's mean latency from its
  view. Long taps are buffered, and a slice that still comes early gets
  clock buffers in front of its pin.
- ``RCC_CTS_BALANCE`` (``flow/rcc/clock_balance.tcl``): each clock gate
  whose flops arrive more than 25 ps from the registers' median is moved.
  An early gate gets clock buffers (about 30 ps each) in front of its clock
  pin, and a late one takes its clock from a net higher up its branch.
- ``RCC_CTS_GATE_SKEW``: a clock gate whose enable misses setup is clocked
  later by whole buffers, by as much as the worst path that starts at its
  flops can give up, less 20 ps. Hold padding after the tree then pads the
  inputs of those flops that lose hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing
     - Hold WNS, FF (ns)
     - Hold cells, share of area
   * - M
     - as committed then
     - -0.359
     - -356.3
     - 6,704
     - -0.007
     - 5.4%
   * - a
     - gate clusters of at most 10 gates and 60 um, from 4 and 498 um (``RCC_CTS_MACRO_CLUSTER_SIZE=10 RCC_CTS_MACRO_CLUSTER_DIAMETER=60``)
     - -0.373
     - -413.5
     - 4,808
     - -0.001
     - 6.1%
   * - b
     - slice tap
     - -0.280
     - -279.5
     - 4,386
     - +0.006
     - 4.9%
   * - c
     - slice tap, gate balancing
     - -0.267
     - -255.8
     - 4,099
     - +0.003
     - 5.0%
   * - d
     - slice tap, gate balancing, gate skew
     - -0.248
     - -86.3
     - 1,552
     - -0.007
     - 6.3%
   * - e
     - as d, western slices padded at their pins
     - -0.242
     - -115.5
     - 1,906
     - -0.003
     - 6.2%

The clustering of trial a changed the gates' arrivals little (gated flops
804 to 1,024 ps) and was dropped. In trial b the registers came about
150 ps earlier (median 755 ps ungated, 744 ps gated), and in trial c the
gated flops' 10th to 90th percentiles closed from 706 to 805 ps to 749 to
792 ps. Trial c's first try hung a slice on the TAP clock's tree, because
the candidate nets were taken by their buffers' names; the taps are now
found by walking the core clock's tree from its port. The taps of trials c
and d estimated the wire at 1 ps per micron, and the two western slices,
200 and 227 um from their taps, came at 356 and 357 ps against an aim of
438 ps, which cost the paths into slice 2 up to 137 ps (trial d). Trial e pads
them with three buffers each (one each for the eastern slices), after a
first try that placed the buffers at the slice's origin, far from its clock
pin, and missed by 1.027 ns into slice 3. The buffers now sit at the pin.
Trial e has no path into a slice among its worst, and its worst paths are
the transmit ports' skids and the retransmit skid:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.242   8         -1.099    11     34      20%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.238   2         -0.250    25     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].u_gate/u_icg
   -0.173   1         -0.173    13     19      20%  u_armed_table/back_valid -> clone_1_u_armed_table/g_entry[*].u_gate/u_icg
   -0.170   1         -0.170    7      2       25%  rxbus_in_valid -> u_rxbus_west/u_gate/u_icg
   -0.169   112       -15.758   14     34      19%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/out_data[*]

On the transmit port the beat's QPN chooses the slice's skid and its entry,
as the specification's ingress steering has it, and that choice takes 10 to
14 levels of logic ahead of the skid's registers and clock gates. It is the
next cause to read, in the ingress RTL.

In trial d, 145 clock gates were clocked later with 372 buffers, among
them all twenty kept-context gates of the refill engine (enables -20 to
-267 ps, paths from their flops +335 to +512 ps). Its worst paths:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.248   2         -0.270    25     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].u_gate/u_icg
   -0.174   4         -0.606    10     34      26%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.151   1         -0.151    13     19      20%  u_armed_table/back_valid -> clone_1_u_armed_table/g_entry[*].u_gate/u_icg
   -0.138   78        -9.384    26     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/out_data[*]
   -0.137   3         -0.309    2      3       58%  u_cfg_sync/cfg_retry_max[*] -> u_slice2

The retransmit skid's first entry was left alone, because the paths from
its value flops to ``out_data`` fail as well. Those 25 levels fail even
with the two clocks at the same time, so the arbiter's logic, not the tree,
sets the worst path now.

Global route on the default tree
--------------------------------

The tree of trial e, rebuilt with the flow's defaults in a work folder of
its own (the same figures as trial e), was routed globally with the setup
of ``flow/rcc/pre_global_route.tcl`` (``make top-grt TOP_RESUME=1
FLOW_CORES=3``). It cleared its overflow in four rounds (28 minutes, three
threads, beside the detailed route of run M), with 2,374,916 um of wire:

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Run M's tree, global route
     - Default tree, global route
   * - Setup WNS at SS (ns)
     - -0.428
     - -0.326
   * - Setup TNS at SS (ns)
     - -694.8
     - -285.0
   * - Endpoints failing setup
     - 7,497
     - 3,330
   * - Hold WNS at FF (ns)
     - -0.018
     - -0.015
   * - Hold cells, share of cell area
     - 6.1%
     - 6.9%

The routes cost the tree's figures about 85 ps. Besides the retransmit
skid's enable, the worst groups now start at the spill collector's ``busy``
flag, which reaches 512 snapshot flops of the refill engine and 264 of the
rewind engine through 17 levels, most of them buffers of fanout 10:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.326   2         -0.418    25     10      12%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/g_entry[*].u_gate/u_icg
   -0.303   512       -108.748  17     10      14%  u_spill_collect/busy -> u_refill/g_tag[*].data[*]
   -0.269   16        -3.397    17     10      12%  u_spill_collect/busy -> u_refill/g_tag[*].mask[*]
   -0.268   256       -52.480   17     10      12%  u_spill_collect/busy -> u_rewind/g_word[*].snap_value[*]
   -0.258   8         -1.274    11     34      22%  tx_data[*] -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg

The top's repairs do not buffer (``SETUP_MOVE_SEQUENCE`` in
``flow/rcc/config.mk``), so nothing after placement reshapes that tree.

Not done
--------

None of these trees has been routed in detail. The top's detailed route of
this session runs on run M's tree, started before these trials. The settings
are the flow's defaults from this record on, so ``make top-cts`` builds
the tree of trial e; run M's tree is rebuilt with
``FLOW_SETTINGS="RCC_CTS_SLICE_TAP=0 RCC_CTS_BALANCE=0 RCC_CTS_GATE_SKEW=0"``.
