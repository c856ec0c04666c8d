Top synthesis, cells by unit
============================

The top was synthesized hierarchically (``make top-synth``) against the views
of the placed slice (``3_6_place_repair_timing``, written by ``make
top-slice-views``), so the four slices enter as black boxes and every cell
counted here is the top's own. Yosys gave 80,497 standard cells, 16,955 of
them flops, and 337 clock gates, in 5 minutes 49 seconds. The specification
allows 48,000 (1.5 times its 32,000), so the top is 1.68 times over that
bound. The RTL was not changed.

.. code-block:: text

   === design hierarchy ===
       80504  6.6E+04 rcc
   16911 DFFHQNx1_ASAP7_75t_R    44 DFFASRHQNx1_ASAP7_75t_R    337 ICGx1_ASAP7_75t_R

The count by unit, from ``reports/asap7/rcc/base/synth_stat.txt`` with each
module's submodules added in:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Cell area (um2)
   * - ``u_missq`` (miss queue, flop FIFO and per-fill lists)
     - 11,395
     - 2,812
     - 1,678
   * - ``u_fill_evict`` (fill and evict engine)
     - 9,345
     - 2,930
     - 1,498
   * - ``u_mem_inbox`` (records from the slices)
     - 9,066
     - 2,861
     - 1,550
   * - ``g_fill[0..3].u_queue`` (four fill queues)
     - 10,914
     - 1,280
     - 1,312
   * - ``u_rtx_arb`` (request arbiter and ``rtx`` skid)
     - 7,204
     - 806
     - 847
   * - ``u_ingress`` (steering and eight skid buffers)
     - 6,741
     - 1,136
     - 874
   * - ``u_rewind`` (rewind engine and segment buffer collars)
     - 5,344
     - 948
     - 696
   * - ``u_refill``
     - 5,277
     - 700
     - 610
   * - ``u_armed_table`` (evicted armed QPs, 16 entries)
     - 5,137
     - 929
     - 652
   * - ``u_spill_collect``
     - 3,221
     - 776
     - 487
   * - ``u_cm_port``
     - 2,509
     - 315
     - 284
   * - ``u_rxbus_west`` and ``u_rxbus_east``
     - 2,088
     - 1,042
     - 350
   * - ``u_test_access``, ``u_mbist``, ``u_apb_cfg``, ``u_cfg_sync``,
       ``u_timebase``, synchronizers and glue
     - 2,256
     - 420
     - 294
   * - Total
     - 80,497
     - 16,955
     - 11,133

Seven units hold 60,000 of the cells. Each is register-heavy: the miss queue,
the fill and evict engine and the record inbox hold 8,600 flops between them,
and every flop brings its enable mux (``OA211``, ``AO21``, ``AND2``). The
netlist also holds 8,743 buffers and 8,112 inverters from mapping, which
global placement removes and rebuilds (it removed 8,722 and the timing-driven
pass inserted 7,733). The receive bus stages are 521 flops each, as planned.

Not checked: no unit was compared against a size estimate of its own, and
whether the register counts follow from the specification's table depths is
for the RTL's owner to judge.
