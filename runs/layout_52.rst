Layout on the 52% outline
=========================

This layout was built by ``make signoff-layout`` (with the build folder
``build/flow52``) from RTL commit c332ba2 and the layout scripts of commit
51484bf. It is the first on the outline that 52% utilization gives for the
frozen netlist, 4,250 x 2,877 um of core (``doc/plan.rst``), and the one
that the whole sign-off run of ``signoff_whole.rst`` read.

RTL freeze
----------

The RTL is frozen at commit c332ba2, the last change that a report called
for (the reset bypass of ``crossings_first.rst``). A later RTL change needs
a reason from a report, a review or a failing test.

Changes
-------

Outline
   The trial core was 4,250 x 2,695 um at 56.3%. The frozen netlist with
   its scan flops takes 6.355 mm2 with the macros, so the core grew to
   2,877 um high. The floorplan check now allows 1 point around 52%.

Scan inputs
   On the trial layout shift hold missed at the head of the rx_clk chain::

       -0.3028   slack (VIOLATED)   scan_in[1] to u_core.u_rx_port.pad_sync$_DFF_PP0_/SCD

   A single delay cell ahead of each chain had been rebuffered away on the
   two chains that start in the rx_clk and spi_sck domains. Each chain now
   starts with two ``sg13g2_dlygate4sd3_1`` cells, and the cells and their
   nets are kept from repair.

Chain ends
   The gate-level reset simulation found ``scan_out[0]`` unknown after reset
   on the trial layout, because chain 0 ended on ``map_hold[57]``, a flop
   without a reset. Every chain now ends on a flop with a reset. The chain
   ends are also the registers that are clocked early beside their scan
   output pads, so ``[[timing.offset]]`` names the new ones.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial outline (709c674)
     - 52% outline
   * - Core
     - 4,250 x 2,695 um
     - 4,250 x 2,877 um
   * - Utilization of the routed core
     - 56.3%
     - 52.8%
   * - Global placement overflow
     - 0.099
     - 0.0998
   * - Routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - Spare groups, largest Manhattan distance
     - 200, 199.3 um
     - 224, 207.3 um
   * - Decap share
     - 3.50%
     - 3.50%
   * - Scan chains, lockup latches
     - 2,450 to 2,451 flops, 2
     - 2,450 to 2,451 flops, 4
   * - ``core_clk`` latency and skew at the slow corner
     - not recorded
     - 2.894 ns mean, 0.200 ns
   * - Macro branch lead at the slow corner (mean, earliest register)
     - 1.54 ns
     - 1.389 ns, 1.265 ns
   * - Chains flushed in gate-level simulation
     - 4, no mismatch
     - 4, no mismatch
   * - Control registers unknown after reset
     - 0 of 85, but ``scan_out[0]`` unknown
     - 0 of 85, every output known

The whole layout, from synthesis to the GDS and the sign-off database, took
about 20 minutes on 8 threads. The layout flow's own last timing report
reads its layout constraints (``constraints/flow.sdc``), in which the scan
inputs are free, so its worst slack of -7.01 ns (``scan_in[1]`` into the
rx reset synchronizer) is not a sign-off figure.
