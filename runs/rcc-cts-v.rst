Top run V: the clock tree on the spill ring RTL
===============================================

Run V places the top on the RTL of the spill ring rework, which removed the
refill engine and the 128-entry spill collector. The slices enter as views
written from the slice's placement, so their clock pins carry no latency and
the tree aims them at the registers' mean. Its first tree was rebuilt here
from the saved placement six times, each with ``make top-cts TOP_RESUME=1
FLOW_CORES=6`` in a work folder of its own. A tree step took about 10
minutes. The figures are from the step's own reports (``4_cts.txt``,
``4_cts.clock.slow.txt``) and from a reading of each tree database at SS
and TT with placement-estimated wires. They rest on the macros'
typical-only views and are estimates.

Why the registers spread
------------------------

The first tree clocked the core clock's registers from 739 to 956 ps at SS.
Without the skew step the spread was 80 ps. The tree had clocked the 3,451
free flops at 740 to 820 ps and the 17,394 gated flops at 720 to 820 ps.
The tail of 280 flops at 845 to 956 ps belongs to five transmit skid gates
that the skew step had clocked three to six buffers later for their
enables, which come from ``tx_valid``:

.. code-block:: text

   registers             20845 pins, late insertion 739.1 to 955.6 ps (spread 216.5), mean of early and late 726.5 ps

Those 280 flops are all on port paths. Of the 4,150 registers that a port
reaches through logic, or that reach a port, they are the only ones more
than 62.5 ps from the registers' mean, and they lie up to 170 ps from it.

The tree itself is deep rather than uneven. Every flop sits 14 to 18
buffers below the clock port:

- The port is on the west edge, about 300 um from the tree's root, and
  the tree builder drives that wire through four buffers, 180 ps in all.
- The tree builder clocks the 366 clock gates on a tree of their own and
  the free flops on another. It balances each gate by an estimate of its
  subtree (two or three buffers and about 100 ps under the gate), with one
  to five delay buffers on the gates' tree, and then delays the free
  flops' tree by five buffers at its root to match.

Where the slack goes
--------------------

The worst paths lose little to skew and much to the 5% derates on 775 ps of
insertion. The arbiter's path is launched at 799 ps and captured at 776 ps,
late arrivals both, which is 23 ps of skew. The capture clock is taken
early, though, 97 ps before its late arrival, and the two branches part
just below the tree's root, so the common path gives back only 27 ps:

.. code-block:: text

      799.2 ^ u_rtx_arb/arriving_order[8]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
     1929.9 ^ u_rtx_arb/u_rtx_skid/out_data[60]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       26.8 1916.7   clock reconvergence pessimism
      -98.9   slack (VIOLATED)

Port paths have no common path to credit. The input delay counts from the
late arrival of the register that the constraints take as the mean, and the
capturing register is timed early. In the first tree an ACK input counted
from 784 ps into a register clocked at 764 ps late and 669 ps early, so
the derates took 95 ps of its budget and skew 20 ps. Which
register becomes that reference moves between trees. The constraints take
the one nearest the mean of early and late arrival, and its late arrival
was 763 ps, 784 ps and 807 ps in three trees of near-equal mean, which
moves every input path by as much.

The slice taps hid a fault of their own. In tree a a slice hung straight
on a tree net with 132 other loads, 147 um away, came at 1,017 ps, and
its output paths missed by 0.289 ns. The balancing of the gates moves a
late gate up the tree, where one step can be a buffer of 35 to 75 ps, so
in tree b an ACK skid entry aimed 27 ps earlier came 78 ps earlier.

Changes
-------

The changes are in ``flow/rcc/post_cts.tcl`` and
``flow/rcc/clock_balance.tcl``:

- Every slice and spine macro hangs on the tree through a tap buffer of
  its own, placed beside the driver of the chosen tree net, so that the
  long wire to the pins loads only that buffer. A tap over 40 um long is
  repeated beside its pins. The macros take the same aim as the slices,
  the registers' mean, instead of the nearest leaf.
- The gates are balanced in two passes. The second only delays the gates
  that the first moved too far up the tree.
- The skew step clocks a gate later when its enable or any of its flops
  misses setup. It holds every gate's flops within 40 ps after the
  registers' mean, 22 ps inside sign-off's 62.5 ps, to leave room for the
  routed tree.
- A flop or latch that lies over 80 um from its clock net's driver gets a
  buffer beside it. Only the scan lockup latch ``scan_lockup5`` of the APB
  clock, 122 um from its leaf buffer, did.

Tree a also clustered the clock gates by tens within 50 um
(``RCC_CTS_MACRO_CLUSTER_SIZE=10 RCC_CTS_MACRO_CLUSTER_DIAMETER=50``). It
took 38 ps off the registers' mean but spread the gated flops over 660 to
800 ps before the skew step, and the setting stays off. A tree built with
``-no_insertion_delay`` put the gates and the free flops on one tree, 150
ps apart, with no root at which the free flops could be delayed together,
and it was stopped before its repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Settings
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing
     - Hold cells
     - Registers at SS (ps)
     - Port-path registers, farthest from the mean (ps)
     - Clock pins over 60 ps at TT
   * - first
     - as run
     - -0.098
     - -7.2
     - 212
     - 5.3%
     - 739 to 956
     - 170, 280 over 62.5
     - 12
   * - a
     - gate clusters, skew within the bound on port paths
     - -0.289
     - -55.7
     - 928
     - 5.7%
     - 672 to 1,017
     - 40
     - not read
   * - b
     - skew within the bound on port paths, slice tap buffers
     - -0.177
     - -9.4
     - 221
     - 5.2%
     - 719 to 812
     - 50
     - not read
   * - c
     - b, and a second balancing pass
     - -0.169
     - -9.2
     - 245
     - 5.2%
     - 727 to 814
     - 45
     - 12
   * - d
     - b, a second pass that only delays, skew for enables and flops within 40 ps of the mean
     - -0.199
     - -9.2
     - 204
     - 5.2%
     - 746 to 817
     - 39
     - 12
   * - e
     - d, macro taps aimed at the mean, a buffer at the far latch
     - -0.199
     - -8.2
     - 173
     - 5.3%
     - 746 to 824
     - 39
     - 7
   * - f
     - e, taps over 40 um repeated beside their pins
     - -0.202
     - -9.3
     - 181
     - 5.2%
     - 745 to 814
     - 35
     - 0

Hold after the tree was +0.006 ns at FF in every tree but a (+0.009 ns).
The registers' column counts the spine macros and slices, which the tree
step's report lists with them. The port-path figure is the largest
distance of a register's mean of early and late arrival from that mean
over all registers, at SS. The clock slew was read at TT on the register,
macro and slice clock pins.

Tree e moved the delay that aims a tap from the pin to the tap buffer, so
the long taps lost the buffer that had stood at their pins, and the macros'
and slices' clock pins saw 61 to 265 ps of slew. Tree f repeats them. In
tree f the slices arrive at 756 to 774 ps and the macros at 759 to 785 ps
against the registers' mean of 776 ps:

.. code-block:: text

   registers             20845 pins, late insertion 745.3 to 814.2 ps (spread 68.9), mean of early and late 727.9 ps
   macros                8 pins, late insertion 755.7 to 785.0 ps (spread 29.2), mean of early and late 724.6 ps

The reference register's late arrival was 784, 763, 807 and 809 ps in
trees b, c, d and f, so the input paths of d and f start 44 to 46 ps
later than c's. Against c's reference, f's worst path would be the
transmit gates' at -0.156 ns. The worst groups of tree f:

.. code-block:: text

   -0.202   6         -0.855    11     11      16%  tx_valid -> u_ingress/g_skid[*].u_tx_skid/g_entry[*].u_gate/u_icg
   -0.120   32        -3.270    11     10      12%  tx_data[*] -> u_ingress/tx_ahead[*][*]
   -0.106   34        -1.927    18     6        6%  ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/g_entry[*].value[*]
   -0.085   4         -0.300    17     6        5%  ack_data[*] -> u_ingress/g_skid[*].u_ack_skid/out_data[*]
   -0.071   24        -0.895    18     10      34%  u_rtx_arb/arriving_order[*] -> u_rtx_arb/u_rtx_skid/out_data[*]

The transmit skids' gates give up the most. The first tree clocked them
three to six buffers later, at the cost of the port bound. Held to it, they
take one buffer, and their enables, eleven levels of steering logic after
``tx_valid``, miss by up to 0.202 ns. That logic is the ingress steering
that run M's trials left to be read in the RTL, and no tree closes it.

Not done
--------

No tree of this run was routed or signed off, and the port-path figures
and the clock slew at TT come from this reading, not from sign-off. Trees
a and b were not read at TT. The insertion stays at about 775 ps. The
trunk from the west-edge clock port and the tree builder's balancing of
gates against free flops set it, and at the 5% derates it costs every port
path about 75 ps at SS. Neither was changed here. A tap that comes late
stays late, since the script only adds delay to an early one. The tree
report's buffer count leaves out the tap buffers and their repeaters.
