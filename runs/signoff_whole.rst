Whole sign-off run on the 52% outline
=====================================

The layout of ``layout_52.rst`` (RTL commit c332ba2) was copied to
``build/snap52`` and given to a whole run::

    signoff run signoff/sumo_topaz.toml -D layout=build/snap52 --record --out build/signoff/whole

It started at 11:57. At 13:04 the kernel ended the sign-off process for
want of memory (30.1 GB of it, beside five DRC and density decks of 2.4 to
8.5 GB and an LVS extraction)::

    Out of memory: Killed process 26582 (python3) total-vm:35795032kB, anon-rss:30112632kB

The decks were left running without their parent and were stopped by hand
at 14:12. The checks that had reported by then all passed. The rest, apart
from DRC and LVS, were run again on the same layout with three checks at a
time (``--only ... -j 3 --record --out build/signoff/rest``), started at
14:12.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - lock, design, size, bench, coverage
     - pass
     - whole
   * - structure, equiv, crossings (13 of 13), gatesim (10 of 10)
     - pass
     - whole
   * - antenna, placement, mutants (27 of 30, 16 of 20)
     - pass
     - whole
   * - rtl, macros, grid, parasitics, corners, electrical (28 of 28)
     - pass
     - rest
   * - slack, 57 of 57 items
     - pass, setup +0.221 ns, hold +0.077 ns
     - rest
   * - power
     - pass, 67.0 mW in the decode window (clock 13.2 mW, pads 9.3 mW)
     - rest
   * - ir
     - pass, 0.94% on VDD and 1.05% on VSS (12.6 mV), limit 1.6%
     - rest
   * - sdc, constrained, exceptions, goals, faults (5 of 5)
     - pass
     - rest
   * - routing
     - fail ``top_layer``: 49 nets above Metal5, every one a signal port
       on its bond pad's TopMetal2 pin
     - rest
   * - clocks
     - fail ``port_skew`` in ``shift`` mode: 2.336 ns at the slow corner,
       1.473 ns at the typical one, limit 1.2 ns
     - rest
   * - drc, lvs
     - no figure
     - whole, stopped

The router reported no violation, and the signal wires lie on Metal2 to
Metal5 (5.92 m of wire, 596,963 vias). The ``routing`` failure comes from
the port pins: the check counts ports, and the kit's pad cells join each
signal to its bond pad on TopMetal2. It stands in ``signoff/pending``, and
``scripts/check_floorplan.py`` checks that no routed signal wire leaves
Metal1 to Metal5.

In ``shift`` mode one scan clock drives the ``core_clk``, ``rx_clk`` and
``spi_sck`` pads, whose trees reach their registers at about 3.3, 1.0 and
1.1 ns at the slow corner. The port registers of the rx and SPI inputs
therefore arrive 2.3 ns before the scan clock's mean arrival::

    fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.3359 ns (at most 1.2),
    u_core.u_rx_reset.meta$_DFF_PN0_/CLK at 0.9906, mean 3.327; 16 of 35 port registers over

Shift timing itself is met (setup +5.22 ns, hold +0.077 ns), so the miss
is the budget that the ports would need against one tester clock. It
stands in ``signoff/pending``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func, mbist
     - slow
     - +0.221 (``spi_miso`` output)
     - +0.323
   * - func, mbist
     - typical
     - +2.039
     - +0.165
   * - func, mbist
     - fast
     - +2.901
     - +0.077
   * - shift
     - slow
     - +5.221
     - +0.323
   * - shift
     - typical
     - +7.039
     - +0.165
   * - shift
     - fast
     - +7.901
     - +0.077

The worst register-to-register setup path at the slow corner is
``u_kes.locator[23][7]`` to ``u_kes.previous[26][4]`` at +0.636 ns. The
shift hold miss of the trial layout, -0.30 ns from ``scan_in[1]``, is
gone: the worst shift hold path is now inside the core.

The exceptions check asks for a proof of the hold false path into the
functional D pins in ``shift`` mode (``constraints/shift.sdc`` line 43). In
that mode ``scan_en`` is held at 1, and the floorplan check traces it to all
9,803 scan enables through buffers alone, so every scan flop takes SCD and
its D pin carries no data to hold. The gate-level scan simulation shifts
all four chains with no mismatch under the same setting.

Notes from the checks
---------------------

* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the scan
  outputs out. In ``rtl``, 571 of 32,891 compare points (in the Chien
  evaluator) rest on 20,000 random cycles, not on a proof.
* ``antenna`` has no antenna area for the inputs of the bond pads and the
  output pads in their LEF, so it does not check those nets.
* ``crossings`` takes the SPI read data and the SPI and ``mbist`` resets on
  their written reasons. Shift mode is not searched.
* ``power`` counts activity from 2,378,860 to 2,815,440 ns of the workload
  run, the LDC decode of a maximum-erasure cluster while the other buffer
  fills, from a run without cell delays, so glitch power is left out.
* ``ir`` feeds each rail at its five pad pins on TopMetal2 and leaves out
  the pads' own current.
* The mutants check left the same seven survivors as ``mutants_first.rst``,
  which answers each of them.

Fast-corner SRAM view
---------------------

The fast corner (1.32 V, -40 C) reads the SRAMs'
``RM_IHPSG13_1P_*_c2_bm_bist_fast_1p32V_m55C.lib``, the only fast view in
the kit. Sign-off's run-time copy differs from the kit's file in one line,
where a ``max_capacitance`` given in farads is rewritten in picofarads.

Not checked
-----------

DRC, LVS and the density deck did not report. The density deck had reached
Metal1 after an hour, and the other DRC decks ran for 72 minutes without an
answer. The layout has no Activ or GatPoly fill, so the Activ and GatPoly
density rules are expected to need a fill step.
