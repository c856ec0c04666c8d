Top placement after the third round of pipelining
=================================================

Two more placements of the top on the 504.144 x 336.15 um outline follow the
runs in ``rcc-place-3``. Run E placed the RTL of commit b4d63b8, which takes
the rewind record from the inbox's offer, keeps the ring-full and beat valids
in flops, holds rewind requests behind older stored requests of their QP and
registers the west slices' requests. Run F placed the RTL of commit 7ec0136,
which adds a flop for the context memory port's permission to issue, a
register for the rewind engine's request beside the arbiter, registered
refill responses with one collector snapshot per read tag, an output register
at the record inbox, fill reads chosen a cycle ahead and the rewind engine's
ring word in a counter.

Both runs used the same slice views as runs C and D (the slice's repaired
placement, one corner a session), ``make top-synth``, ``make top-floorplan
TOP_RESUME=1`` and ORFS ``do-place`` without the repair step, all at
``FLOW_CORES=4``, each in a work folder of its own. Timing was read with
``scripts/report_stage.tcl`` at the slow corner with wires estimated from the
placement. The slices' clocks are ideal and the macros have typical views
only, so every figure here is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (001bbb4)
     - Run E (b4d63b8)
     - Run F (7ec0136)
   * - Top's own cells at synthesis
     - 141,225
     - 141,619
     - 130,448
   * - Cells placed (taps, fill and macros not counted)
     - 145,387
     - 145,358
     - 133,928
   * - Setup WNS, func (ns)
     - -0.471
     - -0.373
     - -0.253
   * - Setup TNS, func (ns)
     - -824
     - -945.7
     - -13.8
   * - Failing endpoints, func
     - 6,284
     - 5,996
     - 186
   * - SLVT share of cells
     - 15.5%
     - 15.6%
     - 17.5%

The ``mbist`` mode read the same WNS, TNS and failing endpoints as ``func`` in
runs E and F.

Run E
-----

Every one of the ten worst groups started at one register, the context
memory port's state, and ran through the record inbox's take into the rewind
engine, the victim path, the spill collector and the armed table:

.. code-block:: text

   -0.373   1     -0.373   31  10  17%  u_cm_port/state[*] -> u_rewind/ready
   -0.345   128  -33.959   24  39  18%  u_cm_port/state[*] -> u_fill_evict/write_data[*]
   -0.303   80   -20.645   31  44  11%  u_cm_port/state[*] -> u_armed_table/queue[*][*]

The fix was to keep the permission to issue in one flop, to pass records on
from a register at the inbox's output, and to let each unit report its free
places from flops. The refill engine's 2,793 endpoints from the response tag
(worst -0.290 ns) were cut by registering the response, which also let the
engine keep one snapshot per read tag (four) rather than per context
(twenty), taking the refill engine from 39,861 to 27,575 cells.

Run F
-----

The top's own logic now misses by 0.198 ns, on the armed table's ring-full
flag into the fill queues' reservations, the next install offer and the miss
queue's turn, 29 to 34 cells deep:

.. code-block:: text

   -0.253   4     -0.802    4   1  21%  u_slice0 -> scan_out[*]
   -0.198   12    -1.511   29  11  13%  u_armed_table/ring_full -> g_fill[*].u_queue/reserved[*]
   -0.192   2     -0.381   34   7  11%  u_armed_table/ring_full -> u_fill_evict/install_slice[*]
   -0.171   12    -2.020   30  23  11%  u_armed_table/ring_full -> u_missq/mshr_turn[*][*]

Commits dc16d8b and 2062619, which followed run F, offer installs from one
flop per slice that takes the ring-full flag from the armed table's next
state. Without wires every path of the top's own logic then has at least
+0.270 ns, but that RTL has not been placed.

The worst group is not in the top's logic. Each slice's chain ends on a
lockup latch that launches ``scan_out`` on the falling edge, and in ``func``
the top keeps 0.25 ns of the period outside for its ``scan_out`` ports, so
the half cycle less the wire across the spine misses by 0.118 to 0.253 ns.
Run E read the same group at -0.243 ns. In ``func`` these ports carry no
test data, so the budget there is open (see ``signoff/pending``).

The inbox's output register cost the workload a few ACKs: it read 999 ACK
events per 1,000 cycles on some seeds, with every lost cycle at a full
per-slice ACK skid. Commit cc7704b deepens the ACK skids from 8 to 10 entries,
and the workload reads 1,000 again.

Open
----

- The RTL on main (commit 3451702 and later) has not been placed. Its top
  timing is known only without wires.
- The top's own logic is still about 2.7 times (run F) the specification's bound of
  48,000 cells.
- The ``scan_out`` ports' budget in ``func`` and ``mbist``.
