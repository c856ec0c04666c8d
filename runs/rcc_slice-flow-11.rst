Slice run 11: the repaired RTL on the new outline
=================================================

Run 11 built the slice from synthesis on the RTL with the design repairs
(README, RTL freeze and outline) on the outline widened for them, with one
flow change against run 10: the slice's hook after global routing now
sizes cells and swaps thresholds on the paths that miss setup, with a
margin of 20 ps, before it repairs hold (``flow/rcc_slice/post_global_route.tcl``).

Commands, on the tree of commit 725cf77:

.. code-block:: text

   make slice-place FLOW_CORES=6
   make slice-cts FLOW_CORES=6
   make slice-grt FLOW_CORES=8
   make slice-route FLOW_CORES=12
   make slice-eco slice-gds slice-views FLOW_CORES=12

Flow figures rest on the macros' typical-only views and are estimates.

Global route
------------

Synthesis, placement and the tree gave the same figures as the trial of
runs/rcc-repairs.rst (placement -0.005 ns, tree -0.034 ns with 654
endpoints failing). Without setup repair on the global routes, that trial
read -0.162 ns at global route. Its worst path ran from the extension's
valid flags through the window's start select into the S4 boundary result,
and the global routes had left its drivers small for their wires:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time   Description
     11   16.835  108.6   66.7   515.8  u_extend/place7419/Y (BUFx2_ASAP7_75t_L)
     16   26.836  151.4   85.1   605.2  u_extend/_5193_/Y (AO21x2_ASAP7_75t_SL)
     51   68.229   67.9   77.0   790.1  u_extend/load_slew15678/Y (BUFx24_ASAP7_75t_R)
      4    9.624  113.9   94.1   996.1  u_extend/_5488_/Y (OR3x1_ASAP7_75t_R)

Sizing and threshold swaps only, with no new buffers and outside an
incremental route, cost no rerouting until the legalization that follows.
On the global routes of this run:

.. list-table::
   :header-rows: 1

   * - Figure (func, global route estimate)
     - Without setup repair (trial)
     - Run 11
   * - Setup WNS at SS (ns)
     - -0.162
     - -0.057
   * - Setup TNS at SS (ns)
     - -37.8
     - -19.1
   * - Endpoints failing setup
     - 1,167
     - 692
   * - Hold WNS at FF (ns)
     - +0.004
     - +0.004
   * - Cells
     - 69,586
     - 69,592
   * - Overflow
     - none
     - none

The repair resized 749 cells (538 up, 211 to a faster threshold) and took
about 48 minutes at eight threads. The worst group left is the timer
compare into the evicted-armed copy of every line (512 endpoints at
-0.057 ns), whose late armed value fans out to all 512 bits:

.. code-block:: text

   slack_ns failing   tns_ns    levels fanout wire  start -> end
   -0.057   512       -16.603   22     74      10%  time_now[*] -> u_replace/armed[*][*]
   -0.032   1         -0.032    23     4        5%  time_now[*] -> u_replace/sweep_armed
   -0.031   17        -0.311    22     7        5%  time_now[*] -> result_ctx4[*]
   -0.028   46        -0.848    26     18       3%  result_ctx4[*] -> u_ack_fifo/out_data[*]

A register stage on the armed write, with the held write forwarded to the
two readers, passed the slice bench, but global placement of that netlist
diverged twice (GPL-0307 in the tag macro's collar region, at the stock
step coefficient and at 1.03), so it was not kept.

Detailed route and ECO
----------------------

The detailed route ended with no violation after eight passes (28,256,
5,618, 4,616, 184, 23, 2, 2, 0) in 55 minutes at twelve threads, peak
28.6 GB, with 818,829 vias.

The routed ECO (threshold swaps only, func constraints, setup margin 30 ps)
read the extracted slice and ended short of setup:

.. code-block:: text

   ECO as routed              setup WNS    -76.6 ps, 1042 failing, TNS  -22829.5 ps, hold WNS   -3.8 ps,    3 failing
   ECO after setup pass 1     setup WNS    -61.8 ps,  531 failing, TNS  -15312.8 ps, hold WNS   -3.8 ps,    3 failing
   ECO after setup pass 5     setup WNS    -62.0 ps,  524 failing, TNS  -14561.3 ps, hold WNS   -3.8 ps,    3 failing
   ECO after hold pass 3      setup WNS    -62.0 ps,  524 failing, TNS  -14561.3 ps, hold WNS    2.9 ps,    0 failing
   ECO wrote 1699 swaps

After the first pass the cells on the failing paths are at SLVT already, so
later passes found almost nothing to swap. The miss that is left is mostly
the armed-copy group above, which no threshold swap can close: it needs the
register stage on the armed write, and with it a global placement that
converges.

Sign-off
--------

The whole run (``signoff run signoff/rcc_slice.toml -j 8 --record``, 28
minutes) ended:

.. code-block:: text

   SIGNOFF FAIL rcc_slice (not signed off): 23 passed; failed: structure, slack, electrical; open: size

.. code-block:: text

   fail setup/func/SS: -0.065274 ns (at least 0), time_now[0] to u_replace/armed[19][2]$_SDFFCE_PN0P_/D; 527 of 20701 endpoints miss, by 16.22 ns in all
   fail slew/func/SS: 39 pins over; worst u_extend/_6265_/A2 0.3501 ns (at most 0.32), u_extend/_6520_/B1 0.3499 ns (at most 0.32)
   fail slew/func/FF: 51 pins over; worst u_extend/_6265_/A2 0.3896 ns (at most 0.32), u_extend/_6520_/B1 0.3894 ns (at most 0.32)
   fail listed: 1 [[allow]] names that match no finding: unread_input ack_in_data[58]

The structure miss came from the configuration. Bit 58 of an ACK-port
event, the sent flag of the design repairs, is now read, and the allow list
still named it as unread. With the entry removed, ``--only structure`` passes.
The slack and slew misses stand in ``signoff/pending`` (``rcc_slice:slack``,
``rcc_slice:electrical``). A second run of only those four checks on the
same databases (``signoff run signoff/rcc_slice.toml --only
slack,electrical,structure,size -j 6 --out build/signoff/pending-slice``)
ended with structure passed and slack, electrical and size open. The whole
run was not repeated after the fix, so no OPEN verdict of a whole run is on
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS, func and mbist (ns)
     - -0.065 (527 endpoints)
   * - Hold slack, FF (ns)
     - +0.003
   * - Static IR drop, worst rail
     - 0.229% (1.6 mV, VSS), estimate
   * - Power (mW)
     - 45.7 (estimate, typical-only macro views)
   * - Routed wire (um)
     - 572,031
   * - Line coverage
     - 99.4%
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
   * - Cells: synthesized (sign-off's count), placed
     - 64,735; 69,592

DRC, LVS (as far as the kit allows), routing, placement, grid, crossings,
equivalence, gate-level simulation, power and IR passed. The top has not
been built on these views. The project's own checks (scan chains and
shift, cell mix, flat timing, MBIST on the netlist) were not run on this
slice.
