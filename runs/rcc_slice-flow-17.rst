Slice run 17: the slice RTL of the sixth set of changes, placed and routed
==========================================================================

Run 17 builds the slice from synthesis on the RTL of commit 323f50c: the
due list's rewind bit, the write buffer room rule with merge flags and
pending entries, and the coalescing window's sent record and covered-ACK
drop. This commit's slice RTL adds only the window's age count, so the run
is not of this commit's RTL. Every stage ran at eight threads
(``FLOW_CORES`` 8) through ``make slice-place``, ``slice-cts``,
``slice-grt``, ``slice-route`` and ``slice-eco``, with the flow of commit
bf0e608. No GDS, views or sign-off run were made from it. Flow figures
rest on the macros' typical-only views and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run 16 (RTL of bf0e608)
     - Run 17 (RTL of 323f50c)
   * - Synthesis: cells, area with macros (um2)
     - 57,845, not recorded here
     - 60,703, 13,774.4
   * - Placed and repaired: cells, setup WNS (ns)
     - not recorded here, -0.003 (``scan_lockup3`` to ``scan_out[3]``)
     - 59,291, -0.002 (``scan_lockup3`` to ``scan_out[3]``); logic paths
       from +0.003 (``u_window/held`` to the fill FIFO)
   * - Clock tree: setup WNS (ns), hold WNS at FF (ns)
     - +0.012, +0.010
     - +0.002 (``op1`` to the boundary bank of half 1), +0.004
   * - Clock tree: register insertion at SS (ps), spread
     - 380.5 to 492.8, 112.3
     - 443.4 to 503.3, 60.0
   * - Global route: nets split
     - 39
     - 35
   * - Global route: delay cells on scan inputs under 20 ps
     - 2,201
     - 2,151
   * - Global route: setup WNS (ns), failing endpoints
     - +0.019, 0
     - +0.004, 0 (``line_entry`` to the boundary bank of half 1)
   * - Global route: hold WNS at FF (ns)
     - +0.009
     - +0.010
   * - Global route: cells (taps, fill and macros not counted), hold cells
     - 63,704, 6.2% of cell area
     - 67,147, 6.5% of cell area
   * - Global route: overflow
     - none
     - none
   * - Detailed route: violations after each iteration
     - 20,880, 3,293, 2,674, 100, 21, 20, 20, 0
     - 22,153, 3,745, 2,636, 96, 9, 8, 8, 0
   * - Detailed route: wire (um), vias, minutes
     - 479,643, 691,810, 54
     - 504,498, 730,646, 62
   * - Routed ECO, clock slew pass at TT: swaps, register clock pins left over 55 ps
     - not recorded here
     - 2 (two write buffer entry gates of half 0, R to L to SL), 18 pins at
       55.0 to 59.5 ps
   * - Routed ECO, flow's extraction: setup WNS at start, failing endpoints
     - -0.043, not recorded here
     - -0.022, 28 (TNS -0.194 ns)
   * - Routed ECO: threshold swaps for setup, setup WNS after
     - 743, +0.027
     - 435, +0.036
   * - Routed ECO: hold WNS at FF after
     - +0.005
     - +0.003

The global route's worst groups on run 17 are the write buffer's entry
index carried with an operation (``line_entry``) and ``op1`` into the
boundary bank's address through the collar, the ACK input into the ACK
FIFO's sent bit, and the window's ``held`` flags into ``op0``:

.. code-block:: text

    0.004    0  16  47   7%  line_entry[*] -> u_bnd_bank1/u_macro
    0.012    0  16  55  10%  op1[*] -> u_bnd_bank1/u_macro
    0.016    0  14  11   2%  ack_in_data[*] -> u_ack_fifo/out_data[*]
    0.019    0  14  18   1%  tx_in_valid -> held_events[*]
    0.020    0  21  55   7%  op1[*] -> hold_tag_word[*]
    0.020    0  21  48   5%  op1[*] -> u_fill_fifo/entry[*][*]

Detailed routing took 62 minutes at eight threads and ended with no
violation. The routed ECO's first session at TT moved the drivers of two
write buffer entry clocks of bank half 0 to a faster threshold, and 18
register clock pins of those entries stay between 55.0 and 59.5 ps, which
is under sign-off's 60 ps but above the pass's own 55 ps aim. The ECO then
took setup from -0.022 ns over 28 endpoints to +0.036 ns by 435 threshold
swaps and left hold at +0.003 ns, both on the flow's own extraction:

.. code-block:: text

    ECO at start               setup WNS    -21.8 ps,   28 failing, TNS    -193.8 ps, hold WNS    2.9 ps,    0 failing
    ECO after setup pass 2     setup WNS     35.6 ps,    0 failing, TNS       0.0 ps, hold WNS    2.9 ps,    0 failing
    ECO clock: 2 swaps, 18 pins over 55.0 ps left

Against run 16 the slice has 3,443 more cells at global route and 5%
more wire, from the write buffer's tags and merge flags and the window's
sent record. Setup at global route is 15 ps tighter and the hold margin
after the ECO 2 ps smaller. Run 16's sign-off read the same hold as its
flow (+0.005 ns), so run 17's +0.003 ns leaves little margin, and the clock
slew of the two write buffer entries is within 0.5 ps of the limit.

What was not run
----------------

No GDS, LEF, timing views or sign-off run were made from run 17, so its
slack is the flow's own estimate, not sign-off's, and the slice's record
in ``runs/signoff.csv`` is still run 16's. The slice was not laid out on
this commit's RTL, whose window age count adds an 8-bit counter and a
compare to the slice.
