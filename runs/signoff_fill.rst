Sign-off of the filled layout
=============================

The layout of ``layout_52.rst`` was built again by ``make signoff-layout``
(build folder ``build/flow53``) with the fill of commits 55bc307 and
b265d79, from RTL commit c332ba2. Its routed netlist is the same file as
that of ``build/flow52`` (``6_final.v`` compared equal), so placement, trees
and routing are unchanged; the fill is new. The layout was copied to
``build/snap53`` and judged in two runs on the same files: every check but
DRC and LVS in one, DRC and LVS in the other.

Fill
----

The layout had the router's metal fill only. The table gives estimates
from a scratch KLayout script, kept out of the repository, that summed
each layer's area over the die (17.877 mm2); the density deck of sign-off
is the judge of these rules. Against the kit's global minimums:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Before (``build/flow52``)
     - After (``build/flow53``)
   * - Activ with Activ:filler
     - 35% (AFil.g)
     - 32.44%
     - 36.89%
   * - GatPoly with GatPoly:filler
     - 15% (GFil.g)
     - 14.23%
     - 16.46%
   * - Metal2 with Metal2:filler
     - 35% (M2.j)
     - 27.13%
     - 36.56%
   * - Metal1, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
     - 35%, 25% on the top metals
     - 37.3%, 39.7%, 42.1%, 41.9%, 40.7%, 38.6%
     - unchanged

These sums did not merge overlapping shapes, and stood too high: merged,
the same layout reads Activ 33.9% and Metal1 28.4%, under their minimums
(``density_decap.rst``).

Changes:

Metal2 fill
   ``flow/fill_rules.py`` gives the router's density fill 2 x 1 and 1 x 1 um
   shapes on Metal2 besides the platform's 5 x 2 um, 0.45 um from other fill
   and from wiring (the kit asks 1 to 5 um of width and 0.42 um of space).
   Metal2 fill went from 201,836 to 504,784 shapes.

Activ and GatPoly fill
   ``flow/fill_devices.py`` adds tiles of one Activ:filler square and one
   GatPoly:filler bar, 1 um apart, to the GDS's top cell wherever no cell
   stands: 1.5 um from every instance (standard cells, fillers, macros,
   pads and bond pads; vias and the metal fill cell are no cells), inside
   the seal ring. The region is the band between the core and the pads,
   the band between the pads and the seal ring, and the macros' halos:
   2.246 mm2, with 48,001 tiles of 8 x 5 um and 7,000 of 5 x 3 um
   (``build/flow53/fill_devices.rpt``). It stops with an error on a GDS
   without a seal ring (tried on the kit's SRAM GDS).

Before the decks ran, three clips of the filled GDS (the south-west
corner with pads, fill bands, seal ring and a macro corner; 400 x 400 um of
logic; 1,000 x 800 um around the 256x64 macros and their halos) went
through the kit's main rule deck outside sign-off, as a preview. Every
marker lay on the clip's cut edge, inside the kit's SRAM (off-grid Metal1
pins), or was the kit's bond pad against its I/O cell (Pad.fR), which
sign-off notes and does not count.

Shift clocks
------------

``constraints/shift.sdc`` names the tester's one shift clock for each
clock pad (``scan_clk``, ``scan_clk_rx``, ``scan_clk_spi``; one waveform, no
clock group). Port skew in ``shift`` mode, slow corner:

.. list-table::
   :header-rows: 1

   * - Clock
     - Before (``signoff_whole.rst``)
     - After (run ``rest53``)
   * - ``scan_clk`` on all three pads
     - 2.336 ns, 16 of 35 port registers over 1.2 ns
     -
   * - ``scan_clk``, core_clk pad
     -
     - 0.151 ns, 0 of 19 over
   * - ``scan_clk_rx``, rx_clk pad
     -
     - 0.021 ns, 0 of 12 over
   * - ``scan_clk_spi``, spi_sck pad
     -
     - 0.036 ns, 0 of 4 over

The ``signoff/pending`` row for it was removed.

The floorplan check followed ``scan_en`` to the scan enables without
regard to polarity, and the tree holds inverters after repair (its first
cell is ``sg13g2_inv_8``). The check now follows each path's parity and
fails on an inverted scan enable: 9,803 of 9,803 reached, none inverted,
through 1,826 buffers and inverters in 27 levels. Its new fault test turns
the buffer that drives 44 scan enables into an inverter and sees the check
fail. ``signoff_whole.rst`` said "through buffers alone", which was wrong.
The shift hold exception on the D pins names this check as its proof.

Runs
----

``rest53``::

    signoff run signoff/sumo_topaz.toml --only lock,design,size,bench,coverage,mutants,gatesim,equiv,rtl,
        structure,frozen,placement,macros,grid,routing,antenna,power,ir,crossings,corners,parasitics,slack,
        clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
        -j 2 --record -D layout=build/snap53 --out build/signoff/rest53

started at 17:27 and ended at 19:41 with ``SIGNOFF PARTIAL``: 27 passed,
routing open (its pending row), frozen, rebuilt, levels and record not
applicable. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size (63,630 cells, buffers and ties aside), structure, equiv
     - pass
   * - placement, coverage, bench (10 of 10), antenna, crossings (13 of 13)
     - pass
   * - grid (11 of 11), gatesim (10 of 10), rtl, macros (11 of 11)
     - pass
   * - power
     - pass, 67.02 mW in the decode window
   * - ir
     - pass, 0.937% on VDD, 1.053% on VSS (12.6 mV), limit 1.6%
   * - mutants
     - pass
   * - parasitics, electrical (28 of 28), corners (15 of 15)
     - pass
   * - slack, 57 of 57
     - pass, setup +0.221 ns, hold +0.077 ns (below)
   * - clocks, 33 of 33
     - pass
   * - constrained (26 of 26), exceptions (3 of 3), sdc (31 of 31), goals, faults (5 of 5)
     - pass
   * - routing
     - open: ``top_layer``, 49 signal ports on their bond pads' TopMetal2
       pins (pending row)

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
     - +2.040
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

The figures equal those of ``signoff_whole.rst`` to the picosecond: the
denser Metal2 fill moved no reported path.

Decks
-----

The first deck run (``--only drc,lvs -j 1``, from 16:54) spent an hour
holding the GDS to the database in the sign-off process (up to 22.5 GB),
and then ran the density deck on one thread: after 70 minutes it had done
the global densities and was on the first 800 um window rule of Metal1
(73 million Metal1 polygons), with the main and well decks and LVS still
to come. It was stopped at 19:24 and started again with 12 cores
(``--only drc,lvs -j 12 --out build/signoff/decks53j``).

The second run held the GDS to the database from 19:24 to 20:31 (the
sign-off process peaked at 23.5 GB), then started, all at once, the kit's
density deck on one thread, its main rules in two tiled decks (front and
back end) of two threads each, its well rules on one thread, and Magic's
extraction for LVS. Sign-off gave the density deck one thread in both runs
(``thr=1`` on its command line), so ``-j`` does not shorten it: it summed
the Activ area in 8.5 minutes (6.6 in the first run) and reached the last
Activ window rule, AFil.g3, at 21:09.

The two main decks ended at 21:10 and 21:11, after 40 minutes. Their
marker files, read before the ``drc`` check had reported::

    front.lyrdb    0 markers
    back.lyrdb   780 markers, all Pad.fR_M2 (431), Pad.fR_M3 to Pad.fR_TM1 (65 each)
                 and Pad.fR_TM2 (89), in the top cell

Pad.fR is the kit's bond pad against its I/O cell, which sign-off notes
and does not count (``signoff help decks``). The well deck ended at 21:32
with an empty marker file (``wells.lyrdb``, 0 markers).

The ``lvs`` check reported at 21:30, after 7,535 s::

    PASS  lvs          26 of 26 items passed, 7535 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
            RM_IHPSG13_1P_256x64_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, ...
            sg13g2_IOPadVss (the kit's)

At 21:42 the density deck was on the global Metal2 density, with the
800 um window rules of Metal1 to Metal5 still to come, and the ``drc``
check, which waits for it, had not reported: DRC and density have no
figure from sign-off yet.
