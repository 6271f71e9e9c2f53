DJEMBE-HA
=========

DJEMBE-HA is the cross-die home-node tracker and conflict arbiter of one compute die, built on ASAP7
at 800 MHz as a top with eight copies of one hardened slice.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `DJEMBE-HA specification <plan.rst>`__
     - function, protocol, allocation, queues, memories, clocks, resets, floorplan, power grid, timing
       budgets and sizing, with the results of placement
   * - `DJEMBE-HA ports and registers <interface.rst>`__
     - ports, links, flit formats, opcodes, registers, resets and the outcomes where requests meet
   * - `DJEMBE-HA integration notes <integration.rst>`__
     - pins and edges, the slice interface, constraints by mode and the hand-off views
   * - `Protocol models <protocol_models.rst>`__
     - the Murphi models of the messages and of the allocation pipeline, their results and the rules
       they fixed
   * - `Verification <verification.rst>`__
     - the reference model, the testbench's checking and the replayed cases
   * - `DJEMBE-HA design review <design_review.rst>`__
     - review findings, their fixes and the test or run that covers each
