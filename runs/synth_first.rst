First synthesis of the RTL
==========================

The first synthesis of ``sumo_topaz`` at the slow corner (1.08 V, 125 C)
counted 77,444 cells with ``LANES`` at its default of 4. The plan expected
31,000. The count holds the 65 pads and the 12 macros, so the logic is
77,367 cells, of which 9,851 are flops. The locked ``cells`` value of
62,000 allows 93,000 synthesized cells, so the count is inside the limit,
but it is 2.5 times the planned size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesized
   * - Cells (logic, pads and macros)
     - 31,000
     - 77,444
   * - Flops
     -
     - 9,851
   * - Logic area
     - about 0.7 mm2 with scan and the clock tree
     - 1.15 mm2 before scan
   * - Macro area
     - 5.10 mm2
     - 5.10 mm2

The largest cell groups are two-input XNOR gates (11,491), AND-OR-invert
gates (11,255) and NAND gates (10,232), the mix of GF(2^8) multipliers.
The flat netlist keeps module names on registers only. Counted by those,
``u_decode`` holds 5,094 flops, ``u_mbist`` 2,056 and each ``u_buffer``
990.

``LANES`` is a parameter of ``syndrome_lanes``, ``chien_forney`` and
``decode_ctrl`` alone, and neither ``sumo_topaz`` nor ``topaz_core`` passes
it down, so synthesis cannot set it from the top. The trials at 2, 4 and 8
were synthesized from a scratch copy of the later RTL with the default
changed in all three modules. The RTL itself now defaults to 2 in
``decode_ctrl``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Area (um2, with pads and macros)
   * - 2
     - 69,553
     - 9,800
     - 7,105,121
   * - 4
     - 77,842
     - 9,851
     - 7,188,047
   * - 8
     - 91,119
     - 9,947
     - 7,338,264

``LANES`` = 2 comes nearest 31,000, and even there the count is 2.2 times
the planned size, so the difference has to come out of the RTL.

The core outline (4,250 um by 2,700 um) was kept for placement. With scan
flops and the repair buffers the placed design fills 56% of the core, above
the 52% target, so the outline has to grow when the netlist is frozen.
