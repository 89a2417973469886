Sumo-Topaz integration notes
============================

Sumo-Topaz is a Blu-ray LDC and BIS decoder chip in IHP SG13G2, with its
own pad ring, twelve SRAM macros and 63,940 logic cells, built flat as one
level, ``sumo_topaz``. You connect it between the read-channel chip, which
sends recording clusters on ``rx_data``, and the drive controller, which
takes the corrected user data on ``out_data`` and configures the chip over
SPI. The ports, registers and decoding rules are specified in
``interface.rst`` and ``plan.rst``. This page gives what you need to place
the chip on a board and to test it.

Figures are quoted with the run record in ``runs/`` that measured them.
Unless a row says otherwise, they come from the current layout, signed
off by one ``make signoff`` of a clean checkout of commit 266f64c
(``runs/mbist_commands.rst``, *make signoff of a clean checkout*).

Die and pad ring
----------------

The die is 4,970 x 3,597 um (17.88 mm2). The core is 4,250 x 2,877 um, and
a band of 360 um on each side holds the pad ring and, at the die edge, the
kit's seal ring. The pads are cells of the SG13G2 I/O library, spread evenly
along each side, and each has a 70 x 70 um bond pad whose pin is on
TopMetal2. The final GDS holds the seal ring and the metal, Activ and
GatPoly fill.

The pad order on each side is listed in ``pinout.rst``.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
     - Supplies
   * - North
     - 9
     - ``core_clk``, ``rst_n``, SPI (4), ``irq``
     - 1 VDD, 1 VSS
   * - West
     - 15
     - ``rx_clk``, ``rx_data[7:0]``, ``rx_valid``, ``rx_sync``
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - East
     - 26
     - ``out_clk``, ``out_data[15:0]``, ``out_valid``, ``out_sof``, ``out_err``
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - South
     - 15
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``,
       ``mbist_fail``
     - 2 VDD, 2 VSS
   * - All
     - 65
     - 49
     - 16

Inputs use ``sg13g2_IOPadIn``. The output port and ``out_clk`` use
``sg13g2_IOPadOut16mA`` and are timed into 8 pF. The other outputs use
``sg13g2_IOPadOut4mA``, and their board load must stay at or below 0.66 pF,
the pad's own limit.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Voltage at the slow, typical and fast corners
   * - VDD (core)
     - 5
     - 1.08, 1.20 and 1.32 V
   * - VSS (core)
     - 5
     -
   * - IOVDD (pad ring)
     - 3
     - 3.0, 3.3 and 3.6 V
   * - IOVSS (pad ring)
     - 3
     -

The core grid runs on TopMetal1 and TopMetal2 from the ten core supply
pads. The repository gives no order in which the core and I/O supplies
must come up, and none has been simulated.

Clocks
------

The three clock pads are mutually asynchronous. You may drive each from its
own source at any phase.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Frequency
     - Drives
   * - ``core_clk``
     - north
     - 90 MHz (11.11 ns)
     - everything but the two below
   * - ``rx_clk``
     - west
     - up to 66 MHz (15.15 ns)
     - ``rx_port`` and the write side of the input FIFO
   * - ``spi_sck``
     - north
     - up to 20 MHz (50 ns), low between frames
     - ``spi_slave``

The constraints assume a 50% duty cycle on each clock. ``out_clk`` is an
output. The ``core_clk`` input pad drives the ``out_clk`` output pad
directly, ahead of the clock tree, so ``out_clk`` follows ``core_clk`` by
the delay of the two pads. ``rx_clk`` may run slower than 66 MHz, which
lengthens the crossing into the core as ``plan.rst`` describes, but the byte
rate must not exceed 66 MHz.

Power-up and reset
------------------

1. Hold ``rst_n`` low and ``test_mode`` and ``scan_en`` low while the
   supplies come up. Keep ``spi_csn`` high and ``spi_sck`` low.
2. Start ``core_clk`` and ``rx_clk``. ``rst_n`` resets every register
   asynchronously, but its release is synchronized in the core and rx
   domains, which leave reset two of their own clock edges after ``rst_n``
   rises. The gate-level reset test holds ``rst_n`` low for 16 core cycles
   (``tests/gatesim/README.rst``).
3. Release ``rst_n``. The first SPI frame that begins after it rises is
   taken whole. Every register is then at its reset value, and the chip
   decodes the first cluster that starts with ``rx_sync``.

Each domain can also be reset alone, while the rest of the chip goes on.
``interface.rst`` gives the outcome in each case.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it stops
     - What goes on
   * - ``CTRL.RX_SRST`` = 1
     - ``rx_port``, both sides of the input FIFO and the cluster being
       written, which is dropped. Bytes are refused until the bit is
       cleared and the next ``rx_sync`` arrives.
     - decoding and output of clusters already in the buffers
   * - ``CTRL.DEC_SRST`` = 1
     - decoder control, the decoder pipeline and ``out_port``. Clusters
       being decoded or sent are dropped, and ``out_valid`` falls within 3
       core cycles. A cluster that ends while the bit is set is dropped.
     - the cluster being written
   * - ``spi_csn`` high
     - the SPI bit counter and shift register, so a frame ended early does
       nothing
     - the core
   * - ``CTRL.MBIST_MODE`` = 1
     - the writer, decoder and output port, and every cluster in the chip
     - SPI and the register file

The soft reset bits stay set until you write them to 0. The register file
itself is reset only by ``rst_n``.

Normal operation
----------------

The chip needs no register write to decode. After reset ``CTRL`` is zero,
so every cluster that arrives on ``rx_data`` is decoded and sent. With
``rx_clk`` at 66 MHz its first word leaves at most 45,006 core cycles after
its last byte is taken at the pad, the same for every cluster, and its
32,832 words leave on consecutive ``out_clk`` cycles. In the testbench every
first word left exactly 45,000 core cycles after the cluster's reference
edge (``plan.rst``, *Decode schedule*), which is 45,004 or 45,005 core edges
after the pad edge as the ``rx_clk`` phase drifts. The bench reports this
as 45,006, the bound N + 6, for every cluster. It measured 56.38 MB/s of user
data with clusters back to back at 66 MHz (``runs/mbist_commands.rst``).

SPI runs in mode 0, most significant bit first, with 32-bit frames framed by
``spi_csn`` low. Keep ``spi_csn`` high for at least 100 ns between frames.

.. list-table::
   :header-rows: 1

   * - Bits (in order sent)
     - MOSI
     - MISO
   * - 0
     - 1 to write, 0 to read
     - 0
   * - 1 to 7
     - register address, A6 first
     - 0
   * - 8 to 15
     - ignored
     - 0
   * - 16 to 31
     - write data, D15 first
     - the register's value (before the write, for a write)

A write takes effect in the core within 6 core cycles of the rising edge of
bit 31. A frame with fewer than 32 rising edges does nothing. The frames
below are written as the 32-bit word sent on MOSI, its first bit as the most
significant.

.. list-table::
   :header-rows: 1

   * - Step
     - Frame
     - Effect
   * - Check the part
     - ``0x00000000``
     - MISO returns ``ID`` = 0x5470
   * - Enable interrupts
     - ``0x84000007``
     - ``IRQ_ENABLE`` = ``DECODED``, ``LDC_FAIL`` and ``DROP``
   * - Read the counters of the last cluster
     - ``0x06000000`` to ``0x0A000000``
     - ``LDC_CORRECTED`` to ``ERASURES``
   * - Clear the interrupt
     - ``0x8300000F``
     - writes 1 to every bit of ``IRQ_STATUS``

``irq`` is a level, high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE``
is set. The counters 0x06 to 0x0A and ``CLUSTERS`` change together at the
end of each cluster's decoding, and ``IRQ_STATUS.DECODED`` is set on the same
edge.

Port timing
-----------

Every budget is taken at the chip's pins, against the clock pin named. Any
skew between ``out_clk`` and ``out_data`` on your board comes out of the
receiver's margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Load
   * - ``rx_data``, ``rx_valid``, ``rx_sync``
     - ``rx_clk`` rising
     - input delay 1.0 ns minimum, 7.0 ns maximum
     -
   * - ``out_data``, ``out_valid``, ``out_sof``, ``out_err``
     - ``out_clk`` rising
     - output delay 0.0 ns minimum, 5.0 ns maximum
     - 8 pF, also on ``out_clk``
   * - ``spi_mosi``, ``spi_csn``
     - ``spi_sck`` falling (sampled on the rising edge)
     - input delay 0 to 20 ns
     -
   * - ``spi_miso``
     - ``spi_sck`` rising (launched on the falling edge)
     - output delay 0 to 20 ns
     - 0.66 pF
   * - ``irq``, ``mbist_fail``
     - ``core_clk`` rising
     - output delay 0 to 5 ns
     - 0.66 pF

The 4 mA pads take 2.6 ns into 0.66 pF at the slow corner, so the registers
behind ``irq``, ``mbist_fail`` and ``spi_miso`` stand beside their pads on
clock branches of their own, ahead of the core tree.

A word on the output port is launched by one rising edge of ``out_clk`` and
is captured on the next. It is valid at the pins 5.0 ns before that edge
and stays until the edge, so your receiver may need up to 5.0 ns of setup
and no hold. Into 8 pF the 16 mA pad rises in 3.96 ns and falls in 3.73 ns
at the slow corner (``design_review.rst``, R8), and the earliest data change
follows the faster fall. Hold against the 0.0 ns minimum is therefore met
by about 0.6 ns (fast corner) of placed delay ahead of each data pad.

Setup and hold of every port are met in every mode and at every corner
(``slack``, 57 of 57 items, ``runs/mbist_commands.rst``). At the slow
corner ``spi_miso`` has +0.132 ns of setup, ``spi_mosi`` +1.690 ns and
``spi_csn`` +1.977 ns of recovery. The run records give the hold of each
port only where it is the chip's worst, +0.073 ns at the fast corner.

Memory self-test
----------------

The self-test runs all twelve macros in parallel at ``core_clk`` speed,
with test software reading the failures over SPI. Keep ``test_mode`` low.

1. Write ``CTRL`` = 0x0004 (``0x81000004``) to set ``MBIST_MODE``. Entry
   drops every cluster in the chip and refuses input bytes. Wait for
   ``STATUS.MBIST_ACTIVE``, 16 core cycles later.
2. Write ``MBIST_CTRL`` with ``START`` and the algorithm:

   .. list-table::
      :header-rows: 1

      * - Write
        - Frame
        - Steps
        - Core cycles without stalls
      * - 0x8000 or 0x8003
        - ``0x90008000``
        - March C- then checkerboard (0 to 9)
        - 28,705 (319 us at 90 MHz)
      * - 0x8001
        - ``0x90008001``
        - March C- (0 to 5)
        - 20,501 (228 us)
      * - 0x8002
        - ``0x90008002``
        - checkerboard (6 to 9)
        - 8,207 (91 us)

3. While ``MBIST_STATUS.BUSY`` is set, read ``LOG_INFO``. When its ``VALID``
   bit is set, read ``LOG_ADDR`` and ``LOG_BITS0`` to ``LOG_BITS3``, then
   write ``LOG_POP`` (``0x99000000``). Repeat until ``VALID`` is clear.
4. The run ends with ``DONE`` and ``IRQ_STATUS.MBIST_DONE``. ``FAIL``,
   ``MBIST_FAILMAP`` and the ``mbist_fail`` pin keep the result until the
   next ``START``. Empty the log as in step 3.
5. Write ``CTRL`` = 0 (``0x81000000``) to leave the mode, which takes 16
   core cycles. A run still going is abandoned. A ``START`` written before
   ``MBIST_ACTIVE`` is set, or during a run up to its last cycle, is
   ignored, and a write during a run does not change its algorithm.

The log holds 4 entries. When a read fails and the log is full, the run
stops (``STALLED``) and goes on from the same place when you pop an entry,
so every failing read reaches the log however slowly you read it. A read
that fails in several macros gives one entry for each.

To build a failure bitmap, take each entry as one failing read: the macro
(0 to 4 the banks of buffer 0, 5 its small macro, 6 to 10 the banks of
buffer 1, 11 its small macro), the address (0 to 2,047, or 0 to 255 in a
small macro) and a 64-bit vector in which a set bit is a data bit that read
wrong. The step tells you what was expected, and so in which direction the
bit failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Element
     - Expected
   * - 1 (up) and 3 (down)
     - read 0 and write 1
     - 0
   * - 2 (up) and 4 (down)
     - read 1 and write 0
     - 1
   * - 5
     - read 0
     - 0
   * - 7
     - checkerboard
     - 0x5555555555555555 at even addresses, 0xAAAAAAAAAAAAAAAA at odd ones
   * - 9
     - inverse checkerboard
     - 0xAAAAAAAAAAAAAAAA at even addresses, 0x5555555555555555 at odd ones

Steps 0, 6 and 8 only write, so they never appear in the log. Banks 0 to 4
of buffer 0 stand west to east along the north edge of the core, and those
of buffer 1 along the south edge, mirrored. The two small macros stand in
the west of the spine, buffer 0's above buffer 1's. How an address and bit
map to rows and columns inside a macro is not in this repository.

Scan test
---------

Every flop is on one of four scan chains, from ``scan_in[3:0]`` to
``scan_out[3:0]``. Set ``test_mode`` high for the whole test. It forces the
clock gates on, bypasses the reset synchronizers from ``rst_n``, stops the
rx soft reset and stops ``spi_csn`` from clearing the SPI logic, so SPI
frames cannot be used. Hold ``rst_n`` high while shifting and capturing.
``scan_en`` high shifts and low captures. Change ``scan_en`` and
``test_mode`` only while the shift clock is stopped, because sign-off holds
both constant in every mode and times no path from them. The ``scan_en``
tree reaches the 9,804 scan enables through 1,847 buffers and inverters in
26 levels (floorplan check of ``runs/mbist_commands.rst``), and its delay
is not measured. Each
scan output is gated with ``test_mode`` at its chain end, so it reads 0
whenever ``test_mode`` is low, and the chain-end registers are clocked from
the core tree like their neighbours.

Drive one shift clock of 25 MHz (40 ns) into all three clock pads, and
keep ``spi_csn`` high. The constraints give every port a quarter of the
period each way. Inputs may change from 0 to 10 ns after the rising edge,
and outputs are valid from 30 ns after it until the next rising edge. The
gate-level scan test changes ``scan_in`` 10 ns after the rising edge,
strobes ``scan_out`` at 35 ns, and holds the clock high for the first
20 ns.

The layout writes the chain order to ``scan_chains.txt`` in its results
folder (``flow/scan_chains.tcl``). Take the lengths from that file of the
layout you receive. On the final layout
(``build/flow/results/ihp-sg13g2/sumo_topaz/base/scan_chains.txt``) they
are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock domains, from ``scan_in``
     - Lockup latch after
     - Shift cycles
   * - 0
     - 2,450
     - 164 ``rx_clk``, then 2,286 ``core_clk``
     - flop 164
     - 2,450
   * - 1
     - 2,451
     - 2 ``rx_clk``, then 2,449 ``core_clk``
     - flop 2
     - 2,451
   * - 2
     - 2,451
     - 15 ``spi_sck``, then 2,436 ``core_clk``
     - flop 15
     - 2,451
   * - 3
     - 2,451
     - 1 falling-edge and 21 rising-edge ``spi_sck``, then 2,429 ``core_clk``
     - flop 22
     - 2,450

Falling-edge flops open a chain and ``core_clk`` flops close it, so each
chain passes from one clock domain to another once, through a lockup latch
(``sg13g2_dllrq_1``). The latch is open while the earlier domain's clock is
low and holds the data through its high phase, because the ``core_clk`` tree
reaches its registers about 2.3 ns after the ``rx_clk`` and ``spi_sck``
trees at the slow corner (``runs/signoff_whole.rst``). Neither the latch nor
the falling-edge flop at the head of chain 3 adds a shift cycle, so a full
load takes 2,451 cycles (98 us). Each chain starts with two delay cells
behind its ``scan_in`` pad. The gate-level scan test flushed all four
chains with no mismatch (``runs/layout_52.rst``, on the routed netlist that
the final layout keeps).

Capture with one pulse of the same shift clock on all three clock pads,
with ``scan_en`` low, at the 40 ns period. The shift constraints time the
functional paths for setup at that period between all three trees. Hold of
a path within one clock domain is timed in functional and memory test mode,
on the same trees. At-speed capture is not constrained. The macros are not
on the chains, so their read data is unknown in a capture unless your
patterns write the words first.

The paths between clock domains have no hold check in any mode, because
the functional constraints cut hold between the clocks and the shift
constraints cut hold at every functional flop input. Pattern generation must
therefore mask the capture of every register whose input cone starts in
another clock domain.

.. list-table::
   :header-rows: 1

   * - Launched by
     - Captured by (mask these)
   * - ``u_core.u_fifo.write_gray`` (``rx_clk``)
     - ``u_core.u_fifo.u_write_sync.meta`` (``core_clk``)
   * - ``u_core.u_fifo.storage`` (``rx_clk``)
     - the read side of the FIFO (``u_core.u_fifo.read_count``,
       ``read_gray``) and the registers of ``u_core.u_writer``
       (``core_clk``)
   * - ``u_core.u_spi.read_toggle``, ``write_toggle`` (``spi_sck``)
     - ``u_core.u_regfile.u_toggle_sync.meta`` (``core_clk``)
   * - ``u_core.u_spi.address``, ``write_data`` (``spi_sck``)
     - the registers of ``u_core.u_regfile`` that take them:
       ``spi_read_data``, ``rx_srst``, ``dec_srst``, ``mbist_mode``,
       ``mbist_start``, ``mbist_alg``, ``log_pop``, ``irq_enable``,
       ``irq_status`` and ``irq`` (``core_clk``)
   * - ``u_core.u_regfile.spi_read_data`` (``core_clk``)
     - ``u_core.u_spi.spi_miso`` (falling edge of ``spi_sck``)

Timing views
------------

``make views FLOW_BUILD=<layout folder>`` writes the hand-off views of a
layout to ``build/views/<layout folder name>``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout with seal ring and fill
   * - Netlist
     - the routed netlist, with the scan chains and the clock tree
   * - SPEF
     - the extracted parasitics at the maximum RC (slow) and minimum RC
       (fast) extraction corners
   * - SDC
     - the constraints of the ``func``, ``shift`` and ``mbist`` modes
   * - LEF
     - the abstract of the chip
   * - Liberty
     - one timing model at each corner below, on the extracted wires and
       the functional constraints, with the board drivers left out

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Pads
     - SRAM macros
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C, the macros' only fast view

Every mode assumes 0.33 ns of setup uncertainty and 0.05 ns of hold
uncertainty on every clock, propagated clocks, and on-chip variation of 5%
as derates of 0.95 (early) and 1.05 (late) on cell and net delays. The
inputs are driven by ``sg13g2_buf_4`` in the SDC, and the Liberty models
are written without that driver, so you add your own. Sign-off extracted
the layout itself and timed each mode at each corner in a session of its
own.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``, ``mbist``
     - slow
     - +0.132 (``spi_miso``)
     - +0.299
   * - ``func``, ``mbist``
     - typical
     - +1.965
     - +0.165
   * - ``func``, ``mbist``
     - fast
     - +2.846
     - +0.073
   * - ``shift``
     - slow
     - +5.132
     - +0.299
   * - ``shift``
     - typical
     - +6.965
     - +0.165
   * - ``shift``
     - fast
     - +7.846
     - +0.073

The table is from the sign-off run of ``runs/mbist_commands.rst``, on the
filled and sealed layout.

Power and IR drop
-----------------

Power and IR drop are taken in the peak decode window of the testbench's
workload run: the LDC decode of a maximum-erasure cluster while the other
buffer fills at full rate, with three such clusters back to back at 66 MHz.
The window runs from 2,378.86 to 2,815.44 us of the run (436.6 us,
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power in the window
     - 69.001 mW (internal 44.720, switching 23.923, leakage 0.358), typical corner
     - ``mbist_commands.rst``
   * - Clock, pads and macros, of that (the sign-off report's groups)
     - 14.851, 9.272 and 2.877 mW
     - ``mbist_commands.rst``
   * - Static IR drop
     - VDD 0.885% (10.6 mV), VSS 0.912% (10.9 mV), limit 1.6%
     - ``mbist_commands.rst``

The limit of 1.6% at the peak is the specification's 2% at 1.25 times the
peak. It covers the drop from the supply pads to the cells alone, so the
drop in your package and board adds to it. Power averaged over a cluster period, in scan
shift and in the memory self-test is not measured.

Open items and known limits
---------------------------

* The current layout is signed off by ``make signoff``, but the sign-off
  run with the release bars has not been run on it (release 1.0 passed
  both, ``runs/signoff_closure.rst``).
* The 8 pF load of the output port lies above the 16 mA pad's Liberty limit,
  though within its tables, and the 4 mA pads slew in 1.233 ns into
  0.66 pF at the slow corner, 0.033 ns above their limit
  (``runs/signoff_timing.rst``). Sign-off holds both to the pads' tables.
* The SRAM macros are timed at -55 C in the fast corner, whose cells are at
  -40 C (``design_review.rst``, R12).
* Capture is timed at 25 MHz alone, and the paths between clock domains
  must be masked as given under *Scan test*. The delay of the ``scan_en``
  tree is not measured.
* The input port has no back-pressure. The byte rate must not exceed
  66 MHz, and a cluster that finds both buffers busy is dropped whole
  (``interface.rst``).
* The logic is 63,940 cells against the 31,000 planned (``plan.rst``,
  *Planned size*).
* Supply sequencing, input clock jitter, ESD and latch-up are not measured.
