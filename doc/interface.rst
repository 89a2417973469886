Sumo-Topaz interface
====================

This is what you see at the pins of ``sumo_topaz`` and in its SPI registers.
The decoding rules, the cluster format and the latency are given in
``plan.rst``.

Ports
-----

Every signal port passes through a pad of the SG13G2 I/O library. Inputs use
``sg13g2_IOPadIn``. The output port and ``out_clk`` use
``sg13g2_IOPadOut16mA``, and the other outputs ``sg13g2_IOPadOut4mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - north
     - in
     -
     - core clock, 90 MHz
   * - ``rst_n``
     - north
     - in
     - async
     - chip reset, active low
   * - ``spi_sck``
     - north
     - in
     -
     - SPI clock, up to 20 MHz, low between frames (mode 0)
   * - ``spi_csn``
     - north
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - north
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - north
     - out
     - ``spi_sck``
     - SPI data out, changes on the falling edge
   * - ``irq``
     - north
     - out
     - ``core_clk``
     - interrupt, active high, level
   * - ``rx_clk``
     - west
     - in
     -
     - read-channel clock, up to 66 MHz
   * - ``rx_data[7:0]``
     - west
     - in
     - ``rx_clk``
     - cluster byte
   * - ``rx_valid``
     - west
     - in
     - ``rx_clk``
     - ``rx_data`` holds a byte
   * - ``rx_sync``
     - west
     - in
     - ``rx_clk``
     - with ``rx_valid``, marks the first byte of a cluster
   * - ``out_clk``
     - east
     - out
     -
     - ``core_clk`` forwarded
   * - ``out_data[15:0]``
     - east
     - out
     - ``out_clk``
     - two user bytes, the earlier one in bits 15 to 8
   * - ``out_valid``
     - east
     - out
     - ``out_clk``
     - ``out_data`` holds a word
   * - ``out_sof``
     - east
     - out
     - ``out_clk``
     - first word of a cluster
   * - ``out_err``
     - east
     - out
     - ``out_clk``
     - the word belongs to an uncorrectable LDC codeword
   * - ``test_mode``
     - south
     - in
     - static
     - test mode: clock gates on, reset synchronizers bypassed
   * - ``scan_en``
     - south
     - in
     - static
     - scan shift enable
   * - ``scan_in[3:0]``
     - south
     - in
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - south
     - out
     - ``scan_clk``
     - scan chain outputs; each is its chain's last flop ANDed with
       ``test_mode``, so it reads 0 whenever ``test_mode`` is low
   * - ``mbist_fail``
     - south
     - out
     - ``core_clk``
     - the last MBIST run found a failure (``MBIST_STATUS.FAIL``)

The supplies are five core VDD and five VSS pads, and three IOVDD and three
IOVSS pads. The 4 mA outputs (``spi_miso``, ``irq``, ``scan_out``,
``mbist_fail``) drive at most 0.66 pF on the board, which is the pad's own
limit. ``irq`` and ``mbist_fail`` are registered on ``core_clk`` and are timed
with 0 to 5 ns of output delay against it. ``scan_out`` is timed in ``shift``
mode alone, against the shift clock; in ``func`` and ``mbist`` it is held at
0 by ``test_mode`` and has no budget. ``test_mode`` and ``scan_en`` must be low in normal operation.

Input port
~~~~~~~~~~

A byte is taken on each rising edge of ``rx_clk`` at which ``rx_valid`` is
high. Inputs have 7.0 ns maximum and 1.0 ns minimum delay against
``rx_clk``. ``rx_sync`` high with ``rx_valid`` marks the first byte of a
cluster, and a cluster is exactly 76,880 bytes. ``rx_valid`` may be low for
any number of cycles anywhere in a cluster. There is no back-pressure, and
the byte rate must not exceed 66 MHz, which is what the core can take.

* Bytes before the first ``rx_sync`` after a reset are ignored.
* ``rx_sync`` early (before the 76,880th byte): the cluster in progress is
  dropped, and the byte with ``rx_sync`` starts a new cluster.
* ``rx_sync`` late: bytes after the 76,880th are ignored until the next
  ``rx_sync``.
* Input while both buffers are busy: a cluster whose ``rx_sync`` finds no free
  buffer is dropped whole, and its bytes are ignored up to the next
  ``rx_sync``. With clusters at the nominal rate this cannot happen, because a
  buffer is free again 77,832 core cycles after its cluster ends.

A cluster dropped at the input sets ``IRQ_STATUS.DROP`` and counts in
``DROPPED``. These are the clusters cut by an early ``rx_sync``, refused for
want of a buffer, cut by ``CTRL.RX_SRST`` or MBIST entry while being written,
or ended while ``CTRL.DEC_SRST`` is set. Clusters lost while decoding or
being output, by a reset or MBIST entry, are not counted.

Output port
~~~~~~~~~~~

Each decoded cluster leaves as 32,832 words on 32,832 consecutive cycles of
``out_clk``, in user order (``plan.rst``), with ``out_valid`` high throughout
and ``out_sof`` high on the first word only. ``out_err`` is high on every
word of an uncorrectable LDC codeword (108 words each). Between clusters
``out_valid``, ``out_sof``, ``out_err`` and ``out_data`` are low. The first
word is launched by the ``core_clk`` edge 45,000 cycles after the reference
edge defined in ``plan.rst``. Data has 5.0 ns maximum and 0.0 ns minimum
output delay against ``out_clk``, into 8 pF, so you capture it on the rising
edge of ``out_clk`` that follows its launch.

SPI
~~~

SPI runs in mode 0 (``spi_sck`` low when idle, data sampled on the rising
edge), most significant bit first, up to 20 MHz. A frame is 32 bits, framed
by ``spi_csn`` low. ``spi_mosi`` and ``spi_csn`` have 0 to 20 ns of input
delay after the falling edge of ``spi_sck``, on which a mode 0 master changes
them, and ``spi_miso`` has 20 ns of output delay against the rising edge.
``spi_csn`` must stay high for at least 100 ns between frames.

.. list-table::
   :header-rows: 1

   * - Bits (in order sent)
     - MOSI
     - MISO
   * - 0
     - 1 for a write, 0 for a read
     - 0
   * - 1 to 7
     - register address, A6 first
     - 0
   * - 8 to 15
     - ignored
     - 0
   * - 16 to 31
     - write data, D15 first
     - read data, D15 first

MISO returns the register's value for reads and writes alike (for a write,
the value before the write). The core samples the register after bit 7, so
the value is that of a cycle between bits 8 and 15. A write takes effect in
the core within 6 core cycles of the rising edge of bit 31. A frame with
fewer than 32 rising edges does nothing, and edges beyond the 32nd are
ignored. Reading an address that has no register returns zero, and writing
it does nothing.

Registers
---------

All registers are 16 bits wide. Fields not listed read as zero. Reset
values are zero unless stated.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5470
   * - 0x01
     - ``CTRL``
     - RW
     - bit 0 ``RX_SRST``, bit 1 ``DEC_SRST``, bit 2 ``MBIST_MODE``
   * - 0x02
     - ``STATUS``
     - RO
     - bit 0 ``BUF0_BUSY``, bit 1 ``BUF1_BUSY``, bit 2 ``RX_ACTIVE``, bit 3
       ``DECODING``, bit 4 ``OUTPUT_ACTIVE``, bit 5 ``MBIST_ACTIVE``
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - bit 0 ``DECODED``, bit 1 ``LDC_FAIL``, bit 2 ``DROP``, bit 3
       ``MBIST_DONE``
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - same bits as ``IRQ_STATUS``
   * - 0x05
     - ``CLUSTERS``
     - RO
     - clusters decoded since reset, modulo 2^16
   * - 0x06
     - ``LDC_CORRECTED``
     - RO
     - LDC codewords of the last cluster with at least one corrected symbol
   * - 0x07
     - ``LDC_FAILED``
     - RO
     - uncorrectable LDC codewords of the last cluster
   * - 0x08
     - ``BIS_FAILED``
     - RO
     - uncorrectable BIS codewords of the last cluster
   * - 0x09
     - ``SYMBOLS_CORRECTED``
     - RO
     - LDC symbols (data and check) corrected in the last cluster
   * - 0x0A
     - ``ERASURES``
     - RO
     - LDC symbols of the last cluster in erased runs, including those of
       codewords decoded for errors only, saturating at 65,535
   * - 0x0B
     - ``DROPPED``
     - RO
     - clusters dropped since reset, modulo 2^16
   * - 0x10
     - ``MBIST_CTRL``
     - RW
     - bits 1:0 ``ALG`` (0 or 3 both, 1 March C- only, 2 checkerboard only),
       bit 15 ``START`` (write 1 to start a run; reads 0). A write during a
       run changes ``ALG`` but not the run, which keeps the algorithm of its
       own ``START``
   * - 0x11
     - ``MBIST_STATUS``
     - RO
     - bit 0 ``BUSY``, bit 1 ``DONE``, bit 2 ``FAIL``, bit 3 ``LOG_FULL``, bit 4
       ``STALLED``, bits 7:5 ``LOG_COUNT`` (0 to 4)
   * - 0x12
     - ``MBIST_FAILMAP``
     - RO
     - bits 11:0, the macros that failed in the last run
   * - 0x13
     - ``LOG_INFO``
     - RO
     - head entry: bit 15 ``VALID``, bits 11:8 macro, bits 3:0 step
   * - 0x14
     - ``LOG_ADDR``
     - RO
     - head entry: bits 10:0, the address
   * - 0x15 to 0x18
     - ``LOG_BITS0`` to ``LOG_BITS3``
     - RO
     - head entry: failing bits 15:0, 31:16, 47:32 and 63:48
   * - 0x19
     - ``LOG_POP``
     - WO
     - any write removes the head entry, and does nothing while the log is
       empty

The counters 0x06 to 0x0A are updated together when the decoding of a
cluster ends, at the same edge as ``CLUSTERS`` and ``IRQ_STATUS.DECODED``.
``IRQ_STATUS.LDC_FAIL`` is set with ``DECODED`` when the cluster has an
uncorrectable LDC codeword (``LDC_FAILED`` not zero). ``irq`` is high while
any bit of ``IRQ_STATUS AND IRQ_ENABLE`` is set.

In ``STATUS``, ``BUF0_BUSY`` and ``BUF1_BUSY`` are set from the ``rx_sync``
that claims the buffer until its last word leaves or the cluster is dropped.
``RX_ACTIVE`` is set while a cluster is being written, ``DECODING`` from the
reference edge to the end of decoding, and ``OUTPUT_ACTIVE`` from the first
word to the last. Each edge lies within a few cycles of its event.

Macros are numbered 0 to 4 for the banks of buffer 0, 5 for its small macro,
6 to 10 for the banks of buffer 1 and 11 for its small macro.

MBIST
~~~~~

Set ``CTRL.MBIST_MODE`` to enter MBIST mode. Entry drops every cluster in
the chip, and ``STATUS.MBIST_ACTIVE`` is set once the macros are switched to
their BIST ports. Write ``MBIST_CTRL`` with ``START`` set to begin a run.
``BUSY`` is set from the start to the end of the run, and ``DONE`` at its
end, with ``IRQ_STATUS.MBIST_DONE`` one cycle after ``DONE``. ``DONE``,
``FAIL``, ``MBIST_FAILMAP`` and the ``mbist_fail`` pin keep the result of the
last run until the next ``START``, which also empties the log. When a failing
read finds the log full, the run stalls (``STALLED``) until an entry is
popped. Read the head entry from ``LOG_INFO`` to ``LOG_BITS3`` and write
``LOG_POP``, until ``LOG_INFO.VALID`` is clear. A ``START`` before
``MBIST_ACTIVE`` is set, or during a run, is ignored, and a run carries out
the algorithm of its own ``START``.

A run takes 28,705 core cycles with both algorithms and no stalls (20,501 for
March C- alone and 8,207 for the checkerboard). These count from the edge on
which the ``START`` write takes effect in the register file to the edge that
sets ``DONE``, and ``BUSY`` is high for one cycle less.

Clear ``CTRL.MBIST_MODE`` to leave the mode. Entering and leaving the mode
each take 16 core cycles. A run still going is abandoned. ``BUSY`` clears,
``DONE`` and ``IRQ_STATUS.MBIST_DONE`` stay clear, and ``FAIL``,
``MBIST_FAILMAP`` and the log keep what the run had found.

When requests meet
------------------

A write is in the cycle in which it takes effect in the register file.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write of 1 to an ``IRQ_STATUS`` bit that the core sets in the same
       cycle
     - the bit stays set
   * - ``LOG_POP`` in the cycle that a new entry enters the log
     - both take effect
   * - SPI read of a register that the core updates in the cycle it is sampled
     - old or new value; the order is free
   * - ``START`` written in the cycle that a run ends
     - ignored, since the run is still busy
   * - ``CTRL.RX_SRST``, ``CTRL.DEC_SRST`` or ``CTRL.MBIST_MODE`` taking
       effect within a cycle of a cluster's reference edge or of its
       ``rx_sync``
     - the cluster is handled as if it had ended (or begun) just before or
       just after the change; which one is free
   * - ``CTRL.MBIST_MODE`` set during a cluster
     - every cluster in the chip is dropped (input, decode and output);
       ``out_valid`` falls within 3 core cycles
   * - ``CTRL.MBIST_MODE`` cleared with a cluster waiting at the input
     - bytes are refused until the mode has been left; the first ``rx_sync``
       after that starts a clean cluster
   * - 33 or more erasures in an LDC codeword
     - decoded for errors only
   * - ``rx_sync`` early or late, input with both buffers busy
     - as under *Input port*

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` low
     - Resets every register of the chip to its reset value, frees both
       buffers, stops the output at once and clears the SPI frame logic. The
       core and rx domains leave reset two of their own clock edges after
       ``rst_n`` rises, and the third ``rx_clk`` edge after ``rst_n`` rises is
       the first that takes a byte. The first SPI frame that begins after
       ``rst_n`` rises is taken whole. A frame cut by ``rst_n`` is lost, and
       the rest of it is ignored, since it has fewer than 32 edges.
   * - ``CTRL.RX_SRST`` = 1
     - Holds ``rx_port``, both sides of the input FIFO and the writer's
       cluster in progress in reset. The cluster in progress is dropped and
       bytes are refused. Buffers that are decoding or being output go on.
       After the bit is cleared, the core side leaves reset at once and the rx
       side two ``rx_clk`` edges later, and the first ``rx_sync`` taken after
       that starts a clean cluster.
   * - ``CTRL.DEC_SRST`` = 1
     - Holds ``decode_ctrl``, the decoder pipeline and ``out_port`` in reset.
       Clusters that are decoding or being output are dropped, and
       ``out_valid`` falls within 3 core cycles. The cluster being written
       goes on, but one that ends while the bit is set is dropped. After the
       bit is cleared, the next cluster to end is decoded as usual.
   * - ``spi_csn`` high
     - Clears the SPI bit counter and shift register. A frame ended early
       does nothing.

Registers of the register file are reset only by ``rst_n``. The soft reset
bits stay set until they are written to 0.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and
``rst_n`` acts directly, and ``spi_csn`` does not clear the SPI logic, so
SPI frames cannot be used in test mode.
