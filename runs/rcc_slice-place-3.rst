Slice placement, third run
==========================

The slice ran from synthesis through placement and the repair after it
(``make slice-place FLOW_CORES=8``, ORFS, slow and fast corners loaded) on the
RTL of the second run, which again gave 52,711 standard cells at synthesis.
The core is now 229.392 um by 104.220 um, widened for that netlist, so the
floorplan starts at 53.3% and the synthesized logic places more loosely.

Results
-------

Figures come from ``scripts/report_stage.tcl`` in the functional mode
(``rcc_slice_func.sdc``) with wires estimated from the placement and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2, detailed placement
     - Run 3, detailed placement
     - Run 3, after repair
   * - Standard cells
     - 50,491
     - 52,102
     - 52,100
   * - Cell area (um2)
     - 7,359
     - 7,455
     - 7,457
   * - Utilization (cells, taps and macros)
     - 57.3%
     - 56.6%
     - 56.6%
   * - SLVT share of cells
     - 17.1%
     - 16.5%
     - 16.6%
   * - Setup WNS, slow (ns)
     - -0.526
     - -0.106
     - -0.008
   * - Setup TNS, slow (ns)
     - -710.5
     - -37.97
     - -0.092
   * - Failing endpoints
     - 2,385
     - 1,099
     - 26
   * - Hold WNS, fast, ideal clocks (ns)
     - +0.001
     - -0.002
     - +0.009

The wide fan-out of the S3 forwarding select that ended the second run's worst
path is placed well this time and does not appear among the worst paths at
placement. Routability-driven placement again stopped short of its target
(``GPL-0089``), at a weighted congestion of 2.716.

Repair after placement
----------------------

The stock repair step (``repair_timing -repair_tns 100``) finished in
117 seconds on 1,099 endpoints, where the second run's 2,385 endpoints
stalled it for 11 minutes without a progress line. The whole step, with its
detailed placement, took 5 minutes:

.. code-block:: text

   [INFO RSZ-0094] Found 1099 endpoints with setup violations.
       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -105.914 | -11717.1 | -37968.5 | 1099 | u_req_credit/count\[3\]$_SDFF_PN0_/D
    final |  5 | 81 |  2 | 0 | 10 | +0.0% |    0.548 |  -9450.0 |      0.0 |    0 | u_req_credit/count\[3\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 81 instances: 31 up, 0 up match, 0 down, 50 VT

Legalization then lost 8 ps, which the repair after the clock tree takes back.
So the share stays at 100% and no setup margin is given here.

The tree step reads ``3_place.odb``, which ORFS copies from the detailed
placement before the repair. The second run's repair would therefore never
have reached the clock tree. ``make slice-place`` now puts the repaired
database in its place, keeping the repaired file's time so that the copy
alone rebuilds nothing after it.

Worst paths before repair
-------------------------

The ten worst distinct path groups after detailed placement, by start and end
register with bit indices folded. Levels count the cells after the launching
flop, fan-out is the largest on the path, and wire is the share of the data
path's delay spent in wires.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Failing
     - Levels
     - Fan-out
     - Wire
     - Start
     - End
   * - -0.106
     - 4
     - 31
     - 6
     - 1%
     - ``u_window/clear``
     - ``u_req_credit/count``
   * - -0.091
     - 4
     - 33
     - 11
     - 2%
     - ``sweep_pointer``
     - ``u_mem_credit/count``
   * - -0.077
     - 3
     - 29
     - 25
     - 2%
     - ``sweep_pointer``
     - ``op0``
   * - -0.069
     - 5
     - 31
     - 17
     - 2%
     - ``sweep_pointer``
     - ``u_window/valid``
   * - -0.069
     - 4
     - 31
     - 25
     - 2%
     - ``sweep_pointer``
     - ``u_miss_credit/count``
   * - -0.066
     - 14
     - 27
     - 35
     - 4%
     - ``u_window/clear``
     - ``u_ack_fifo/out_data``
   * - -0.065
     - 425
     - 27
     - 21
     - 4%
     - ``u_window/clear``
     - ``u_tx_fifo/entry``
   * - -0.065
     - 2
     - 30
     - 35
     - 4%
     - ``sweep_pointer``
     - ``u_ack_fifo/count``
   * - -0.065
     - 1
     - 29
     - 22
     - 2%
     - ``u_window/clear``
     - ``op0``
   * - -0.058
     - 51
     - 31
     - 35
     - 4%
     - ``sweep_pointer``
     - ``u_ack_fifo/held``

Every group is logic depth, not wire: 27 to 33 cells in 1.25 ns with at most
4% of the delay in wires and fan-outs of 35 at most. They all run through the
S0 choice of operation, from the window's clear bits and the sweep pointer
through the credit reservation into the credit counters, the chosen operation
(``op0``) and the input FIFOs' pops. Sizing closes them here with no margin,
and only the RTL can shorten them, for example by registering the sweep's
candidate and the window's ready ahead of S0.

Run times
---------

=============================  ==========================
Step                           Time
=============================  ==========================
Synthesis                      2.5 min
Floorplan with sizing          2 min
Global placement               6 min
Resizing                       3 min
Detailed placement             4 min
Repair after placement         5 min
=============================  ==========================

Not run or not checked
----------------------

The floorplan check was not run on this placement. Figures at placement use
ideal clocks and estimated wires. The clock tree and everything after it are
recorded in the clock tree run of the slice.
