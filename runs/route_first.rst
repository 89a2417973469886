Routing and finishing
=====================

After the clock step the layout goes through spare cells and global routing
(``flow/spare_cells.tcl`` before ``global_route``), decap and detailed
routing with antenna repair (``flow/decap.tcl`` before ``detailed_route``),
plain fill cells, metal fill, extraction, the seal ring and the GDS merge.
Signals route on Metal2 to Metal5, with Metal1 for pins and rails. The whole
flow from synthesis to the GDS takes about six minutes on 8 threads.

.. image:: sumo_topaz_final.png

Global routing overflow
-----------------------

The first global route ended with overflow, all of it on Metal3 and Metal5
in one spot::

    Metal3         1374779        204441           14.87%             8 /  0 / 1211
    Metal5         3447426        303206            8.80%             3 /  0 / 285
    [INFO GRT-9011] Tightest area (1425.6, 1670.4) (1454.4, 1699.2) um: 122% of what detailed routing can fill

Every overflowing edge lay between x = 1,000 and 1,600 um and y = 1,600 and
1,800 um, the east mouth of the channel between the two 256x64 macros. The
congestion report named the ``macro_din``, ``macro_mask`` and ``macro_addr``
nets of ``u_buffer1.u_small``. Both small macros face that channel with
about 400 pins each, and an 80 um channel, 60 um of it rows, leaves too few
horizontal tracks to carry them east.

The channel was widened to 200 um (``small_channel`` in
``flow/macros.tcl``). The overflow fell to 2 tracks on Metal5 in the middle
of the spine, and a Metal5 adjustment of 0.1 in place of 0.15
(``flow/routing_layers.tcl``) cleared it.

.. list-table::
   :header-rows: 1

   * - Run
     - Channel
     - Metal5 adjustment
     - Overflow (tracks)
     - Detailed routing markers
   * - 1
     - 80 um
     - 0.15
     - 902
     - 0
   * - 2
     - 200 um
     - 0.15
     - 2
     - 0
   * - 3
     - 200 um
     - 0.1
     - 0
     - 0

The detailed router ended with no marker in every run, and antenna repair
left no violation (``Found 0 net violations``).

Spares and decap
----------------

The spare groups (``sg13g2_inv_4``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_mux2_1`` and a tie cell, inputs low) stand on a 200 um lattice. A
square lattice of pitch p leaves points p away by Manhattan distance, so
the lattice is kept under 250 um, and the script adds a group wherever a
free row place is more than 220 um from one. Each group goes to the free
place nearest its lattice point, which puts groups into the channels
between banks. Decap is inserted before detailed routing, where the supply
drops most, at 3.5% of the standard-cell area, and only plain fill cells go
in after routing.

``scripts/check_floorplan.py`` on the final DEF::

    Spare cells
      ok    every cell within 250 um of a spare group by Manhattan distance (200 groups; largest 206.2 um, at rebuffer11452)
      ok    every free row place within 250 um of a spare group (largest 207.5 um, at 1450, 1476)
    Decap
      ok    decap 45935 um2 is 3.50% of 1312600 um2 of standard cells, at least 3%

On a copy of that DEF with every even-numbered spare group and every
``sg13g2_decap_8`` taken out, the same checks failed::

      FAIL  every cell within 250 um of a spare group by Manhattan distance (100 groups; largest 795.5 um, at port_clock_irq_repeater_1)
      FAIL  every free row place within 250 um of a spare group (largest 799.1 um, at 1249, 3056)
      FAIL  decap 2968 um2 is 0.23% of 1306794 um2 of standard cells, at least 3%

and on a copy of the globally placed DEF with the lockup latch of chain 0
cut from its net, the chain check failed::

      FAIL  chain 0 runs from scan_in0 to scan_out0
      FAIL  chains hold 9637 of 9803 scan flops, with 3 lockup latches
      FAIL  chains balanced (2284, 2451, 2451, 2451)

A copy with ``pad_irq`` and ``pad_out_clk`` swapped and no standard cell
placed failed the utilization and pin side checks::

      FAIL  utilization 44.5% within 5.0 points of 52.0%
      FAIL  pad_irq on the north side (found east)
      FAIL  pad_out_clk on the east side (found north)

Results
-------

The table gives the final layout, built from an empty build folder with
``make signoff-layout`` in seven minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (logic, pads and macros, without fill and decap)
     - 80,526
   * - Cell and macro area
     - 6,399,576 um2
   * - Core utilization
     - 56%
   * - Global routing overflow
     - 0
   * - Detailed routing markers
     - 0
   * - Antenna violations
     - 0
   * - Wire length (global route)
     - 7.7 m
   * - Largest distance to a spare group
     - 199 um
   * - Decap share
     - 3.50%

Not checked
-----------

DRC, LVS and the density rules were not run, so whether the metal fill
alone meets the kit's density limits is open. The fill covers the metals
only, and Activ and GatPoly get no fill of their own.
