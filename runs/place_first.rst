Placement of the RTL
====================

The RTL at ``LANES`` = 2 (the default that ``decode_ctrl`` gives) was
synthesized at the slow corner and carried through the floorplan, the scan
flop swap, the power grid, global placement, repair and detailed placement.
Placed timing was read at the slow corner with scan flops, the RTL's clock
gates, 5% derates and 0.33 ns setup uncertainty, from placement parasitics
and ideal clocks.

.. image:: sumo_topaz_place.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (with 65 pads and 12 macros)
     - 69,553
   * - Flops swapped to scan flops
     - 9,803
   * - Placed cells
     - 78,705
   * - Cell and macro area
     - 6,366,282 um2
   * - Core utilization
     - 56%
   * - Global placement overflow
     - 0.099
   * - Setup, func and mbist
     - worst slack +0.49 ns, no failing endpoint
   * - Setup, shift
     - worst slack +5.55 ns
   * - Hold before the clock tree
     - -0.67 ns at the macro data and mask pins

The target was a worst setup slack of -0.55 ns or better (5% of 11.11 ns),
so placement meets it in every mode. The whole run from synthesis to the
placed DEF takes about five minutes on 8 threads.

Closest paths
-------------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack
   * - ``u_buffer0.g_bank[0].u_bank.u_macro`` (clock to ``A_DOUT``)
     - ``u_buffer0.g_bank[0].u_bank.read_data[53]``
     - +0.49 ns
   * - reset synchronizer of the core
     - ``u_out_port.out_data[0]`` (recovery)
     - +0.53 ns
   * - ``u_out_port`` output registers
     - ``out_data[3]`` against ``out_clk``
     - +0.53 ns
   * - ``u_decode.u_kes.locator[25]``
     - ``u_decode.u_kes.previous[3]``
     - +1.27 ns

The read path of the 2048x64 macros is the closest, as the plan expects. It
gains about 1.1 ns from the early macro clock branch once the tree is
built. The same branch has to mend the hold misses at ``A_BM`` and
``A_DIN``, which need 1.05 ns at the slow corner. No path needs a change of
the RTL at this stage.

Output loads
------------

The first placement with the final constraints loaded every output with
8 pF. The 4 mA pads of ``spi_miso``, ``irq`` and ``mbist_fail`` then took
11.4 ns transitions and missed their budgets. The specification gives 8 pF
only for the 16-bit output and ``out_clk``, so the other outputs are now
held to their pad's own limit of 0.66 pF, and the board load for them has
to be stated in the specification.

.. list-table::
   :header-rows: 1

   * - Output
     - Slack at 8 pF
     - Slack at 0.66 pF
   * - ``spi_miso`` (func)
     - -4.65 ns
     - +0.55 ns
   * - ``mbist_fail`` (func)
     - -2.62 ns
     - +1.89 ns
   * - ``irq`` (func)
     - -2.45 ns
     - +1.03 ns

In shift mode ``out_clk`` carried an output delay and missed by 1.82 ns,
because the port carries the shift clock itself. It is now a generated
clock in shift mode, as in the other two.

Floorplan check
---------------

``scripts/check_floorplan.py`` passes on the placed DEF. In a scratch copy
with bank 2 of buffer 0 moved 100 um south and mirrored it failed, as it
must::

    Macros
      FAIL  buffer 0 banks in R0
      FAIL  buffer 0 banks along the north core edge (3058.02 um)
    Keep-outs
      FAIL  no placement row inside a macro keep-out (26 found)
      FAIL  no cell inside a macro keep-out (1036 found, such as _076743_)
    Floorplan check: 4 failed

Not checked
-----------

Hold is read with ideal clocks and is left to the clock tree step. The
chains are not stitched, so the chain check only prints a note. Routing,
the grid's drop and the pad ring's DRC were not run. The early sign-off run
passes its constraint checks only with the port entries that the sign-off
configuration does not hold yet (drivers, loads of the 4 mA outputs, and
the budgets of the mbist and shift modes).
