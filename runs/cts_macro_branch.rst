Clock trees and the macro branch
================================

The clock step takes the 24 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of
the twelve macros) and the ``out_clk`` pad off ``core_clk`` before the tree
builder runs (``flow/clock_prepare.tcl``). The builder then makes the
register trees of ``core_clk``, ``rx_clk`` and ``spi_sck``, and
``flow/clock_branches.tcl`` hangs the macros on a branch of their own from
the clock pad's net. The plan asks that branch to reach the macros at least
1.1 ns ahead of the registers at the slow corner.

``scripts/clock_report.tcl`` measures the clocks with one corner loaded. It
gives each register's rising-edge arrival, midway between early and late,
less the arrival at the clock pad's core-side pin, and compares the latest
macro pin with the mean register.

First tree
----------

The first tree had the macro branch as a root buffer beside the pad, three
buffers in the spine and a buffer at each macro, with nothing between them.
The script failed on it::

    core_clk  slow       9612     1.735     2.201     2.300     0.565
    macros    slow         24     1.735     2.002     2.300     0.565
    Macro branch lead at slow: -0.099 ns on the mean register, -0.565 ns on the earliest
    FAIL the macro branch leads the registers by -0.099 ns, under 1.10 ns

The branch's wires from the north pad run up to 3.3 mm to the far macros,
and without repeaters they cost as much as the register tree's 15 levels.
The register tree itself reaches its 9,600 sinks in 2.2 ns, so even a fast
branch could not lead it by 1.1 ns from the same pad.

Fixes
-----

Each change below was judged by the same script at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Register mean (ns)
     - Latest macro (ns)
     - Lead (ns)
   * - 1
     - branch without repeaters
     - 2.20
     - 2.30
     - -0.10
   * - 2
     - repeaters every 300 um, one delay cell and a buffer ahead of the register tree
     - 2.96
     - 2.49
     - 0.47
   * - 3
     - one middle buffer on each row's pin edge, repeaters every 600 um
     - 2.90
     - 2.04
     - 0.86
   * - 4
     - two delay cells ahead of the register tree (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``)
     - 3.24
     - 2.18
     - 1.06
   * - 5
     - two ``sg13g2_dlygate4sd3_1`` ahead of the register tree
     - 3.57
     - 2.03
     - 1.54

Short repeater spans spent more in cell delay than they saved in wire, and
a spine middle for each group of four macros made the branch go down to the
spine and back up to the rows. Feeding each row from a middle on its own pin
edge cut the latest macro by 0.45 ns. The delay cells (``CORE_TREE_DELAY_CELLS``
in ``flow/config.mk``) sit between the pad and the register tree, so they
move every register later and leave the macro branch where it is. They
cost nothing on register-to-register paths and the crossings, which are
bounded without latency. The output ports lose the same time, which the
port branches below take back.

Final clocks
------------

On the final routed and extracted layout (``make clock-report``). The pad
column is the arrival at the clock pad's core-side pin, and the others count
from there::

    clock     corner   pins      pad       min      mean       max      skew
    core_clk  slow     9594    2.185     2.810     2.899     3.030     0.220
    rx_clk    slow      166    2.150     0.605     0.627     0.650     0.045
    spi_sck   slow       36    2.175     0.855     0.855     0.855     0.000
    macros    slow       24              0.780     1.126     1.490     0.710
    Macro branch lead at slow: 1.409 ns on the mean register, 1.320 ns on the earliest
    out_clk pad input at slow: 3.340 ns, 0.441 ns after the mean register

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``core_clk`` registers
     - 2.90
     - 0.22
     - 1.28
     - 0.09
   * - ``rx_clk``
     - 0.63
     - 0.05
     - 0.30
     - 0.02
   * - ``spi_sck``
     - 0.86
     - 0.00
     - 0.38
     - 0.01
   * - macro branch
     - 1.13 (latest 1.49)
     - 0.71
     - 0.53 (latest 0.70)
     - 0.34

The macro branch leads the mean register by 1.41 ns at the slow corner and
0.58 ns at the fast one, above the 0.46 ns that the plan expects there. The
south row is the last of the macros, because its feed runs 2.5 mm from the
north pad. ``rx_clk`` stays a shallow tree beside the west pads and
``spi_sck`` one beside the north pads. The lead fell from 1.54 to 1.41 ns
between the fifth tree and the final one, with the scan and clock changes
of the later runs.

Forwarded clock
---------------

``out_clk`` is taken beside the ungated register leaf nearest to its pad,
with its own buffer and repeaters, so that it leaves at the registers'
latency (0.41 ns after the mean at slow). Each of the 19 data paths to the
east pads carries one ``sg13g2_dlygate4sd3_1`` ahead of its pad
(``OUTPUT_DELAY_CELLS``). Sign-off then met hold against ``out_clk`` by
0.34 ns at the fast corner and 1.45 ns at slow.

Port registers
--------------

With the tree's latency the 4 mA outputs missed their budgets by far. Their
pads take 2.6 ns into 0.66 pF at the slow corner::

    scan_out[1] (output)                    5.78    7.52   -1.74 (VIOLATED)
    mbist_fail (output)                     5.78    7.36   -1.58 (VIOLATED)
    irq (output)                            5.78    6.92   -1.14 (VIOLATED)
    spi_miso (output)                      29.67   30.15   -0.48 (VIOLATED)

The registers behind ``irq``, ``mbist_fail``, ``spi_miso`` and
``scan_out[3:0]`` now stand beside their pads and take their clock from the
clock pad's net through a small buffer and repeaters of their own. Each
chain ends on the ungated flop nearest to its scan output pad, away from
the macro strips, so that this branch can serve it. The first try drove the
repeaters straight from the pad's weak core-side pin (0.69 ns into the first
repeater), and the start buffer mended it.

.. list-table::
   :header-rows: 1

   * - Output
     - Before (ns)
     - Early branch (ns)
     - With the start buffer, sign-off (ns)
   * - ``scan_out[1]``
     - -1.74
     - -0.04
     - met
   * - ``mbist_fail``
     - -1.58
     - -0.42
     - met
   * - ``irq``
     - -1.14
     - met
     - met
   * - ``spi_miso``
     - -0.48
     - -0.76
     - -0.26

These registers now lie 1.2 to 2.3 ns ahead of the mean register, outside
the 0.5 ns that sign-off allows port registers, so they have to be listed
as registers clocked apart for pin timing in the sign-off configuration.

Not checked
-----------

The figures before the routed table come from placement estimates. Skew
spent on purpose by the tree builder was bounded to 0.25 ns and not
measured apart.
