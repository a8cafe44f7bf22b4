khovsgol-sf
===========

khovsgol-sf is one slice of the inclusive snoop filter of a dual-bus server
chipset hub, built in IHP SG13G2 at 118 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - document
     - content
   * - `Specification <specification.rst>`_
     - data flow, units and pipeline, clocks, resets, modes, memories, scan,
       floorplan, clock trees, power grid and timing budgets
   * - `Interface <interface.rst>`_
     - ports, registers, results, timing in clock edges and the outcome
       wherever requests meet
   * - `Integration <integration.rst>`_
     - what the chip must provide, and the hand-off
   * - `Design review <design_review.rst>`_
     - faults found in the architecture, their fixes and the tests that
       cover them
