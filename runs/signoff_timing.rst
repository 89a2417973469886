Timing of the routed layout
===========================

The routed and filled layout was timed by the sign-off command alone
(``signoff run signoff/sumo_topaz.toml --only slack,electrical``), which
extracts the layout afresh and times each mode at each corner in a session
of its own. The flow's own reports mix both corners in one session and
extract the pad nets differently, so their figures at the pads were not
used.

First timing
------------

The layout of the run in ``route_first.rst`` with the channel fix gave::

    fail output_setup/func/slow_1p08V_125C: -0.25945 ns (at least 0), u_core.u_spi.spi_miso$_DFF_NN0_/Q to spi_miso
    fail hold/shift/slow_1p08V_125C: -1.8767 ns (at least 0), u_core.u_fifo.write_gray[3]$_DFFE_PP0P_/Q to u_core.u_fifo.u_write_sync.meta[3]$_DFF_PP0_/D; 114 of 22991 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.82255 ns (at least 0), u_core.u_fifo.write_gray[0]$_DFFE_PP0P_/Q to u_core.u_fifo.u_write_sync.meta[0]$_DFF_PP0_/D; 177 of 22991 endpoints miss

Functional and memory test timing was met apart from ``spi_miso``. Every
shift hold miss ended on a functional ``D`` input: the crossings from
``rx_clk`` and ``spi_sck`` into ``core_clk`` become paths of one clock in
shift mode, and the core tree is 2.5 ns later than the rx tree. While
shifting, ``scan_en`` holds every scan flop on ``SCD``, so these inputs carry
no data. ``constraints/shift.sdc`` now leaves the hold checks of the scan
flops' ``D`` pins out, with that reason, and keeps them on the scan inputs
and the lockup latches.

Second timing
-------------

::

    fail output_setup/func/slow_1p08V_125C: -0.27539 ns (at least 0), u_core.u_spi.spi_miso$_DFF_NN0_/Q to spi_miso
    fail hold/shift/fast_1p32V_m40C: -0.052284 ns (at least 0), scan_in[0] to u_core.u_rx_port.pad_sync$_DFF_PP0_/SCD; 2 of 13209 endpoints miss

Two chains start on an ``rx_clk`` and a ``spi_sck`` flop. The layout timed the
scan inputs against ``core_clk`` alone, and the crossings to those clocks
carry no hold check, so nothing padded these two inputs. The layout's
constraints (``constraints/flow.sdc``) now time the scan inputs against all
three clocks.

The ``spi_miso`` register launches on the falling edge of ``spi_sck`` and has
4.67 ns to the port. The clock pad takes 0.84 ns, the register 0.37 ns and
the 4 mA pad 2.61 ns into 0.66 pF, which leaves 0.85 ns for the clock
branch and the data wire. With ``spi_miso`` four pads from ``spi_sck`` the
branch needed two repeaters (0.72 ns). The pad order now puts ``spi_miso``
next to ``spi_sck``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - Setup, func and mbist, slow (ns)
     - -0.26
     - -0.28
   * - Hold, func and mbist, fast (ns)
     - +0.08
     - +0.08
   * - Hold, shift, slow (ns)
     - -1.88
     - -0.04
   * - Hold, shift, fast (ns)
     - -0.82
     - -0.05
   * - Endpoints missing hold in shift mode, fast
     - 177
     - 2

Third timing
------------

A build of the whole flow from an empty build folder, with ``spi_miso``
beside ``spi_sck``::

    func  slow  worst setup -0.088 ns  spi_miso
    shift slow  worst hold  -0.130 ns  scan_in[1] to u_core.u_rx_port.pad_sync$_DFF_PP0_/SCD

The branch to the ``spi_miso`` register lost its two repeaters, but the start
buffer now drove the 480 um to the register beside the ``spi_miso`` pad
(0.35 ns). The register now stands beside the clock pad, where the start
buffer drives only the register's inverter, and the data wire, driven by
the register's own inverters, runs to the data pad. This layout was built
before the scan inputs were timed against ``rx_clk``, so the hold miss at
the rx chain head is the one described above.

Fourth timing
-------------

With the ``spi_miso`` register beside the clock pad, setup was met in every
mode and corner, by 0.22 ns at worst. The shift hold misses that remained
start at ports::

    fail hold/shift/slow_1p08V_125C: -0.13812 ns (at least 0), scan_in[1] to u_core.u_rx_port.pad_sync$_DFF_PP0_/SCD; 2 of 13221 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.13469 ns (at least 0), rx_data[5] to u_core.u_rx_port.pad_data[5]$_DFF_PP0_/D; 7 of 13221 endpoints miss

The scan input misses stayed although the layout now timed them against
``rx_clk``, because the layout's estimate of the nets from the bond pads
gave these paths 0.14 ns more than sign-off's extraction. The layout's
constraints now pad the read channel and scan inputs for 0.3 ns more hold
than the budgets ask. The ``rx_data`` misses come from the change below,
which the run read halfway through.

Ports in shift mode
-------------------

The constraint check on the placed design then failed, since the shift
exception also cut the hold checks from the ports::

    fail port_hold: 11 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rx_data[0], rx_data[1], rx_data[2], rx_data[3], rx_data[4] and 6 more

The exception now starts from registers alone, so every port keeps its
hold check. Shift mode gives the read channel inputs no minimum delay,
where functional mode gives them 1.0 ns, so the layout's constraints now
take the shift figure and pad those inputs for it.

Final timing
------------

On the final layout every setup and hold check in functional and memory
test mode is met, and shift mode misses at one endpoint.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - func
     - +0.22
     - +2.90
     - +0.31
     - +0.07
   * - mbist
     - +0.22
     - +2.90
     - +0.31
     - +0.07
   * - shift
     - +5.22
     - +7.90
     - -0.14
     - -0.13

::

    fail hold/shift/slow_1p08V_125C: -0.13963 ns (at least 0), scan_in[1] to u_core.u_rx_port.pad_sync$_DFF_PP0_/SCD; 1 of 13221 endpoints miss

The ``rx_data`` misses are gone. The miss at the head of chain 1 stayed,
although the layout now asks for 0.3 ns more hold there: the path runs
from the south scan pad to the west rx registers through four inverters
that repair put in for the wire, and the layout's hold repair added no
delay to it. Why it was left is not found yet. Starting each chain on a
core flop, whose tree is 2.3 ns later than the rx tree, or a fixed delay
cell ahead of an rx or SPI chain head in the scan step, would remove it.

Electrical
----------

Every electrical item that failed lies on a pad's outside pin::

    fail slew/func/slow_1p08V_125C: 27 pins over; worst pad_out_data0/pad 3.075 ns (at most 1.2)
    fail capacitance/func/slow_1p08V_125C: 20 pins over; worst pad_out_clk/pad 8000 fF (at most 2095)

The 20 outputs into 8 pF exceed the pads' Liberty limits by design, and the
plan lists their pad pins as macro pins held to the pads' tables. The other
7 pins are the 4 mA outputs, whose 0.66 pF load gives 1.233 ns of slew at
the slow corner, 0.033 ns over the pad's limit of 1.2 ns. Neither can be
mended in the layout.

Not checked
-----------

Only the slack and electrical checks were run. The clock, port skew, DRC,
LVS, antenna, density and power checks were left to the full sign-off run.
