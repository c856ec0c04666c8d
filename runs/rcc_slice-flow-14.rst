Slice run 14: the extension after the ring and the slice record queue
=====================================================================

Run 14 builds the slice from synthesis on the RTL of main at 02d44c0; the
slice's RTL has not changed since. On it the boundary
extension keeps a hot line's newest boundaries after its ring, memory
records reserve an entry of a seven-entry slice record queue, and
operations with a transmit event ask for no refill. The stages ran in a
work folder of their own (``make slice-place``, ``slice-cts``,
``slice-grt``, ``slice-route``, ``slice-eco``, ``slice-gds``,
``slice-views`` with ``FLOW_WORK``). Placement, the tree and the ECO ran at
six threads, global and detailed routing at eight. Global route splits
nets of 21 to 40 loads above 225 ps as well as wider ones, the rule of run
13s. Flow figures rest on the macros' typical-only views and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure (func, SS unless noted)
     - Run 13
     - Run 14
   * - Placed and repaired: setup WNS (ns)
     - +0.001
     - -0.001
   * - Clock tree: setup WNS (ns)
     - 0.000
     - +0.006
   * - Clock tree: register insertion at SS (ps), spread
     - 450.0 to 507.8, 57.8
     - 460.4 to 524.0, 63.6
   * - Global route: nets split
     - 34
     - 50
   * - Global route: setup WNS (ns), failing endpoints
     - -0.001, 1
     - -0.003, 5
   * - Global route: hold WNS at FF (ns)
     - +0.007
     - +0.008
   * - Global route: cells (taps, fill and macros not counted)
     - 68,772
     - 71,767
   * - Global route: overflow
     - none
     - none
   * - Detailed route: violations after each iteration
     - 26,629, 4,571, 3,762, 153, 4, 0
     - 18,326, 4,608, 3,704, 183, 8, 1, 0
   * - Detailed route: wire (um), vias
     - 538,434, 788,640
     - 561,014, 819,865
   * - Routed ECO: setup WNS before and after (ps)
     - -31.1 to +31.8 (704 swaps)
     - -14.2 to +31.5 (1,063 swaps)
   * - Routed ECO: hold WNS (ps)
     - +1.9
     - +5.1
   * - Routed ECO: drivers of pins over 290 ps left
     - 1
     - 0
   * - Final, extracted: setup WNS (ns), hold WNS at FF (ns)
     - not recorded here
     - +0.032, +0.005

The worst paths of the final stage report (``6_final.func.txt``) run from
the write buffer's boundary entries to the extension's valid flags and
from ``forward3`` to the credit counters, all at +0.032 ns. The synthesis
level estimate of -0.024 ns on the extension's next state did not recur
after placement and repair.

Global routing took 23 minutes and detailed routing 63 minutes at eight
threads, at a peak of 27.4 GB.

Picture
-------

The routed slice (``make slice-image LEVEL_IMAGE_STAGE=6_final``):

.. image:: rcc_slice-route-14.png

Sign-off
--------

The whole sign-off run on this run's databases (``signoff run
signoff/rcc_slice.toml -D flow=... -j 6 --record``) passed 25 checks, among
them setup and hold in every mode and corner, the IR drop, DRC, LVS,
equivalence, gate-level simulation, the RTL check and the mutants. It ended
SIGNOFF FAIL on two items:

.. code-block:: text

   OPEN  size         fail cells: 60517 cells (at most 36000), buffers and ties aside; 24000 planned
   FAIL  electrical   fail pending/*: nothing fails under the pending row rcc_slice:electrical: remove the row

The slew misses of run 13 are gone, so the row was removed, and ``--only
electrical`` on the same databases then passed 19 of 19 items. Size stays
open. The figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 13
     - Run 14
   * - Setup WNS, func, SS (ns)
     - +0.032
     - +0.032
   * - Hold WNS, func, FF (ns)
     - +0.002
     - +0.005
   * - Pins over the slew limit at SS and FF
     - 9 and 13
     - 0 and 0
   * - Static IR drop, worst rail
     - 0.287%
     - 0.257% (1.8 mV)
   * - Power (mW, estimate)
     - 45.3
     - 45.3
   * - Cells, buffers and ties aside
     - 58,996
     - 60,517
   * - Mutants caught, all and control
     - not recorded here
     - 28 of 30, 15 of 20

DRC ran on 60 of the die's 297 windows, as the command draws them, and
judged no marker outside the 15 rules that stock blocks break too.
