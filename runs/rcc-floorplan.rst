Top floorplan, first run
========================

The top level ran through synthesis and the floorplan with the four slices as
hardened blocks, each from an early abstract of the placed slice
(``ABSTRACT_SOURCE=3_place``, one corner a session). Placement was started and
stopped, so this record ends at the floorplan. The figures that rest on the
slice abstract and on the typical-only macro views are estimates.

Size and outline
----------------

Synthesis gave 109,327 standard cells of the top's own (16,592 flops), with
about 13,600 um2 of cell area, against the 16,000 cells of the plan. The
outline follows from the slice: two slices of 227.232 um by 106.38 um per row
with a 4.32 um channel, and a spine of 80.19 um between the rows. The die is
460.944 um by 295.11 um (1.56:1) with a 1.08 um core margin. The spine holds
the top's cells at about 39% of its free area, so it is not what sets the
outline.

.. image:: rcc-floorplan.png

The scan swap turned 16,379 flops into scan flops and left the 121 flops of
the TAP domain (clocked by ``tck``) out of scan.

The floorplan check on this database:

.. code-block:: text

   PASS  slice_orientation            4 slices
   PASS  slice_channels               gaps 4.32 4.32 um, limit 10.0 um
   PASS  pin_sides                    ports off their edge: 0
   FAIL  macro_keepout                cells inside a macro or its 0.3 um halo: 1323

The keep-out failure comes from tie cells, which the floorplan step parks at
the core origin before global placement. The check is meant for a placed
database, where they have moved.

Timing at the floorplan
-----------------------

Before any sizing, 3,592 endpoints missed setup, and the worst was a slice
input:

.. code-block:: text

   [INFO RSZ-0094] Found 3592 endpoints with setup violations.
        874* |       0 |     583 |        0 |      0 |    62 |    +0.0% | -5631.500 | -5775457.0 | -6365979.5 |   3592 | u_slice0/cfg_sweep_enable

The slice view asks for 995 ps of setup at ``cfg_sweep_enable``, so the
configuration path that feeds it in the top arrives more than 5 ns late. Floorplan
sizing made no progress on it in 870 passes, so the run shown here skipped
that sizing (``REMOVE_ABC_BUFFERS=1`` on the command line, not in the
configuration). Both sides need a look: the slice's own path behind the pin
and the top's constraint on the configuration copy.

Not reached
-----------

Global placement spent over ten minutes in its first timing-driven repair of
102,514 nets without a progress line and was stopped, with routability-driven
placement already off, to free the machine for the slice. No placed figures
exist for the top yet. The next attempt should place without the
timing-driven pass first, to find whether the repair or the placement is slow.

===========================  =========
Step                         Time
===========================  =========
Synthesis                    8 min
Floorplan without sizing     7 min
Global placement (stopped)   over 10 min
===========================  =========
