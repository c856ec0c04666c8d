RCC documents
=============

The RCC is the send-side retransmission context cache of one transport
pipeline of an 800 Gb/s RDMA NIC, built in ASAP7 at 800 MHz as a top level
with four hardened slices.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - `RCC specification <specification.html>`_
     - design, sizes, clocking, floorplan and budgets
   * - `RCC interface <interface.html>`_
     - ports, formats, registers, test access and collision outcomes
   * - `Design review <design_review.html>`_
     - faults found in the plan and in later changes, model findings, their
       fixes and covering runs
   * - `Murphi models <models.html>`_
     - protocol and pipeline models and their findings
   * - `RCC integration <integration.html>`_
     - views, pins, supply, clocks and modes for chip integration
