Whole sign-off run of the routed top (run M)
============================================

The routed top of run M (runs/rcc-route-m.rst: run M's own tree, routed
to no violation, filled and streamed with the slices' GDS of run
rcc_slice-flow-10) went through one whole sign-off run in the ``func``,
``shift`` and ``mbist`` modes, at SS, TT and FF:

.. code-block:: text

   make top-slice-cell
   signoff run signoff/rcc.toml -j 10 --record --out build/signoff/rcc

Two changes came first, each from a check on this database:

- ``make top-slice-cell`` (``flow/rcc/slice_cell.tcl``) moved the four
  slices to a cell read from the routed slice's LEF. Run M was
  floorplanned on the views of the slice's repaired placement, and its
  database kept that cell, whose obstructions on the threshold layers and
  M1 to M6 ended 105.323 um up the slice against the routed LEF's 105.665
  um; sign-off's macro check failed on those 12 items. The script stops
  unless size, class, origin and every pin shape agree, moves the slices,
  and checks that instances, places, orientations, pins on nets, wired
  nets and the 473 module instances are unchanged. A first version read
  the design back from its DEF on the routed LEF; that dropped the module
  hierarchy, and the project's scan chain check then failed its
  ``lockup_latches`` item (``0 synchronizers known``), so the whole run
  started on it was stopped after 5 minutes.
- The shift mode cuts the hold check of the functional crossings (pclk and
  tck into clk and back) at the D pins of the receiving clock's flops
  (``flow/sdc/rcc_constraints.tcl``, with its reason). A session of its
  own on this database, with sign-off's SS extraction, found 43 of
  shift's 128 hold misses at SS on such paths, worst -0.568 ns (the
  configuration snapshot into its clk registers, and the TAP's MBIST
  start bits into their synchronizers); with the cut, 85 endpoints miss
  by at most 31 ps, all within clk. The run started before this change was
  stopped after 10 minutes. The chains' own crossings pass lockup latches
  into scan inputs and keep their checks.

The run took 146 minutes. Flow figures rest on the macros'
typical-only views and are estimates.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL rcc (not signed off): 20 passed; failed: macros, ir, clocks; open: mutants, size, rtl, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Items passed
     - Note
   * - ``lock``
     - PASS
     - 2 of 2
     - 
   * - ``design``
     - PASS
     - 14 of 14
     - 
   * - ``bench``
     - PASS
     - 17 of 17
     - 
   * - ``coverage``
     - PASS
     - 4 of 4
     - 
   * - ``mutants``
     - OPEN
     - 1 of 2
     - 23 of 30 caught (rcc:mutants)
   * - ``gatesim``
     - PASS
     - 24 of 24
     - 
   * - ``size``
     - OPEN
     - 1 of 2
     - 116,847 own cells (rcc:size)
   * - ``equiv``
     - PASS
     - 6 of 6
     - 
   * - ``rtl``
     - OPEN
     - 5 of 6
     - u_mbist.mbist_en (rcc:rtl)
   * - ``structure``
     - PASS
     - 7 of 7
     - 
   * - ``crossings``
     - PASS
     - 16 of 16
     - 
   * - ``frozen``
     - N/A
     - -
     - nothing frozen
   * - ``placement``
     - PASS
     - 4 of 4
     - 
   * - ``macros``
     - FAIL
     - 15 of 16
     - its one failed item is the pending row rcc:macros, with nothing left failing under it; the row is removed
   * - ``grid``
     - PASS
     - 7 of 7
     - 
   * - ``routing``
     - PASS
     - 6 of 6
     - 0 opens of 168,847 nets, 0 shorts, 0 rule violations
   * - ``antenna``
     - N/A
     - -
     - the kit has no antenna rules
   * - ``power``
     - PASS
     - 5 of 5
     - 
   * - ``ir``
     - FAIL
     - 1 of 2
     - VSS 9.33% against 1.9% (rcc:ir, listed after the run)
   * - ``drc``
     - PASS
     - 3 of 3
     - 0 violations on 347 of the die's 1,734 windows, 409,697 markers of 18 rules that stock blocks break too not judged
   * - ``lvs``
     - PASS
     - 7 of 7
     - traced from the GDS's metal to the cells' pins; no LVS deck in the kit
   * - ``corners``
     - PASS
     - 14 of 14
     - 
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 
   * - ``slack``
     - OPEN
     - 50 of 63
     - setup at SS and TT, hold at every corner (rcc:slack)
   * - ``clocks``
     - FAIL
     - 24 of 33
     - port register spread and clock pin slew (rcc:clocks, listed after the run)
   * - ``electrical``
     - OPEN
     - 1 of 19
     - slew and capacitance at every corner (rcc:electrical)
   * - ``sdc``
     - PASS
     - 34 of 34
     - 
   * - ``constrained``
     - PASS
     - 26 of 26
     - 
   * - ``exceptions``
     - PASS
     - 3 of 3
     - 
   * - ``rebuilt``
     - N/A
     - -
     - no view listed
   * - ``levels``
     - PASS
     - 1 of 1
     - 
   * - ``goals``
     - OPEN
     - 4 of 5
     - 998 ACK events per 1,000 cycles (rcc:goals)
   * - ``faults``
     - N/A
     - -
     - none listed
   * - ``record``
     - N/A
     - -
     - 18 figures written to runs/signoff.csv, not compared

Misses and their causes
-----------------------

Each miss stands in ``signoff/pending`` with its figure; the causes below
come from the run's reports and from sessions of their own on its
database.

- ``slack`` (``rcc:slack``): setup at SS misses by 0.491 ns in every mode
  (6,925 of 55,391 endpoints, 877.9 ns in all), at TT by 0.049 ns (30).
  The worst path is the retransmit skid's 25-level enable into its clock
  gate; run M's tree clocks the clock gates 95 to 185 ps ahead of their
  flops (runs/rcc-cts-m.rst). Hold misses by 31 ps at SS (85 endpoints),
  25 ps at TT (103) and 26 ps at FF (445), alike in all three modes: the
  slices' memory data into the inbox, the transmit skids' ready into their
  data, and at SS 7 scan inputs between neighbouring flops (the worst,
  3.7 ps, between flops whose clocks arrive 111 ps apart).
- ``electrical`` (``rcc:electrical``): 6,616 pins over the slew limit of
  0.32 ns at SS (1,059 at TT, 711 at FF), 7 over their capacitance limit
  at SS (11 at FF). Read from sign-off's slew report and the database:
  4,238 of the SS misses are scan enable pins behind 153 of the 576 scan
  enable buffers (BUFx4, 48 loads each, grouped by instance name before
  placement), and 2,378 lie on 784 functional nets of fanout 7 to 11. No
  design repair runs after the tree or the global route in this flow.
- ``clocks`` (``rcc:clocks``): registers on port paths spread by up to
  0.167 ns from their mean at SS (1,076 of 4,110 over the 62.5 ps bound;
  269 at TT, 1 at FF), worst the lockup latch ``scan_lockup7`` at 1.02 ns
  against a mean of 0.852 ns; and 31 register clock pins over 60 ps of
  slew at TT, worst 167 ps, on five tree nets (three of them in the
  retransmit arbiter's gated clock, ``u_rtx_arb/g_input[1].gclk``, whose
  level-3 buffers drive long wires).
- ``ir`` (``rcc:ir``): VSS drops by 9.33% (65.3 mV) against 1.9%, all on
  the spine's first row at y = 108.0 um over the south slices (451
  instances over 13.3 mV, across the row's width); VDD drops by at most
  7.5 mV. The core grid's M5 straps of VSS start at y = 108.517 um (read
  from the database), above that row's VSS rail, so no strap reaches the
  rail over the south slices.
- ``rtl`` (``rcc:rtl``): 1 of 26,889 registers' next states is not shown
  equal to the RTL, ``u_mbist.mbist_en``, whose flop synthesis recoded.
  The packing of arrays that broke 9,665 registers of run K's netlist is
  gone.
- ``size`` (``rcc:size``): 116,850 own cells, buffers and ties aside,
  against at most 48,000.
- ``mutants`` (``rcc:mutants``): 23 of 30 caught (1 proved equivalent, 1
  set aside), against 26; the survivors are those of the row.
- ``goals`` (``rcc:goals``): 998 ACK events per 1,000 cycles in
  sign-off's simulation (seed 1), against at least 1,000; cause as in the
  row.

Every other group that judges something passed on the routed top,
each for the first time on a routed top of this RTL as part of one
whole run: lock, design, bench (17 of 17), coverage (lines 99.4%,
branches 98.3%), gatesim (24 of 24, on the final netlist), equiv,
structure, crossings, placement, grid, routing, power, drc, lvs,
corners, parasitics, sdc, constrained, exceptions and levels (the
slice's whole run of rcc_slice-flow-10 on this GDS and RTL). The three
groups that failed, failed only on items now listed: sign-off counts a
miss that has no pending row as a failure, and ``ir`` and ``clocks`` had
never run on a routed top before.

Figures of the run, from its ``report.json`` (also in
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist (ns); shift
     - -0.491; +0.038
   * - Setup slack, TT and FF, func (ns)
     - -0.049; +0.074
   * - Hold slack, SS, TT, FF, every mode (ns)
     - -0.031, -0.025, -0.026
   * - Clock latency, clk, SS (ns); clock skew; port skew
     - 0.852; 0.277; 0.167
   * - Routed wire (um), vias
     - 2,092,867; 2,232,954
   * - Router violations; DRC deck violations
     - 0; 0 (347 of 1,734 windows)
   * - Power (mW), of it in the macros and slices
     - 230.5; 193.7 (estimate: typical-only macro views, each slice at
       its own run's 44.66 mW)
   * - Static IR drop, worst rail
     - 9.33% (65.3 mV, VSS), estimate
   * - Timed endpoints; exceptions; endpoints under exceptions
     - 168,763; 19; 1,161
   * - Synthesized cells; own logic cells; placed cells
     - 130,820; 116,847; 168,519
   * - Line and branch coverage
     - 99.4%, 98.3%

About 16 minutes into the run, a pattern that stopped the project's own
MBIST simulation build also stopped whatever Verilator build was running
then. The mutant check was running at the time; its result (23 of 30, the
same survivors) matches the earlier runs', and no check of this run
reports a crash.

With the rows for ``ir`` and ``clocks`` added and the macro row removed, a
run of those three groups alone (``signoff run signoff/rcc.toml --only
macros,ir,clocks -j 10``) ended SIGNOFF PARTIAL: macros PASS (15 of 15),
ir and clocks OPEN, each miss on its row.

The project's own checks on the routed top
------------------------------------------

Run from ``make`` on the same database and this run's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan-chains``
     - pass: slice 4 chains of 2,445 to 2,446 flops (0.04%), 4 lockup
       latches; top 4 chains of 6,664 to 6,665 flops (0.02%), 6 lockup
       latches (the farthest 330.4 um from the flop before it), 37
       synchronizers known, no chain ending on a first stage; the 16
       slice chains reach their own scan outputs
   * - ``make check-scan-shift`` (flat routed netlists, slices as
       instantiated)
     - pass: all 20 chains shift 256 bits through (6,921 cycles)
   * - ``make check-mbist`` (flat routed netlists, from the TAP)
     - pass: all 23 macros read pass, 7,521 core cycles from TAP reset
       (limit 50,000)
   * - ``make check-cell-mix``
     - pass: SLVT 19.0% of the top's cells (18.8% in the slice); hold
       cells 6.05% of the top's cell area (4.73% in the slice)
   * - ``make check-cell-count``
     - fail: 168,519 cells as placed at the top, 63,134 per slice, 421,055
       in all against about 112,000 (``rcc:size``)
   * - ``make check-flat-timing`` (both levels' netlists and extraction,
       one session per mode and corner)
     - fail in every mode: see below
   * - ``make check-ir-drop``
     - fail: the top's VSS at 9.327% against its share of
       1.9%, and the levels together at 9.582% against 2.4%; the slice
       passes at 0.255% against 0.5%

Flat timing, each mode at each corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func, mbist
     - SS
     - -0.520
     - -1,342.9
     - -0.059
     - -10.3
   * - func, mbist
     - TT
     - -0.157
     - -125.6
     - -0.048
     - -8.6
   * - func, mbist
     - FF
     - +0.045
     - 0
     - -0.039
     - -10.5
   * - shift
     - SS
     - +0.038
     - 0
     - -0.043
     - -0.3
   * - shift
     - TT
     - +0.198
     - 0
     - -0.029
     - -0.3
   * - shift
     - FF
     - +0.291
     - 0
     - -0.019
     - -0.4

Flat timing reads worse than sign-off's, which times the slices by their
Liberty views: setup at SS -0.520 against -0.491 ns, hold -0.059 ns at SS
against -0.031 ns. Its first start found none of sign-off's extraction
files, which are named after the kit's corners (SS, TT, FF), and at FF the
kit's two SIMPLE releases; ``scripts/flat_timing.tcl`` now reads both as
the flow does, and ``make check-flat-timing-bad`` still fails as expected.

The hand-off views were written from this database with ``make top-views
FLOW_CORES=2`` (11 minutes): the abstract LEF, a Liberty view for each
corner, each in a session of its own, the netlist, its extraction, the
GDS and the constraints of each mode. Their clk insertion in the slow
view is 391 to 967 ps.

What this run does not show
---------------------------

The tree of this database is run M's, built before the tree rework of
runs/rcc-cts-m.rst, so its slack is not the flow's present best; that
tree has not been routed in detail. The electrical, clock and IR misses
each need a new floorplan or route: the grid's reach to the spine's first
row, a scan enable tree built by placement, a design repair after the
tree, and the tree's port registers brought within the bound.
