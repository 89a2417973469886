Density: decap in the free sites, fill in the pad band
=======================================================

The filled layout of ``signoff_fill.rst`` (``build/flow53``) went to the
sign-off decks without a density figure: the kit's density deck had not
ended when that session closed. Its global estimates in ``signoff_fill.rst``
summed each layer's shape areas without merging their overlaps, and so
stood too high. A second scratch estimate, kept out of the repository and
no sign-off figure, merged each layer in 50 um tiles (KLayout's tiling
processor, 6 threads, about 8 minutes) and summed the tiles over the same
800 um windows, on a 400 um step from the die's corner with the last
window flush with the far edge, that the density deck uses.

Estimate on ``build/flow53``
----------------------------

.. list-table::
   :header-rows: 1

   * - Layer (with its filler)
     - Die, limits
     - Die
     - Lowest 800 um window (limit 25%)
     - Where
   * - Activ
     - 35 to 55% (AFil.g, AFil.g1)
     - **33.9%**
     - **21.6%**
     - logic band east of the spine, (3600, 1600)
   * - Metal1
     - 35 to 60% (M1.j, M1.k)
     - **28.4%**
     - **11.7%**
     - same
   * - Metal2
     - 35 to 60%
     - 36.3%
     - **19.5%**
     - north-west corner (0, 2797); every window along the north and south pad rows 21.0 to 26.5%
   * - Metal3
     - 35 to 60%
     - 39.6%
     - **19.3%**
     - densest logic, (2000, 1600)
   * - Metal4
     - 35 to 60%
     - 41.1%
     - **17.7%**
     - densest logic, (2000, 1200)
   * - Metal5
     - 35 to 60%
     - 40.8%
     - **23.6%**
     - densest logic, (1600, 1200)

The highest windows were 43.0% (Activ, limit 65%) and 36.3 to 68.8%
(metals, limit 75%). GatPoly (16.5%, limit 15%) has no window rule.

Diagnosis, from 200 um block maps of the same tiles and probes of single
blocks:

* The logic band is 52% utilized, and 1,472,596 fill cells stood in the
  rest of the rows. A fill cell carries the rails' Metal1 alone (about 12%
  of a row once the rails of two rows are merged), its Activ taps, and a
  dummy GatPoly bar at its centre, which keeps any Activ:filler (1.1 um
  from GatPoly, AFil.c) out of the rows. Blocks of fill cells read 21-22%
  Activ and 12% Metal1.
* The pad cells hold 0 to 6% Metal2 over their 200 um depth, and the band
  between the pads and the seal ring held no metal fill at all (a probe of
  (1000-1200, 3500-3597) found the bond pad alone on Metal2 to Metal5).
* Over the densest wiring the router's fill shape (5 x 2 um, 1.0 um from
  the wiring, 1.2 um from other fill) found no room on Metal3 to Metal5.

Changes
-------

Decap in the free sites (``flow/decap.tcl``, commit 0b30508)
   One ``insert_decap`` before detailed routing, with a target beyond the
   free area: decap goes where the supply drops most first (the 3% of the
   standard-cell area that the specification asks for is reached there),
   and then into every gap that takes a ``sg13g2_decap_4``. 420,315 decap
   cells, 5.249 mm2, 76.8% of the rows; the fill cells after routing fell
   to 37,242. ``sg13g2_decap_8`` is about half Activ and half Metal1.
   A ``filler_placement`` of the decap cells was tried first and stopped
   on a gap of 9 sites, which no sum of 7- and 4-site cells fills
   (DPL-0002); a second ``insert_decap`` after the first asked for
   ``remove_fillers`` (DPL-0054).

Router's fill (``flow/fill_rules.py``)
   Metal3 to Metal5 also take 2 x 1 and 1 x 1 um shapes, 0.45 um from the
   wiring, as Metal2 already did. Fill keeps 0.6 um from fill on Metal3 and
   Metal4 and the platform's 1.2 um on Metal5, so that the open band inside
   the pad ring and Metal5 over the macros do not pack tighter. Fill shapes
   (cumulative counts in the fill log): Metal3 191,731 to 434,783, Metal4
   193,400 to 432,074, Metal5 363,866 to 550,817.

Metal1 and Metal2 fill in the band (``flow/fill_devices.py``)
   Squares of 4 um on a 5 um pitch, then 2 um on a 3 um pitch, in the GDS's
   top cell, 1.0 um from every instance and 0.6 um from any metal of the
   layer; the kit's rule file gives MFil.a1 2.0 um, MFil.a2 5.0 um and
   MFil.b 0.6 um, and the script stops if a square breaks them. Metal1
   1.071 mm2, Metal2 1.083 mm2 (``build/flow54/fill_devices.rpt``).

The floorplan check's utilization leaves decap out with the fill cells
(commit 1e51e12); it reads 52.4% on the rebuilt layout. Sign-off's
``placement`` check counts decap as cells, so its ``utilisation_pct``
figure now reads the rows nearly full.

Rebuilt layout
--------------

``make signoff-layout FLOW_BUILD=build/flow54``, on a copy of
``build/flow53`` (global routing ran again, 35 s): detailed routing 18 s with 0 violations after 5 antenna
diodes; the routed netlist (``6_final.v``) is the same file as that of
``build/flow53``, since decap and fill cells are physical cells alone. The
floorplan check passes (utilization 52.4%, decap 404% of the standard-cell
area, spares within 207.3 um), and the 13 fault tests of ``make
check-scripts`` pass on it. Copied to ``build/snap54``.

The same scratch estimate on ``build/flow54``:

.. list-table::
   :header-rows: 1

   * - Layer (with its filler)
     - Die
     - Lowest 800 um window
     - Highest 800 um window
   * - Activ
     - 39.9%
     - 34.6%
     - 43.6%
   * - Metal1
     - 44.2%
     - 38.0%
     - 48.2%
   * - Metal2
     - 42.4%
     - 32.0%
     - 68.8%
   * - Metal3
     - 46.0%
     - 31.3%
     - 60.6%
   * - Metal4
     - 48.8%
     - 30.4%
     - 63.7%
   * - Metal5
     - 45.5%
     - 34.9%
     - 52.7%
   * - GatPoly
     - 21.3%
     - (no window rule)
     -

A scratch check of the new Metal1 and Metal2 squares against every shape
of their layer within 3 um found none nearer than 1.0 um (MFil.c: 0.42 um).

Sign-off of the rebuilt layout
------------------------------

``build/snap54`` went to sign-off in separate runs of the decks and of the
other checks, since a whole run with the decks beside the other checks once
ran out of the machine's 47 GB (``signoff_whole.rst``). A scratch memory
guard, outside the repository, ended the other checks' run whenever less
than 4 GB was free, so that the decks run would live.

``decks54`` (``--only drc,lvs -j 12``, from 22:39)
   The sign-off process held the GDS to the database for 40 minutes, up to
   22.6 GB, before the decks started at 23:19.

   * ``lvs``: PASS, 26 of 26 items, 5,684 s (the kit's macros and pads as
     black boxes).
   * Main rule decks: ``front.lyrdb`` 0 markers; ``back.lyrdb`` 780
     markers, all Pad.fR (Pad.fR_M2 431, Pad.fR_M3 to Pad.fR_TM1 65 each,
     Pad.fR_TM2 89), the same as on ``build/snap53``: the kit's recommended
     metal exit length at its own bond pads, which sign-off does not count.
   * Well deck: ``wells.lyrdb`` 0 markers.
   * Density deck, one thread: AFil.g2 and g3 took 19 minutes, M1Fil.h and
     M1Fil.k 45 and 47 minutes, M2Fil.h and k 17 minutes each.
     The deck ended at 03:05 after 13,524 s with no marker
     (``density.lyrdb``). Its own report of the die:

     ==========  =======  ==============
     Layer       Density  Limits
     ==========  =======  ==============
     Activ       39.94%   35 to 55%
     GatPoly     21.25%   15% or more
     Metal1      44.24%   35 to 60%
     Metal2      42.39%   35 to 60%
     Metal3      45.97%   35 to 60%
     Metal4      48.79%   35 to 60%
     Metal5      45.48%   35 to 60%
     TopMetal1   39.81%   25 to 70%
     TopMetal2   36.44%   25 to 70%
     ==========  =======  ==============

   * ``drc``: PASS, 3 of 3 items, 15,975 s::

       gds/wires  0 shapes of the database are missing from the GDS
       gds/cells  0 cells differ between the GDS and the database
       deck       ran 591 KLayout rules, density; markers in build/signoff/decks54/drc
       note: not counted: 780 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
       note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

``rest54`` (every check but the decks, ``-j 2``, from 22:47)
   Ended at 23:30 by the memory guard, when the decks started: lock, design, size, structure,
   equiv, crossings (13 of 13), antenna, bench (10 of 10), grid, parasitics,
   electrical (28 of 28), slack (57 of 57) and corners had passed.

``rest54b`` (the same checks again, ``-j 2 --record``, from 00:17)
   Passed: lock, design, size, structure, placement (3 of 3), antenna,
   crossings (13 of 13), equiv, bench (10 of 10), coverage, parasitics,
   electrical (28 of 28), slack (57 of 57), corners (15 of 15), power,
   grid (11 of 11), macros (11 of 11), and, once the timing sessions
   ended, clocks (33 of 33), sdc (31 of 31), constrained (26 of 26) and
   exceptions (3 of 3). Worst slacks, from the run's
   ``timing/*/*/setup.rpt`` and ``hold.rpt``: setup +0.2212 ns, hold
   +0.0767 ns, as on ``build/snap53``. Power, summed from the run's
   ``power/instances.tsv``: 67.339 mW (internal 41.673, switching 25.308,
   leakage 0.358 mW, of which the 420,312 decap cells 0.326 mW), against
   67.016 mW on ``build/snap53``.

   The ``routing`` check, whose rule check runs the router's checker over
   six tiles, took 30, 19, 45, 37 and 29 minutes on the first five (1 to 4
   minutes each on ``build/snap53``): the decap cells put Metal1 shapes in
   every tile. It was on its sixth tile when this record was written, with
   ir, mutants, rtl, gatesim, goals and faults still queued behind it, and
   the session's end stopped it; ``rest54c`` ran all of these but goals.

``rest54c`` (``--only ir,clocks,macros,grid,gatesim,mutants,rtl,goals,faults -j 3``, from 02:35)
   Started beside ``rest54b``, whose ``routing`` check held every other
   check behind it.
   Passed: grid, clocks (33 of 33), macros (11 of 11), ir (2 of 2, limit
   1.6%), gatesim (10 of 10), rtl (7 of 7), mutants (2 of 2), faults (5 of
   5). ``goals`` ended in ERROR, 0 of 3: it reads the bench's figures from
   its own run, and this run's ``--only`` list left ``bench`` out (``this
   run measured no figure bench_user_mbps``), a fault of the run's make-up
   and no figure of the chip. Verdict of the run: SIGNOFF FAIL on that
   error alone.

Not judged on ``build/snap54`` in these runs: ``routing`` and ``goals``,
both queued in ``rest54b``. Both were then judged in the whole run of
``signoff_final.rst``: ``routing`` open only on its pending ``top_layer``
row, with 0 rule violations, and ``goals`` passing 3 of 3.
