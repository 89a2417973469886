Sumo-Topaz design specification
===============================

Sumo-Topaz corrects Blu-ray recording clusters for an archival drive. It takes
each demodulated cluster one byte at a time on ``rx_clk``, stores it in one of
two cluster buffers, decodes the burst-indicator subcode (BIS) and then the
long-distance code (LDC) in place, and streams the 65,664 user bytes of the
cluster to the drive controller on a 16-bit port. The chip is built flat in
IHP SG13G2: one layout holds the 65-pad ring, the logic and twelve SRAM macros,
and sign-off runs on that one level, ``sumo_topaz``.

This document is the specification. The ports and registers are specified in
``interface.rst``, and the review of the plan is kept in ``design_review.rst``.
The reference model in ``model/`` implements every rule given here.

Code and field
--------------

Both codes are Reed-Solomon codes over GF(2^8) with the field polynomial
x^8+x^4+x^3+x^2+1 (0x11D) and the primitive element alpha = 0x02. The generator
polynomial of both is g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^31), so
each codeword has 32 check symbols and a minimum distance of 33.

.. list-table::
   :header-rows: 1

   * - Code
     - Codewords a cluster
     - n, k
     - Capability
   * - LDC
     - 304
     - 248, 216
     - 16 errors, or e errors and rho erasures with 2e + rho <= 32
   * - BIS
     - 24
     - 62, 30
     - the same

Symbols of a codeword are numbered 0 to n-1 in the order in which they are
sent. Symbol i is the coefficient of x^(n-1-i), so its *position* (the power
of its locator alpha^position) is n-1-i. Symbols 0 to k-1 carry data and
symbols k to n-1 the check symbols, which are the remainder of
d(x) x^32 divided by g(x), where d(x) holds the data symbols.

Cluster format
--------------

A cluster has 496 rows of 155 bytes, 76,880 bytes in all, sent row by row.
Each row holds four 38-byte LDC runs separated by three BIS bytes::

    LDC 38 | BIS | LDC 38 | BIS | LDC 38 | BIS | LDC 38

Row r (0 to 495) holds the LDC bytes x = 0 to 151 of the row (counted over the
row's LDC bytes alone, in stream order) and the BIS bytes col = 0 to 2. The
byte at row column m (0 to 154) is LDC byte x = m - m div 39 unless
m = 38, 77 or 116, which are BIS bytes 0, 1 and 2. LDC byte x lies in run
q = x div 38.

LDC permutation
   Rows 2p and 2p+1 form row pair p (0 to 247). Row pair p carries symbol p of
   all 304 LDC codewords. The LDC byte with index j = 152 (r mod 2) + x of the
   pair belongs to codeword ``c = (j + 3p) mod 304``.

BIS permutation
   Rows 8s to 8s+7 carry symbol s (0 to 61) of all 24 BIS codewords, three a
   row. The BIS byte with index j = 3 (r mod 8) + col of the group belongs to
   BIS codeword ``b = (j + 5s) mod 24``.

User order
   The user data of a cluster is the 216 data symbols of LDC codeword 0, then
   those of codeword 1, and so on to codeword 303: 65,664 bytes. BIS data is
   used only to find erasures and is not sent out.

Erasures
   A BIS byte has *failed* when the BIS decoder corrected it or when its BIS
   codeword was uncorrectable. The BIS bytes of a cluster are ordered in
   stream order, f = 3r + col (0 to 1,487). Run q of row r lies between BIS
   bytes f = 3r + q - 1 and f = 3r + q, and it is *erased* when both have
   failed. A neighbour outside 0 to 1,487 (for the first run of row 0 and the
   last run of row 495) counts as not failed, so those two runs are never
   erased. Every LDC symbol in an erased run is an erasure. When an LDC
   codeword has more than 32 erasures, the erasures are ignored and it is
   decoded for errors only (rho = 0).

Decoding rules
--------------

Each codeword is decoded from its 32 syndromes S_i = r(alpha^i), i = 0 to 31,
and its erasure positions. The key equation is solved by the inversionless
Berlekamp-Massey algorithm with erasure initialization, run for exactly 32
iterations: iterations 1 to rho multiply the locator by (1 + alpha^P x) for
each erasure position P, and the rest compute a discrepancy and update the
locator Lambda(x) and its length L. The solver starts with Lambda = B = 1,
gamma = 1 and L = 0. An erasure step sets B to the new locator and L to the
step number, so after rho steps L = rho and B is the erasure locator. A
discrepancy step computes Delta = sum of Lambda_j S_(r-1-j) and replaces
Lambda by gamma Lambda + Delta x B. When Delta is not zero and
2L <= r - 1 + rho, it then sets B to the old Lambda, L to r + rho - L and
gamma to Delta, and otherwise B to x B. The error evaluator is
Omega(x) = S(x) Lambda(x) mod x^32, with S(x) = S_0 + S_1 x + ... + S_31 x^31.
The error value at position P, with X = alpha^P, is::

    e = X * Omega(1/X) / Lambda'(1/X)

where Lambda' is the formal derivative. A codeword is *uncorrectable* when
any of these holds:

* 2L - rho > 32, where rho is the number of erasures used (0 for errors
  only);
* the degree of Lambda differs from L;
* the number of positions P of the codeword's own range (0 to 247 for LDC,
  0 to 61 for BIS) with Lambda(alpha^-P) = 0 differs from L.

The degree rule never decides alone, because in this algorithm the degree
never exceeds L, and a lower degree leaves fewer than L roots. It is kept as
a cheap early flag.

Otherwise the codeword is *correctable*, and each symbol at a root position
is replaced by the received symbol plus (XOR) its error value. A symbol whose
error value is zero, such as an erasure that was received right, is not
counted as corrected. Check symbols count like data symbols. An
uncorrectable codeword is left exactly as received,
and its words leave the output port with ``out_err`` high. A codeword with
zero syndromes and no erasures is correctable with nothing to correct.

The rule on 2L - rho matters beyond the code's limit: with 31 erasures and one
further error, iteration 32 raises L to 32 and the locator gets a 32nd root
whose place depends on the error's value. Without the rule the root count can
match the degree, and wrong bytes would be written with ``out_err`` low.

Decoder architecture
--------------------

One datapath decodes both codes, because both have 32 check symbols. It is a
four-stage pipeline in which every stage takes exactly one slot of S cycles
for each codeword.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work in its slot
   * - 0
     - ``syndrome_lanes`` with ``erasure_gen``
     - reads the codeword, LANES symbols a cycle; 32 syndromes; list of up to
       32 erasure positions and the erasure count
   * - 1
     - ``kes``
     - one load cycle, 32 iterations one a cycle, then the 32 coefficients of
       Omega one a cycle on the same 32 discrepancy multipliers
   * - 2
     - ``chien_forney``
     - LANES positions a cycle; root count; Forney values; up to 32 held
       corrections; the verdict at the end of the slot
   * - 3
     - ``writeback`` (LDC) or ``bis_decoder`` (BIS)
     - rewrites the words that hold corrections of a correctable LDC
       codeword; writes the failure word of a BIS codeword

``LANES`` is 2. The lanes then read one word every 4 cycles, and a
codeword's 31 words take 4 + 30 x 4 + 4 = 128 cycles. The Chien search takes
1 + 124 + 2 + 1 = 128 cycles to give its verdict, and ``kes`` needs 65
(1 + 32 + 32), so the slot is S = 128 cycles. At LANES = 4 the lanes and the
Chien search need 66 cycles, which sets S = 66, and at LANES = 8 the solver
sets S = 65. ``LANES`` = 2 was chosen because it gives the fewest cells: the
first synthesis counted 77,444 cells at LANES = 4 (see ``runs/``). The slot
never depends on the errors, so the schedule is the same for every cluster.
RTL assertions check that ``kes`` and the Chien search are idle at every slot
boundary and that the lanes finish each codeword within its slot.

``decode_ctrl`` meets the byte writer with one-cycle ``fill_start``,
``fill_done`` and ``fill_abort`` pulses that name the buffer on
``fill_buffer``. Its counters are valid in the cycle of ``cluster_decoded``,
and ``out_buffer`` names the buffer to the output port from the cycle after
``out_start``.

Decode schedule
---------------

Every time below counts core cycles from the *reference edge*, the
``core_clk`` edge on which the last byte of a cluster leaves the input FIFO.

.. list-table::
   :header-rows: 1

   * - Phase
     - Start
     - Length
   * - BIS decode, 24 codewords through four stages
     - 16
     - 27 slots, 3,456 cycles
   * - Run-erasure map, 31 words
     - 3,482
     - 31 x 25 cycles and 5 to write the last word, 780 cycles
   * - LDC decode, 304 codewords through four stages
     - 4,266
     - 307 slots, 39,296 cycles
   * - Decode ends (``cluster_decoded``)
     - 43,562
     -
   * - Counters, ``CLUSTERS`` and ``IRQ_STATUS.DECODED`` change
     - 43,563
     -
   * - First output word
     - N = 45,000
     - 32,832 cycles

``decode_ctrl`` launches the first output word on the N-th core edge after
the reference edge, N = 45,000, whatever the cluster holds. The last
write-back window ends at cycle 43,497. Each cycle added to the slot moves
the end of decoding by 334 cycles (27 + 307 slots), so the margin of 1,437
cycles between the counters' update and N leaves room for four more pipeline
registers in the lanes or the Chien search. ``out_port`` starts its reads
OUT_LEAD = 8 cycles ahead of the first word. At LANES = 4 the same schedule
gives N = 24,000, with the map at 1,808, the LDC decode at 2,592, the end
of decoding at 22,854 and the counters' update at 22,855.

Latency reference
   In simulation the reference edge is the third ``core_clk`` rising edge
   strictly after the ``rx_clk`` rising edge that writes the last byte into
   the input FIFO, which is the ``rx_clk`` edge after the one that takes the
   byte at the pad. In silicon the synchronizer can take one more core cycle.
   Counted in ``core_clk`` edges from the ``rx_clk`` edge that takes the last
   byte at the pad, the reference edge is therefore 4 or 5 edges later in
   simulation and at most 6 in silicon, with ``rx_clk`` at 66 MHz (an
   ``rx_clk`` period is 1.36 core periods). At a lower ``rx_clk`` rate the
   first step takes longer: at 32 MHz the count is 5 or 6 in simulation.

Latency figure
   ``latency_cycles`` = N + 6 = 45,006 core cycles. This bounds, for every
   cluster and every phase of ``rx_clk`` at 66 MHz, the number of core edges from the
   ``rx_clk`` edge that takes the last byte at the pad to the core edge that
   launches the first output word. The requirement is 48,000 or less.

Throughput
   A cluster takes 76,880 / 66 MHz = 1.1648 ms to arrive (104,836 core
   cycles), and its output takes 32,832 core cycles. With back-to-back input
   at 66 MHz, output starts repeat every 1.1648 ms, which is
   65,664 / 1.1648 ms = 56.37 MB/s of user data. Decode plus output end
   77,832 cycles after the reference edge, so a buffer is free 27,000 cycles
   before the cluster after next begins.

Memories
--------

Each cluster buffer (``cluster_buffer``) holds five RM_IHPSG13_1P_2048x64_c2_bm_bist
macros (banks 0 to 4, module ``sram_2048x64``) and one
RM_IHPSG13_1P_256x64_c2_bm_bist (the small macro, ``sram_256x64``).

LDC words
   A 64-bit LDC word holds symbols 8i to 8i+7 of one codeword (symbol 8i+t in
   bits 8t+7 to 8t). Codeword c occupies words w = 31c + i for i = 0 to 30
   (27 data words and 4 check words). Word w lies in bank w mod 5 at address
   w div 5. The buffer holds 9,424 LDC words, at most 1,885 a bank.

Small macro
   .. list-table::
      :header-rows: 1

      * - Words
        - Contents
      * - 0 to 191
        - BIS codewords: symbol s of codeword b in word 8b + (s+2) div 8, byte
          (s+2) mod 8; bytes 0 and 1 of word 8b are never written
      * - 192 to 215
        - BIS failure words: word 192 + b has bit s set when symbol s of BIS
          codeword b failed (bits 62 and 63 are zero)
      * - 216 to 246
        - run-erasure map: word 216 + k covers rows 16k to 16k+15, with run q
          of row r in bit 4(r - 16k) + q
      * - 248 to 252
        - LDC verdicts: bit c mod 64 of word 248 + c div 64 is set when LDC
          codeword c is uncorrectable

   The two leading unused bytes of each BIS codeword make it 64 symbols long,
   so the syndrome lanes run the same Horner step for both codes. Leading
   zeros do not change a syndrome. The lanes force those two symbols to zero.

   Map word k covers the 8 row pairs 8k to 8k+7, which carry the symbols of
   LDC word i = k of every codeword, so one map read serves one LDC word.
   The BIS failure words are kept one a codeword, so that the BIS stage
   writes one word a slot. The map step then reads all 24 failure words for
   each map word (24 reads and one write, 25 cycles). For map word k the
   reads start at failure word 10k mod 24, so that the two BIS bytes around
   each run arrive at fixed cycles of the window.

Access schedule
   The byte writer stores each input byte with a byte mask, one byte a cycle.
   While a buffer decodes, the lanes read LDC words of codeword c+3 on even
   cycles of the slot (word i at cycle 8i/LANES, which is 4i at LANES = 2)
   and the map word i of the small macro in the same cycle. ``writeback`` reads word i of codeword c at cycle
   2i-1 and writes it back at cycle 2i+3 (D = 4 cycles after its read), only
   when the word holds a correction and the codeword is correctable. Word i
   of codeword c is in bank (c+i) mod 5, and the write in a cycle is to word
   i-2 when the read is to word i, so a read and a write in one cycle never
   meet in a bank (D/2 = 2 is not a multiple of 5). The lanes use even cycles
   and ``writeback`` odd ones. The LDC verdict bit is written to the small
   macro at slot cycle -1, an odd cycle. The decoder merges its requests
   into one per bank, and an assertion there checks that the lanes and ``writeback`` never address one
   bank in the same cycle. ``cluster_buffer`` checks that the banks get at
   most one write a cycle and that no functional access meets a BIST one.
   While a buffer is output, ``out_port`` reads one LDC word every 4 cycles and a verdict word before each group of 64 codewords.

Macro timing
   The 2048x64 read takes 9.0 to 9.2 ns from clock to ``A_DOUT`` at the slow
   corner, and its inputs need up to 1.05 ns of hold there (0.41 ns at fast).
   Each macro's inputs are therefore driven from registers beside it, its read
   data is captured by registers beside its pins, and its clock pin is fed
   from an early branch of the core tree, at least 1.1 ns ahead of the
   registers at the slow corner. A request presented in cycle t is
   registered at the end of t, reaches the macro on the next edge, and its
   read data is valid in cycle t+3. A bank's output register holds zero
   unless it was read, so the buffer's read data is the OR of its banks.
   ``A_DLY`` is tied to 1.

   The read path at the slow corner leaves 11.11 - 0.33 - 1.05 x 9.2 =
   1.12 ns for wire, setup and skew before the early branch, and 2.2 ns with
   it.

MBIST
   ``mbist`` tests all twelve macros in parallel at 90 MHz through their BIST
   ports, with March C- and a checkerboard, and logs each failing read (macro,
   address, step and the 64-bit vector of failing bits) for SPI. The steps
   are numbered as follows, and every macro runs the addresses of its own
   size (the 256x64 macros skip addresses 256 and above).

   .. list-table::
      :header-rows: 1

      * - Step
        - Element
      * - 0
        - any order, write 0
      * - 1
        - up, read 0 and write 1
      * - 2
        - up, read 1 and write 0
      * - 3
        - down, read 0 and write 1
      * - 4
        - down, read 1 and write 0
      * - 5
        - any order, read 0
      * - 6
        - up, write the checkerboard
      * - 7
        - up, read the checkerboard
      * - 8
        - up, write the inverse checkerboard
      * - 9
        - up, read the inverse checkerboard

   The checkerboard word is 0x5555555555555555 at even addresses and
   0xAAAAAAAAAAAAAAAA at odd ones. The log holds 4 entries. When a read
   fails, the run stops and moves the failing macros' vectors into the log,
   one a cycle, and stays stopped while the log is full. It goes on from the
   same place when SPI has popped an entry, so every failure reaches the log,
   however many there are. Test software can therefore build a full failure
   bitmap (see *Memory Test Aided Analysis: Failure Bitmaps*).

   The functional and BIST ports of a macro must not be used in the cycle
   before or after ``A_BIST_EN`` changes. Entering MBIST mode therefore holds
   the writer, decoder and output in reset (which drops every cluster in the
   chip and makes ``rx_port`` refuse bytes), holds ``A_MEN`` and
   ``A_BIST_MEN`` low for a cycle, switches ``A_BIST_EN``, and waits one more
   cycle before the first access. Leaving the mode reverses these steps. An
   assertion in the SRAM wrappers checks both rules.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - pad, north
     - 11.11 ns
     - all but the two below
   * - ``rx_clk``
     - pad, west
     - 15.15 ns
     - ``rx_port``, write side of ``async_fifo``
   * - ``spi_sck``
     - pad, north
     - 50 ns
     - ``spi_slave``
   * - ``out_clk``
     - ``core_clk`` forwarded through an output pad
     - 11.11 ns
     - none
   * - ``scan_clk`` (``shift`` mode)
     - the three clock pads together
     - 40 ns
     - every flop

In ``shift`` mode the tester drives one clock into the three clock pads.
``constraints/shift.sdc`` names it once for each pad, with one waveform and
no clock group, so that every path between the pads stays timed with the
trees' real arrivals: ``scan_clk`` on ``core_clk``, ``scan_clk_rx`` on
``rx_clk`` and ``scan_clk_spi`` on ``spi_sck``. Each port counts from the
pad of its own interface. With one name on all three pads, the rx and SPI
port registers, whose trees are shallow for the functional input timing,
arrived 2.34 ns (slow corner) before that clock's mean arrival, which sits
on the core tree, and sign-off's port skew failed (1.2 ns allowed).

The three input clocks are mutually asynchronous. Setup uncertainty is
0.33 ns and hold uncertainty 0.05 ns in every mode, with 5% on-chip
variation.

``rst_n`` resets everything asynchronously. Its release is synchronized in
the core and rx domains by ``reset_sync``. ``spi_slave`` has no synchronizer
on ``spi_sck``, which runs only within a frame: its bit counter and shift
register are cleared while ``rst_n`` is low or ``spi_csn`` is high. The
register file holds two soft resets, one for the rx input path and one for
the decoder and output. What each reset does to traffic in flight is given
in ``interface.rst``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - MBIST enable
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``core_clk``, ``rx_clk``, ``spi_sck``, ``out_clk``
   * - ``shift``
     - 1
     - 1
     - 0
     - ``scan_clk`` at 25 MHz
   * - ``mbist``
     - 0
     - 0
     - 1 (register bit ``CTRL.MBIST_MODE``)
     - as ``func``

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) stop the lanes,
``kes``, ``chien_forney``, ``mbist``, ``out_port`` and the registers of an idle
buffer. In test mode the gates are forced on and the reset synchronizers are
bypassed from ``rst_n``. Every flop is on one of four balanced scan chains
(``scan_in[3:0]`` to ``scan_out[3:0]``), with a lockup latch wherever a chain
changes clock, and no chain ends on a synchronizer's first stage. The scan
ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched
after placement. The stitch ends each chain in an AND gate with
``test_mode``, so that ``scan_out`` stays at 0 outside test mode and the
chain-end registers keep their places on the core clock tree.

Floorplan
---------

The five 2048x64 macros of a buffer, each 784.48 um wide and 626.7 um high,
stand 40 um apart in a row, so a row is 5 x 784.48 + 4 x 40 = 4,082 um
long. With 60 um to the east and west core edges for pad wiring the core is
about 4,250 um wide. Buffer 0's row lies along the north edge of the core in
R0, so that its pins face south, and buffer 1's row along the south edge,
mirrored (MX), so that its pins face north. The two rows take 1,253 um of a
core 2,877 um high, which leaves a spine of about 1,620 um for the logic.
The die adds 360 um on each side for the pad ring and seal ring.

The logic follows the data from west to east: ``rx_port`` beside the west
pads, then ``deint_writer`` and the two 256x64 macros with their pins facing a
shared channel, the decoder in the middle, and ``out_port`` beside the east
pads. The registers of each macro form a strip along its pin edge. SPI and
the register file lie below the north row's middle gap, where the north pads
enter, and the test pins enter through the south row's gaps.

Area budget
   The macros take 10 x 491,634 + 2 x 93,181 um2 = 5.10 mm2. The logic was
   planned at 31,000 cells, about 0.7 mm2 with scan and the clock tree. It
   synthesizes to 63,630 logic cells, or 69,913 standard cells with the
   buffers and ties, which take 1.068 mm2 (*Planned size* below). The
   frozen netlist has 77,014 standard cells after the scan flops are swapped
   in, with 1.252 mm2 of cell area, so cells and macros take 6.355 mm2.

   At 52% core utilization the core is 6.355 / 0.52 = 12.22 mm2. The macro
   rows fix its width at 4,250 um, so it is 2,877 um high (51.97%). With the
   360 um pad ring on each side the die is 4,970 x 3,597 um, or 17.88 mm2.
   This outline is a sign-off goal: the limits hold ``die_area_um2`` to at
   most 17,880,000 um2.
   Clock tree, repair and spare cells add to the placed area, so the routed
   core reads a little above 52%. Decap then fills every free gap that
   takes a decap cell, for the kit's Activ and Metal1 density rules, and
   counts as fill in this figure (decap covers 76.8% of the row area).

Power
   The core ring and grid are on TopMetal1 (vertical) and TopMetal2
   (horizontal), and Metal5 straps cross each macro's Metal4 supply pins.
   Standard-cell rails on Metal1 join TopMetal1 through via stacks. Signals
   route on Metal1 to Metal5. The static IR drop limit of 2% at 1.25 times
   the peak workload is held as 1.6% at the peak workload. The peak is the
   LDC decode of a maximum-erasure cluster while the other buffer fills at
   full rate, so the activity for IR drop is recorded in that window of the
   workload run, not averaged over the idle part of the cluster period.

Planned size
~~~~~~~~~~~~

The logic was estimated at 31,000 cells. The frozen RTL synthesizes to
63,630 logic cells at ``LANES`` = 2, the setting that comes nearest the
estimate (``runs/synth_first.rst``), which is 2.05 times the estimate.
Logic cells are the standard cells without buffers and tie cells, as
sign-off's ``size`` check counts them, and the pads and macros are left
out. The check passes on this count (``runs/signoff_final.rst``). With the
buffers and ties the cells take 1.068 mm2, against the 0.7 mm2 planned with
scan and the clock tree.

The table counts the synthesized netlist by unit. Registers, clock gates
and macros carry their hierarchy in their names, but the other gates are
numbered only. Each of these is counted in the unit that takes most of its
outputs, working back from the registers, the macros and the output pads.
Area is the cell area of the kit's slow-corner Liberty files, buffers and
ties included. The table is generated by
``python3 scripts/cell_breakdown.py build/synth/sumo_topaz.v``, which stops
when a cell has no area or when the units do not add up to the cells of the
netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Share (%)
     - Registers
     - Buffers and ties
     - Cell area (um2)
   * - Key-equation solver (kes)
     - 20,248
     - 31.8
     - 1,574
     - 2,238
     - 288,823
   * - Chien search and Forney (chien_forney)
     - 10,714
     - 16.8
     - 1,230
     - 1,021
     - 173,794
   * - Syndrome lanes (syndrome_lanes)
     - 4,626
     - 7.3
     - 713
     - 466
     - 78,474
   * - Erasure flags (erasure_gen)
     - 882
     - 1.4
     - 89
     - 57
     - 11,828
   * - Write-back (writeback)
     - 6,002
     - 9.4
     - 958
     - 630
     - 99,218
   * - BIS stage (bis_decoder)
     - 1,113
     - 1.7
     - 321
     - 74
     - 23,316
   * - Decoder control (decode_ctrl)
     - 732
     - 1.2
     - 156
     - 34
     - 13,053
   * - Memory self-test (mbist)
     - 8,890
     - 14.0
     - 2,055
     - 893
     - 172,899
   * - Cluster buffers and memory wrappers
     - 6,918
     - 10.9
     - 1,978
     - 645
     - 143,387
   * - Input path (rx_port, async_fifo, deint_writer)
     - 1,563
     - 2.5
     - 345
     - 81
     - 28,306
   * - Output port (out_port)
     - 985
     - 1.5
     - 220
     - 75
     - 18,599
   * - SPI, registers and reset synchronizers
     - 957
     - 1.5
     - 164
     - 69
     - 16,146
   * - Total
     - 63,630
     - 100.0
     - 9,803
     - 6,283
     - 1,067,843
   * - Pads (65)
     -
     -
     -
     -
     - 936,000
   * - SRAM macros (12)
     -
     -
     -
     -
     - 5,102,697

The estimate gave no share to each unit, so the table shows where the
cells are rather than which unit outgrew its share. The key-equation
solver and the Chien search hold 30,962 logic cells between them, nearly
the whole estimate. The sizes are set as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - What sets its size
   * - ``kes``
     - The requirement fixes one iteration a cycle, with the discrepancy and
       the locator update in the same cycle. That takes 97 general GF(2^8)
       multipliers at once: 32 for the discrepancy and 65 for
       gamma Lambda + Delta x B. Six byte arrays of 32 or 33 entries (the
       locator, B, the syndrome ring, the aligned syndromes, the erasure
       queue and the evaluator) hold 1,544 of its 1,574 registers.
       ``LANES`` does not change it.
   * - ``chien_forney``
     - Each of the 65 terms (33 of Lambda, 32 of Omega) is loaded through
       two multipliers by constants, for the first LDC and BIS positions,
       and stepped by a third. Each lane after the first adds one more a
       term, so ``LANES`` = 2 takes four a term. Each lane also has a Forney
       unit with an inverse table and a general multiplier. The 65 terms
       take 520 registers and the 32 held corrections 512.
   * - ``syndrome_lanes``
     - Each of the 32 syndromes has a carry multiplier and one lane
       multiplier by constants at ``LANES`` = 2. The syndromes, the first 32
       erasure locators and the word in hand take 576 of its 713 registers.
   * - ``writeback``
     - It keeps its own copy of the 32 corrections (512 registers), because
       ``chien_forney`` overwrites them with the next codeword's during the
       slot in which the words are rewritten. The write word and the small
       macro's write data and mask take 192 more.
   * - ``mbist``
     - The requirement tests all twelve macros at once, so twelve 64-bit
       read words are compared in parallel. Two slots keep the failing
       vectors of all twelve macros while a halted run drains into the log
       (1,536 registers), and the log holds four 64-bit entries (256).
   * - Cluster buffers
     - The macro timing puts registers beside every macro pin: 156 in each
       2048x64 wrapper (11 address, 64 data, 8 byte mask, 64 read data and 9
       control) and 209 in each 256x64 wrapper, whose mask is 64 bits, 1,978
       in all. Each buffer also routes the writer, the decoder and the output
       port to each macro and ORs the read data of its banks.
   * - The rest
     - The input path, the output port, the BIS stage, the erasure flags,
       the decoder control, SPI and the register file hold 6,232 logic cells
       (9.8%) together. The largest registers among them are the input FIFO
       (16 words of 9 bits) and the output port's shift and verdict
       registers (64 bits each).

The first synthesis (``runs/synth_first.rst``), at ``LANES`` = 4 on an
earlier RTL, counted registers alone by module, because only they carried
names. That count gave ``u_decode`` 5,094 registers, ``u_mbist`` 2,056 and
each ``u_buffer`` 990. The frozen RTL at ``LANES`` = 2 gives 5,041, 2,055
and 989. Most of the decoder's difference is in the per-lane registers of
the Chien search. That count could not place the gates, which are 85% of
the logic cells. Placed by their loads, they show that the solver and the
Chien search, with their multipliers, make up half of the logic.
