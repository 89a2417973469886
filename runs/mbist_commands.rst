MBIST commands and SPI input timing
===================================

Release 1.0 had two faults in the memory self-test's handling of
``MBIST_CTRL`` and timed ``spi_mosi`` and ``spi_csn`` from the wrong edge of
``spi_sck``. This record covers the RTL and constraint changes, the five
layout trials that followed them and the sign-off of the result.

Faults and their tests
----------------------

``mbist`` took the last step of a run from the live ``ALG`` field, which
every write of ``MBIST_CTRL`` updated, so a write during a run cut a run of
both algorithms short after March C- or stretched March C- into both. The
run now keeps ``march_only`` from its own ``START``.

The register file passed ``START`` and ``LOG_POP`` to ``mbist`` one cycle
after their write, and ``mbist`` judged them against the state of that
later cycle. A ``START`` written in the last cycle of a run met ``running``
already low and started a new run, which cleared the result. A
``LOG_POP`` written with the log empty removed an entry that entered in the
same cycle. The register file now decides both in the cycle of the write,
against ``MBIST_ACTIVE``, ``BUSY`` and the log's ``VALID``.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - Testbench ``mbist`` run, ``START`` of ALG 1 in a run of ALG 3
     - ``BENCH FAIL`` ... irq rose 20505 core cycles after bit 31 of START,
       expected 28707 to 28712
     - 28,709
   * - Testbench ``mbist`` run, ``START`` in the last cycle of a
       checkerboard run (ALG fix alone applied)
     - ``BENCH FAIL`` ... register 0x11 reads 0x0001, expected 0x0002
     - ``DONE`` alone
   * - Register file unit test, ``START`` and ``LOG_POP`` in five states
     - 5 errors (``START`` outside MBIST mode, in a run and in its last
       cycle; ``LOG_POP`` with the log empty, and as an entry enters)
     - pass

The testbench places the second ``START`` from the pins, with bit 31 a
chosen number of core cycles after bit 31 of the run's own ``START`` at the
same offset from the core edge, and fails if the placement misses.
``LOG_POP`` against an entry of a real log is tested only at the register
file. The longer ``mbist`` run had also moved the exit from MBIST mode past
the end of the cluster meant to arrive during it, so the run passed with no
cluster checked after the mode. It now fails unless that cluster decodes.

Layout trials
-------------

Each trial rebuilt the layout with the flow and ran ``signoff run --only
timing``. The new netlist has 70,225 cells against 69,962.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Hold (ns)
     - Finding
   * - 1
     - RTL and SDC changes
     - +0.097
     - -1.753
     - shift hold: ``scan_in[1]`` and ``scan_in[2]`` heads, ``spi_mosi``
       -0.66
   * - 2
     - SPI and scan input hold padding in the layout's SDC
     - +0.096
     - +0.094
     - slew 1.209 ns on ``pad_scan_in3/p2c`` (limit 1.2)
   * - 3
     - scan input nets left free for repair
     - -0.048
     - +0.054
     - setup to ``u_mbist.fail``
   * - 4
     - ``SETUP_SLACK_MARGIN`` = 0.1
     - +0.132
     - +0.069
     - every timing check passes, but ``out_clk`` is gated
   * - 5
     - ``out_clk`` taken from an ungated branch
     - +0.132
     - +0.073
     - every timing check passes

Trial 1. The scan strips of the new netlist start chains 1 and 2 on core
flops behind a buffer's clock gate. Their clock arrives 3.56 ns after the
edge at the slow corner, and the two fixed delay cells gave 1.61 ns::

    Startpoint: scan_in[1] (input port clocked by scan_clk)
    Endpoint: u_core.u_buffer1.g_bank[1].u_bank.read_data[62]$_DFF_PN0_
        1.6135   data arrival time
        3.3662   data required time
       -1.7528   slack (VIOLATED)

Repair could not pad them, since the head nets were kept from it. With
``spi_mosi`` and ``spi_csn`` timed from the falling edge in ``func``, the
layout also stopped padding their hold against the rising edge, which the
capture from the tester in shift mode still needs (-0.66 ns to
``u_spi.write_data[0]``).

Trial 2. ``constraints/flow.sdc`` gives ``scan_in`` a minimum of -0.3 ns
against ``core_clk`` and the SPI inputs one of -0.3 ns against the rising
edge of ``spi_sck``, and the net from the delay cells to the first flop is
left to repair. Hold passed, but the net from ``pad_scan_in3`` to its delay
cells, 4.7 mm long and still kept from repair, slewed 1.209 ns.

Trial 3. Only the delay cells are kept, so repair buffers that wire. The
new repair missed setup at the slow corner by 0.048 ns from a bank's read
register to ``u_mbist.fail``, whose clock branch leads the core tree. Four
``sg13g2_inv_1`` rebuffers drove 110 to 165 fF with slews near 1 ns::

    rebuffer29586/Y (sg13g2_inv_1)   0.9588  5.2906
    rebuffer29587/Y (sg13g2_inv_1)   1.1810  6.4717
    rebuffer29588/Y (sg13g2_inv_1)   1.0164  7.4881
       -0.0478   slack (VIOLATED)

Sign-off's slow corner takes 12% more wire capacitance than the layout's
extraction, which weighs most on such wires.

Trial 4. ``SETUP_SLACK_MARGIN`` = 0.1 makes repair aim past zero setup, as
``HOLD_SLACK_MARGIN`` does for hold. Every timing check passed.

Trial 5. The power check of trial 4 gave 59.75 mW against 66.67 mW in
release 1.0, and its instance report gave the pads 0.04 mW against
9.27 mW. ``pad_out_clk`` had no activity in the workload window:
``flow/clock_branches.tcl`` had taken ``out_clk`` beside the register
nearest to its pad whose clock comes from a buffer, and on the new netlist
that was ``clkbuf_leaf_31__000775_`` in ``out_port``, behind its clock gate.
``out_clk`` would then stop whenever the output port is idle. No test
caught it, because the testbench samples the output on ``core_clk`` and
checks only that each rise of ``out_clk`` falls on a core edge. The search
now skips registers that a clock gate drives, and takes ``out_clk`` beside
``clkbuf_leaf_268__000772_`` of the core tree, 1,956 um from the pad.

Recorded figures
----------------

``signoff run --only size,placement,routing,power,timing --record`` on the
layout of trial 4 first renewed ``runs/signoff.csv`` (commit c33af38),
because the wire length had moved by more than the 2% that ``record``
allows. Its power figure was that of the gated ``out_clk``. The whole run
below, with ``--record``, renewed every figure on the layout of trial 5.

Sign-off of trial 5
-------------------

``signoff run signoff/sumo_topaz.toml --record -j 4`` ran on the layout
that the flow built from commit f64d9c6 in the working tree, from 22:40 to
01:11 (2 h 31 min). A CI dry run beside it took its first 10 minutes, and
the antenna check its last 47::

    PASS  routing      5 of 5 items passed, 7152 s
    PASS  drc          3 of 3 items passed, 9051 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sumo_topaz: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Trial 5
   * - Synthesized cells, buffers and ties aside (all)
     - 63,630 (69,962)
     - 63,940 (70,225)
   * - Cell area (um2)
     - 1,298,640
     - 1,305,090
   * - Wire length (um)
     - 5,923,030
     - 6,178,830
   * - Power (mW), of which pads
     - 66.67, 9.27
     - 69.00, 9.27
   * - Setup, hold (ns)
     - +0.094, +0.077
     - +0.132, +0.073
   * - IR drop, VDD and VSS
     - 0.867%, 0.897%
     - 0.885%, 0.912%
   * - Coverage, lines and branches
     - 96.28%, 95.50%
     - 96.29%, 95.35%
   * - Mutants, all and control
     - 90%, 80%
     - 90%, 80%

Own scripts on the same layout:

* ``make check-scripts``: 22 of 22 tests pass. ``make views`` wrote every
  view (manifest with ``-dirty``, from the working tree).
* ``make gatesim`` fails in its scan test. Shift passes through all four
  chains with 0 mismatches, but the capture leaves 9 of the 2,451 bits of
  chain 1 unknown, all of them ``u_core.u_buffer1.u_small.read_data``
  flops. The must-fail run with 100 flops of chain 1 held in shift then
  reports those unknown bits first and not the line it expects, which
  stops the target. The reset test (0 of 85 control registers unknown,
  ``out_clk`` 613 rises in 613 cycles) and the memory tests with good and
  faulty macros pass; the scan hold test passes. The cause is under
  *Gate-level scan capture* below.
* The stricter antenna deck on the final GDS (``make signoff-antenna``,
  8 threads, beside the sign-off run for its first 47 minutes): PASS,
  0 markers over 31 rules, 7,901 s, 7.8 GB.

Gate-level scan capture
-----------------------

The scan test gave the SRAM models known contents before the flush. Until
every chain holds the pattern, the flops that drive the macros' address,
data and mask hold unknown values, and in shift mode the macros are
clocked and write them. A copy of the testbench that counted the unknown
bits of the macro models every 100 or 250 shift cycles showed it, on the
trial 5 netlist:

* filled before the flush, ``u_buffer1.u_small`` had 0 unknown bits up to
  cycle 900, 2,722 at cycle 1,400, and 381 still at cycle 5,500, just
  before the capture, whose read then gave the 9 unknown bits of chain 1;
* not filled at all, the twelve macros still held 1,282,257 unknown bits
  at cycle 2,250;
* filled at cycle 2,451 (the longest chain delay), no macro bit was
  unknown at any later count or at the capture, and all 4 chains captured
  with every bit equal to its ``D`` input.

The earlier layouts' captures had read words that the loading writes had
not touched. The testbench now fills the models at the longest chain delay
(commit 266f64c), and ``make gatesim`` passes on the trial 5 netlist: scan
flush and capture through 4 chains, reset, memory self-test with good and
faulty macros and scan hold, each of the broken-netlist runs failing with
its named report (``scan_capture``: 7 captured bits differ from the ``D``
inputs). The ``signoff/pending`` row went in the same commit.

``make signoff`` of a clean checkout
------------------------------------

A clean clone of commit 266f64c, with ``build/`` on an empty folder, ran
``make signoff`` from 03:01 to 08:08 (5 h 6 min) and exited 0. The steps,
from ``build/signoff_steps.log``::

    signoff-layout  wall   185 s  peak tree  1.6 GB  peak in use  3.3 GB  exit 0
    gatesim         wall   243 s  peak tree  1.2 GB  peak in use  4.9 GB  exit 0
    check-scripts   wall    42 s  peak tree  4.0 GB  peak in use  7.6 GB  exit 0
    views           wall    48 s  peak tree  1.2 GB  peak in use  5.8 GB  exit 0
    check-antenna   wall  8819 s  peak tree  7.8 GB  peak in use  8.7 GB  exit 0
    signoff-run     wall  9385 s  peak tree 39.6 GB  peak in use 40.1 GB  exit 0

The layout is trial 5's: the routed netlist and the DEF are the same
files, and the GDS differs only in the date stamps of its library and
structure records (2,632 bytes, all in those records). The antenna check::

    Antenna check: PASS, 0 markers over 31 rules

The sign-off run, with ``-j 4`` (seconds from its start, notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  bench        10 of 10 items passed, 248 s
    PASS  placement    3 of 3 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 321 s
    PASS  crossings    13 of 13 items passed, 352 s
    PASS  antenna      1 of 1 items passed, 379 s
    PASS  coverage     3 of 3 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 737 s
    PASS  electrical   28 of 28 items passed, 742 s
    PASS  slack        57 of 57 items passed, 747 s
    PASS  corners      15 of 15 items passed, 750 s
    PASS  grid         11 of 11 items passed, 1619 s
    PASS  constrained  26 of 26 items passed, 1625 s
    PASS  clocks       33 of 33 items passed, 1626 s
    PASS  exceptions   3 of 3 items passed, 1628 s
    PASS  sdc          31 of 31 items passed, 1629 s
    PASS  power        5 of 5 items passed, 3918 s
    PASS  lvs          26 of 26 items passed, 5224 s
    PASS  macros       11 of 11 items passed, 5806 s
    PASS  gatesim      10 of 10 items passed, 6145 s
    PASS  ir           2 of 2 items passed, 6388 s
    PASS  routing      5 of 5 items passed, 7444 s
    PASS  mutants      2 of 2 items passed, 7593 s
    PASS  rtl          7 of 7 items passed, 7983 s
    PASS  drc          3 of 3 items passed, 9350 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 17 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sumo_topaz: 31 passed; not applicable: frozen, rebuilt, levels

Every figure of the run equals the trial 5 run's (119 figures of its
report compared; only the run time of the RTL simulation differs): setup
+0.132 ns, hold +0.073 ns, 69.00 mW in the decode window (clock 14.851,
pads 9.272, macros 2.877 mW), IR drop 0.885% on VDD and 0.912% on VSS,
0 DRC violations with the density deck, LVS 26 of 26, coverage 96.29% of
lines and 95.35% of branches, mutants 90% and 80%. ``record`` compared
20 figures with ``runs/signoff.csv``, renewed from the trial 5 run, and
passed.

The antenna check took 2 h 27 min alone after the first 5 minutes, against
2 h 12 min beside the trial 5 run, and the sign-off run 2 h 36 min alone
at ``-j 4``, against 1 h 36 min for release 1.0's. Its ``power`` check
ended at 3,918 s, against 1,605 s then.

CI ran beside it on a clean clone of 478ee62 (``env -u HOME bash
.ci/run``): exit 0 in 10 min 29 s, during the antenna check.

SPI input slack
---------------

From the sign-off run of trial 5 (``func``, the same in ``mbist``).
The reports give each check's worst path alone, and these name other paths
for hold and removal at every corner, so the hold of ``spi_mosi`` and the
removal of ``spi_csn`` are larger than the chip's worst at the fast
corner, +0.073 ns of hold in trial 5 and +0.404 ns of removal in trial 4.
Data launched on the falling edge is held against the rising edge half a
period before it.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Slow
     - Typical
     - Fast
   * - ``spi_mosi``
     - setup (``u_spi.address[0]``)
     - +1.690
     - +2.807
     - +3.437
   * - ``spi_csn``
     - recovery (``u_spi.shift[6]``)
     - +1.977
     - +3.010
     - +3.596
   * - ``spi_miso``
     - output setup
     - +0.132
     - +1.965
     - +2.846
