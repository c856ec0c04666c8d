RCC integration
===============

The RCC is a hard block of 500.688 x 334.53 um in ASAP7 that keeps the
send-side retransmission contexts of one transport pipeline. A NIC carries
two, one per pipeline, and each one also carries that pipeline's 512-bit
receive bus from its west edge to its east edge through two register stages.
Port formats and registers are in the RCC interface document, and sizes and
budgets are in the RCC specification.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - layout of ``rcc`` with the four slices and all 23 macros merged
   * - LEF
     - abstract with pins, the M9 supply straps as supply pins, and
       blockages on all layers up to M9
   * - Liberty
     - timing model of ``rcc`` for each corner (SS 0.63 V 100 C, TT, FF)
   * - Netlist
     - routed Verilog netlist of ``rcc`` and ``rcc_slice``, with scan
   * - SPEF
     - parasitics of both levels for each corner
   * - SDC
     - constraints for each mode (``func``, ``shift``, ``mbist``)
   * - Scan chain definitions
     - for each chain, its scan-in and scan-out ports, its length and its
       cells in shift order, for both levels
   * - Test access description
     - TAP instructions, segment-select network and MBIST sequence, given in
       the RCC interface document

Timing figures that rest on the SRAM macros are estimates, because the
macros have only a typical timing view.

Status
~~~~~~

Update this table as views are produced. A view marked as not produced must
not be taken from an earlier build. The block is not signed off; its slice
partition is (run rcc_slice-flow-10).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Status
   * - RTL
     - complete for both levels and frozen (see the README's RTL freeze
       section), with one change after the freeze for the crowded ACK
       window's merge rule (design review row L19)
   * - Testbench
     - twelve runs pass at both levels, ``crowded_merge`` among them
       since the change for review row L19. The four-state reset check
       passes
   * - SDC (``func``, ``shift``, ``mbist``)
     - written for both levels; the slice's pass in its whole sign-off run
       (runs/rcc_slice-flow-10.rst); the top's have not run on a routed top
   * - Physical flow
     - the slice runs from synthesis to its routed ECO, GDS and views
       (``make slice-flow``) and is signed off (run rcc_slice-flow-10).
       The top was routed once in detail on the previous RTL (run L,
       runs/rcc-route-2.rst) and ended with 34 routing violations; that
       run's databases are lost. On this RTL the top is placed, its tree
       built and its global route recorded (runs/rcc-grt-m.rst)
   * - Clock tree, routing, ECO
     - slice: done and signed off; top: tree and global route on this
       RTL, no detailed route or ECO
   * - GDS
     - slice: ``make slice-gds``, signed off; top: not produced on this
       RTL
   * - LEF
     - slice: ``make slice-views``; top: ``make top-views``, not run on a
       routed top
   * - Liberty (SS, TT, FF)
     - as for LEF, one corner per OpenROAD session
   * - Netlist
     - slice: routed netlist of ``make slice-gds``; top: not produced
   * - SPEF
     - slice: from ``make slice-gds``; top: not produced
   * - Scan chain definitions
     - ``make scan-definitions`` writes them from the built databases. The
       routed slice of run rcc_slice-flow-10 has four chains of 2,445 and
       2,446 flops, the top's placement on this RTL four of 6,664 and
       6,665 as stitched
   * - Sign-off verdict
     - slice: SIGNOFF PASS (run rcc_slice-flow-10); top: not signed off,
       the open items are listed in ``signoff/pending``

Placement and pins
------------------

The block is placed R0 or MX only, so that its west edge faces the transport
pipeline and its east edge faces DMA. MX swaps the north and south sides. It
uses all routing layers up to M9 over its whole area (signals up to M7, power
on M8 and M9), so chip routing must go around it.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
   * - west, within the central 119.61 um of the edge
     - ``ack_*``, ``tx_*``, ``rtx_*``, ``rxbus_in_*``, ``clk``, ``rst_n``
   * - east, within the central 119.61 um of the edge
     - ``rxbus_out_*``, ``cm_*``
   * - north
     - ``pclk``, ``presetn``, ``apb_*``
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Each budgeted port is registered at its pin inside the block. Your logic must
meet the external delays given under Top port budgets in the RCC
specification, and drive each input with the strength of a
``BUFx2_ASAP7_75t_R`` or more. Each output is timed into a 10 fF load.

The scan ports carry test data only in shift. In functional use and during
MBIST, ``scan_out`` still follows the last flop of each chain, and it changes
only after a falling edge of ``clk``, because every chain ends on a lockup
latch that opens on that edge. In ``func`` and ``mbist`` the block times
``scan_out`` from one falling edge of ``clk`` to the next, with 0.25 ns left
outside. Your logic must not capture ``scan_out`` on a rising edge of ``clk``
in these modes. Route it only to test logic that ignores it outside shift (a
pin multiplexer selected by test mode, or a scan input whose ``scan_en`` is
held at 0), or capture it on a falling edge.

Supply and bumps
----------------

The block has one supply pair, ``VDD`` and ``VSS``, and is fed only from the
bumps above it. The bumps form one array at a 50 um pitch between
neighbouring bumps, whatever their rail, with the two rails in a
checkerboard. That is 77 bumps over the die, 39 on ``VDD`` and 38 on
``VSS``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Array
     - 11 columns by 7 rows
   * - First bump, from the die's lower left corner
     - ``VDD`` at x = 18.08 um, y = 25.635 um
   * - Rail of a bump
     - ``VDD`` where its column and row numbers (from 0) add to an even
       number, ``VSS`` elsewhere
   * - Pad
     - 16 um on M9

The LEF gives the M9 straps as the supply pins. They run north to south in
``VDD`` and ``VSS`` pairs at a 10 um pitch, so each pad covers at least one
whole strap of its own rail. You must place a bump of the right rail on each
site of the table and connect it to the straps of that rail alone.

The block's static IR drop is signed off at 1.9% of the supply for the top
and 0.5% for each slice, at 1.0 times the larger of the functional load and
all MBIST running. The chip's own drop up to the bumps comes on top of that,
within the specification's 3% at 1.25 times that load.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to provide
   * - ``clk``
     - 800 MHz core clock with no more than 40 ps of setup and 10 ps of hold
       uncertainty at the pin, 100 MHz in scan shift
   * - ``pclk``
     - APB clock of up to 100 MHz, asynchronous to ``clk``
   * - ``tck``
     - test clock of up to 25 MHz, asynchronous to ``clk``, may be parked
   * - ``rst_n``
     - active low, asserted asynchronously, released at any time while
       ``clk`` runs
   * - ``presetn``
     - active low, asserted asynchronously, released at any time while
       ``pclk`` runs
   * - ``trst_n``
     - active low, asynchronous, low at power-up. Tie it low in
       functional use when test access is not needed

The block synchronizes the release of ``rst_n`` and ``presetn`` itself. Each
reset may be used alone, with the outcome given under Resets in the RCC interface
document.

Modes
-----

Functional
~~~~~~~~~~

Hold ``test_mode`` and ``scan_en`` at 0. To bring the block up:

#. Assert ``rst_n``, ``presetn`` and ``trst_n`` and start the clocks.
#. Release the three resets.
#. Answer ``cm_restart_req`` from DMA with the restart handshake given in the
   RCC interface document. DMA must raise ``cm_restart_ack`` only after its
   earlier credit pulses have reached the block.
#. Wait until STATUS.init_done reads 1 over APB, or until ``ack_ready`` and
   ``tx_ready`` rise.
#. Write each QP's context line to context memory before its first event,
   then start traffic.

Scan
~~~~

Set ``test_mode`` to 1 and hold ``trst_n`` low. With ``scan_en`` at 1, drive
``clk`` and ``pclk`` in phase from the tester at 100 MHz and shift
``scan_in[7:0]`` and ``scan_out[19:0]``. ``scan_in[3:0]`` loads the same data
into all four slices, and each slice returns its own four outputs, so a
failing slice can be told apart. Set ``scan_en`` to 0 for capture. The reset
synchronizers are bypassed while ``test_mode`` is 1, so ``rst_n`` and
``presetn`` act directly.

MBIST
~~~~~

Hold ``test_mode`` at 0, run ``clk`` at 800 MHz and drive the TAP at up to
25 MHz with the sequence given under Running MBIST in the RCC interface document.
Traffic stops while any controller runs, and cached contexts are lost, so
software must set the QPs up again afterwards. The two RCCs of a NIC can be
chained from ``tdo`` to ``tdi``, each adding 4 bits to the instruction path.

Scan chains and memory test
---------------------------

The RCC has full scan with 20 chains. Each slice has four chains, whose inputs
are broadcast from ``scan_in[3:0]`` to all four slices and whose outputs stay
separate, so that a failing copy can be identified. The top has four chains of
its own on ``scan_in[7:4]`` and ``scan_out[19:16]``. The TAP domain and the
reset synchronizers are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Flops per chain
     - Clocks
   * - ``u_slice``\ *k*\ ``/chain``\ *c* (k, c = 0 to 3)
     - ``scan_in[c]``
     - ``scan_out[4k+c]``
     - 2,248
     - ``clk``
   * - ``chain4`` to ``chain7``
     - ``scan_in[4]`` to ``scan_in[7]``
     - ``scan_out[16]`` to ``scan_out[19]``
     - 4,197 or 4,198
     - ``clk``, and ``pclk`` in ``chain5`` and ``chain6``

The lengths above were traced from the placed databases (slice after clock
tree synthesis, top after detailed placement), not from routed ones. The definitions of record are generated from the database, not
kept in the repository, because they list every flop. Run ``make
scan-definitions`` and take ``build/checks/rcc/scan_chains.txt``. For each
chain it gives the chain name, scan-in and scan-out ports, length, clocks and
inversion, and then every cell in shift order from scan in, with its cell
type, its clock port and whether it is a flop or a lockup latch.

To shift, hold ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and ``presetn``
at 1 and ``trst_n`` at 0, and drive ``clk``, ``pclk`` and ``tck`` in phase at
up to 100 MHz. The clock gates are held open by ``scan_en``. Every chain ends
on a ``DLLx*`` lockup latch, which passes the last flop's value while the
clock is low, so you should strobe ``scan_out`` late in the cycle, before the
next rising edge. A bit driven on ``scan_in`` before a rising edge appears on
``scan_out`` before the rising edge that follows *length* clocks later. The
scan flops (``SDFH``) have only an inverted output, so a chain with an odd
count of flops inverts the data. The definitions give this as ``inverting 1``.
Lockup latches add no shift cycle.

MBIST is run through the TAP with the sequence given in the RCC interface
document (Test access, Running MBIST). A flat simulation of placed netlists
(slice after clock tree synthesis, top after placement, both from the RTL
before the boundary extension was added) read pass for all 23 macros 7,521
core cycles after the TAP reset, against a limit of 50,000. The figure rests
on the macros' behavioural models, and the routed netlists have not been
simulated yet.

Project checks
~~~~~~~~~~~~~~

The ``signoff`` command does not measure the items below, so the project
checks them itself with ``make checks``. Each target reads the routed
databases by default and fails when an input is missing. ``make checks-bad``
runs each check on a bad input from ``tests/cases/``, and every one of those
runs must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
   * - ``check-scan-shift``
     - a random pattern through every chain of the flat netlist, slices as
       instantiated in the top (Verilator, cells modelled from the kit's
       Liberty)
     - every bit after exactly the chain's length
   * - ``check-scan-chains``
     - every scan flop on a chain, balance, lockup latches, chain ends, the
       slice chains' ports at the top
     - within 5% per level, a lockup latch at each slice chain's end and at
       each clock change, no chain ending on a synchronizer's first stage
   * - ``check-cell-mix``
     - SLVT share of cells and hold cell share of cell area, per level
     - at most 32% and under 10%
   * - ``check-cell-count``
     - cells as placed, per level and for the top's own cells with four
       slices
     - each level within 10% of its size limit (24,000 per slice, 16,000
       for the top), and the total within 10% of 112,000
   * - ``check-ir-drop``
     - static drop of each level from its sign-off run, and of both
       levels together
     - slice 0.5%, top 1.9%, together 2.4%
   * - ``check-flat-timing``
     - setup and hold across the hierarchy, every mode at every corner,
       from both levels' final netlists and parasitics
     - no negative slack
   * - ``check-mbist``
     - MBIST of every macro from the TAP on the flat netlist
     - all 23 pass within 50,000 core cycles
