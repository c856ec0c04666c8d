Slice runs 15 and 16: this RTL routed, sign-off of its slack, hold and clock slew
==================================================================================

Both runs build the slice on the RTL of commit d1c7fc2, whose slice has no
``fill_skip`` port (694 signal pins). Every stage ran at eight threads, as
``make slice-flow`` runs it (``FLOW_CORES`` 8): ``make slice-place``,
``slice-cts``, ``slice-grt``, ``slice-route``, ``slice-eco``, ``slice-gds``
and ``slice-views``. Flow figures rest on the macros' typical-only views
and are estimates.

Run 15 had the delay cells on scan inputs after the global route's hold
repair and the clock slew pass of the routed ECO. Run 16 starts from run
15's clock tree (placement and tree are the same stages and settings) with
the global route of commit 0c988de: the delay cells go in before the
repairs, and a net of more than 40 loads whose loads span more than 100 um
is split whatever its slew.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run 15
     - Run 16
   * - Placed and repaired: setup WNS (ns)
     - -0.003 (``scan_lockup3`` to ``scan_out[3]``)
     - the same placement
   * - Clock tree: setup WNS (ns), hold WNS at FF (ns)
     - +0.012, +0.010
     - the same tree
   * - Clock tree: register insertion at SS (ps), spread
     - 380.5 to 492.8, 112.3
     - the same tree
   * - Global route: nets split
     - 37
     - 39 (the forwarding select ``_04418_``, 44 loads over 128.4 um, and
       ``drain_index[0]``, 41 loads over 110.0 um, by their span)
   * - Global route: delay cells on scan inputs under 20 ps
     - 2,002 (after the repairs)
     - 2,201 (before the repairs)
   * - Global route: setup WNS (ns), failing endpoints
     - -0.029, 113
     - +0.019, 0
   * - Global route: hold WNS at FF (ns)
     - +0.008
     - +0.009
   * - Global route: cells (taps, fill and macros not counted), hold cells
     - 63,691, 6.3% of cell area
     - 63,704, 6.2% of cell area
   * - Global route: overflow
     - none
     - none
   * - Detailed route: violations after each iteration
     - 20,888, 3,349, 2,744, 75, 5, 5, 0
     - 20,880, 3,293, 2,674, 100, 21, 20, 20, 0
   * - Detailed route: wire (um), vias, minutes
     - 479,777, 691,928, 44
     - 479,643, 691,810, 54
   * - Routed ECO, clock slew pass at TT: leaf buffers moved to LVT
     - 2 (worst pin 55.2 ps before)
     - 1 (worst pin 55.4 ps before)
   * - Routed ECO: setup WNS before and after (ps), swaps
     - -79.3 to -22.6, 1,235
     - -42.9 to +26.9, 743
   * - Routed ECO: hold WNS (ps)
     - +1.0
     - +5.3
   * - Final, extracted: setup WNS (ns), hold WNS at FF (ns)
     - -0.023, +0.001
     - +0.027, +0.005
   * - Final: cell area (um2), SLVT share of cells
     - 8,932.4, 17.4%
     - 8,926.2, 16.9%
   * - Final: register insertion at SS (ps), spread
     - not recorded here
     - 353.5 to 465.9, 112.4

Run 15's worst paths all started at ``forward3[1]``, whose inverter drove
the forwarding select (net ``_04418_``), 44 loads over 128 um. In an
OpenSTA session on the final stage's own extraction (``6_final.spef``, SS),
110.8 ps of wire lay between that inverter and a placement buffer 89 um
away, with 334.5 ps of slew at that buffer's input, and sign-off read up to
352 ps at SS on three placement buffers of the same net. The global routes
had put the net at 186 ps, under the split rule's 200 ps (run 16's split
line, on the same placement and global route). Run 16's span rule splits that net,
and its worst paths run from ``forward3[14]`` to the credit counters at
+0.027 ns.

Sign-off of run 15
------------------

``signoff run signoff/rcc_slice.toml --only clocks,slack,electrical`` on a
copy of run 15's databases:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 3 pins over; worst place7846/A 0.3523 ns (at most 0.32), place7857/A 0.3465 ns (at most 0.32)
   FAIL  slack        61 of 63 items passed
           fail setup/func/SS: -0.022628 ns (at least 0), forward3[1]$_SDFF_PP0_/QN to op0[7]$_SDFF_PN0_/D; 22 of 20440 endpoints miss
   PASS  clocks       15 of 15 items passed
   figures: period_ns=1.25 setup_slack_ns=-0.022628 hold_slack_ns=0.001041

Its clocks check read 54.596 ps at TT (at most 60) on the write buffer's
clock pins, after the ECO's clock slew pass had moved two leaf buffers to
LVT; the pass's own extraction at TT had read 55.2 ps before the swaps.

Picture
-------

The routed slice of run 16 (``make slice-image LEVEL_IMAGE_STAGE=6_final``):

.. image:: rcc_slice-route-16.png

Sign-off of run 16
------------------

The whole sign-off run on run 16's databases, as ``make signoff-run``
starts it, with ``--record``:

.. code-block:: text

   signoff run signoff/rcc_slice.toml -j 8 --record --out build/signoff/rcc_slice

It took 30 minutes beside a flow and ended:

.. code-block:: text

   OPEN  size         1 of 2 items passed, 56 s
           fail cells: 52623 cells (at most 36000), buffers and ties aside; 24000 planned
   SIGNOFF OPEN rcc_slice (not signed off): 26 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed: among them structure (no unread input outside
the listed ones), slack in every mode and corner, clocks, electrical, IR
drop, DRC (on 55 of the die's 275 windows, as the command draws them, with
no marker outside the 15 rules that stock blocks break too), LVS,
equivalence, the RTL check, gate-level simulation, coverage and the
mutants. The figures, now in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 14 (RTL of 2e8fde0)
     - Run 16
   * - Setup WNS, func, SS (ns)
     - +0.032
     - +0.027
   * - Hold WNS, func, FF (ns)
     - +0.005
     - +0.005
   * - Clock slew at the register pins, TT (ps)
     - not recorded here
     - 53.6 (at most 60)
   * - Port register spread from the mean, SS (ns)
     - not recorded here
     - 0.023 (at most 0.0625)
   * - Static IR drop, worst rail
     - 0.257% (1.8 mV)
     - 0.229% (1.6 mV, VSS)
   * - Power (mW, estimate, workload at TT)
     - 45.3
     - 44.3
   * - Cell area (um2), die and core area (um2)
     - 10,024, 27,681, 26,890
     - 8,926, 26,287, 25,528
   * - Cells, buffers and ties aside
     - 60,517
     - 52,623
   * - Mutants caught, all and control
     - 28 of 30, 15 of 20
     - 26 of 30, 16 of 20

The bench figures of the run are the RTL's: the workload takes 1,000 ACK
and 999 transmit events per 1,000 cycles at 94% hits, which the top's
goals judge (``signoff/pending``).
