Closure: one ``make signoff`` from a clean checkout
====================================================

The layout on the 52% outline had been through one whole sign-off run
(``signoff_final.rst``), open only on ``routing:top_layer``, after 4 hours
40 minutes and 51 GB of memory and swap. This record gives the limits that
replaced that item, three findings of a review of the landed layout,
constraints and records with their cause, fix and figures before and after,
and the ``make signoff`` runs of clean checkouts that followed, on a
15-core machine with 47.2 GB of memory and no swap.

Limits
------

The locked limits of commit 32f5f06 leave the signal top layer out of
``routing`` (the chip's ports are its bond pads on TopMetal2; the floorplan
check holds the routed signal wires to Metal1 to Metal5) and add the 52%
outline as a goal, ``die_area_um2`` at most 17,880,000 um2. The
``top_layer`` row left ``signoff/pending``, and ``doc/plan.rst`` says where
the outline is derived that it is now a goal.

Antennas on the pad nets
------------------------

The pad cells' core-side pins carry no antenna areas in their abstracts,
so the router's antenna repair and sign-off's ``antenna`` check, which both
read the abstracts, judge no net that a pad drives or that drives a pad.
Sign-off says so itself::

    PASS  antenna      1 of 1 items passed, 241 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut4mA, sg13g2_IOPadOut16mA

``flow/pad_diodes.tcl``, run before global routing, now places an
``sg13g2_antennanp`` beside each pad input pin (27) and beside each gate
that a pad drives (26), kept from the router's own repair.

The project's own check, ``make check-antenna`` (``scripts/check_antenna.py``),
runs the kit's antenna deck on the final GDS in the stricter form that
``signoff help closing`` gives. The deck is made at run time from the
kit's file and never copied into the repository. A diode counts for a layer
only where it is joined to the gate at or below that layer, and the check
fails on any marker, on a report without the ``Ant.b`` rules, and on a kit
deck that its edits no longer fit. Its test in ``make check-scripts``
draws a long Metal2 wire on an inverter's input and requires a failure
without a diode (12 markers, ``Ant.b_Metal2`` up) and with a diode joined
only on Metal3, and a pass with the diode joined on Metal2.

The deck first took 13 net extractions, one for each metal and via layer,
about 7 minutes each on the whole chip. Since a via joins nothing until
the next metal is connected, each via's ratio is now taken in the
extraction of the metal below it. On a 1,400 x 1,200 um clip of the final
GDS, where the clip cuts nets from their diodes, both forms gave the same
456 markers at the same places (``Ant.b`` on Metal3 to TopMetal2), in 229 s
against 356 s. No ``Ant.d`` marker was among them, so the via ratios were
compared only through the equal pass of every via rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (landed layout, commit 5e23662, rebuilt)
     - After (second ``make signoff`` run)
   * - Antenna diodes
     - 9, all from the router's repair
     - 53: 27 at pad inputs and 26 at gates that pads drive; the router
       added none
   * - Sign-off ``antenna``
     - pass; pad pins not checked
     - pass; pad pins not checked
   * - Stricter deck on the final GDS
     - 0 markers over 31 rules (7,633 s)
     - 0 markers over 31 rules (7,639 s, peak 8.1 GB)

The stricter deck found no violation on the landed layout either, so the
pad nets were within the ratios without the new diodes. The diodes guard
them against later routing changes, and the check is now part of every
``make signoff``. Its runs took over two hours each because three of them
ran side by side; its memory rises to 7 to 8 GB in its last hour, when the
ratios of all layers are combined.

Scan outputs in functional mode
-------------------------------

The four chain ends (``u_bis.small_wdata[57]``,
``u_writeback.bank_addr[10]``, ``bank_addr[43]``,
``u_mbist.entry_bits[3][49]``) drove ``scan_out`` straight, and
``scan_out`` had a 5 ns output budget in ``func`` and ``mbist`` that no
requirement sets. To meet it the four functional registers stood on early
clock branches of their own, and in those modes the scan output pads
toggled with functional data.

``flow/scan_chains.tcl`` now ends each chain in an AND gate with
``test_mode`` (``scan_out_hold_0`` to ``3``), so the RTL stays frozen.
``func.sdc`` and ``mbist.sdc``, which hold ``test_mode`` at 0, give
``scan_out`` no budget, the four offsets left ``signoff/sumo_topaz.toml``,
and the early branches serve ``irq``, ``mbist_fail`` and ``spi_miso``
alone. The floorplan check fails a chain that reaches ``scan_out`` without
the gate (fault test ``hold_bypassed``), and ``make gatesim-scan-hold``
fails on a netlist whose scan outputs bypass it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_final.rst``)
     - After (first ``make signoff`` run)
   * - Registers on early branches
     - 7 (4 of them chain ends)
     - 3 (``irq``, ``mbist_fail``, ``spi_miso``)
   * - ``scan_out`` in ``func`` and ``mbist``
     - toggles with data; 5 ns budget
     - 0 over 13,975 core cycles (27,950 samples); no budget
   * - Chain flush and capture
     - 4 of 4, 0 mismatches
     - 4 of 4, 0 mismatches; 9,803 captured bits, none unknown
   * - Worst setup slack (slow corner)
     - +0.221 ns, ``spi_miso`` output
     - +0.094 ns, the same output
   * - Worst hold slack (fast corner)
     - +0.077 ns
     - +0.077 ns
   * - Excepted endpoints
     - 10,652
     - 10,656 (the four constant scan outputs)

The ``spi_miso`` path lost 0.127 ns, of which the layout's changes leave
no single cause in the reports. Its launch clock passes the ``spi_sck``
pad, whose core net now also carries two of the new diodes (fanout 2 to
4), and the pad's delay into that net reads 0.862 ns.

Sign-off's memory and time
--------------------------

The whole run of ``signoff_final.rst`` took 4 hours 40 minutes and 51 GB
with swap. What held them, from that run and from clips of the final GDS
run in scratch:

* The sign-off process holds the GDS against the database before the
  decks and keeps it through the run: 31.7 GB at its peak and 24.7 GB while
  the decks ran. Of the shapes it read, 2,080,616 were the router's metal
  fill, mostly 2 x 1 and 1 x 1 um on Metal3 to Metal5.
* The density deck runs on one thread whatever ``-j`` gives. On a 1,200 x
  1,200 um clip it took 663 s with everything, 651 s without the router's
  fill, 533 s without decap and 533 s without the SRAM macros. Its time
  follows the cells' own shapes (71.5 million Metal1, 43.0 million Activ
  and 35.1 million GatPoly polygons on the whole chip), not the fill.
* The decap was already the kit's largest decap cell where a gap takes it:
  403,579 ``sg13g2_decap_8`` and 15,803 ``sg13g2_decap_4`` on the
  rebuilt layout. The 420,315 cells of ``density_decap.rst`` counted both.

``flow/fill_large.tcl`` now fills Metal2 to Metal5 with 5 x 5 um squares
first, the largest that the fill rules allow, and the router's own fill
takes only the room they leave. ``make signoff`` logs every step's wall
time and peak memory to ``build/signoff_steps.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_final.rst``)
     - After (``make signoff`` runs)
   * - Router's metal fill shapes
     - 2,080,616
     - 1,437,415
   * - GDS
     - 319.1 MB
     - 278.6 MB
   * - Sign-off process, peak
     - 31.7 GB
     - 27.7 GB, then 26.5 GB through the run
   * - Density deck
     - 12,499 s
     - 5,152 s (first run), 4,286 s (second)
   * - Whole sign-off run
     - 4 h 40 min, ``-j 6``, 51 GB with swap
     - 1 h 51 min, ``-j 6``, 45.5 GB of its own (first run); 1 h 36 min,
       ``-j 4``, 39.5 GB of its own (second run); no swap

The density deck and the whole run were also faster for the machine: the
first run's timing checks took 493 s against 1,099 s before.

First ``make signoff`` run
--------------------------

A clean clone of commit 9c47840, with ``build/`` on an empty folder, ran
``make signoff`` from 11:28. The sign-off run and the antenna check then
started together as soon as the GDS was there. The steps, from
``build/signoff_steps.log``::

    signoff-layout   wall  144 s  peak tree  1.6 GB  exit 0
    gatesim          wall  231 s  peak tree  1.2 GB  exit 0
    check-scripts    wall   40 s  peak tree  4.5 GB  exit 0
    views            wall   42 s  peak tree  1.2 GB  exit 0
    check-antenna    wall 2176 s  peak tree  3.0 GB  peak in use 47.2 GB  exit 2
    signoff-run      wall 6634 s  peak tree 45.5 GB  peak in use 47.2 GB  exit 1

At 12:07 the machine ran out of memory, with 48.3 GB in use: the sign-off
process (26.5 GB), the two parts of its main deck (8.3 and 5.8 GB), an IR
session (3.9 GB), the density deck (1.4 GB) and the antenna deck (3.0 GB).
The kernel ended the antenna deck, which the check reported::

    FAIL the antenna deck ended with exit -9 and no report

The sign-off run went on and ended::

    PASS  lvs          26 of 26 items passed, 4436 s
    PASS  routing      5 of 5 items passed, 4541 s
    PASS  drc          3 of 3 items passed, 6603 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 9 s
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 10656, recorded as 10652 (within 0.02)
    SIGNOFF FAIL sumo_topaz (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check of the chip passed. ``record`` failed because the gated scan
outputs add four excepted endpoints, and ``runs/signoff.csv`` had not been
renewed. The gate-level simulations, the script tests and the views passed.

Fixes:

* ``signoff run --only exceptions --record`` on the same layout renewed
  ``excepted_endpoints`` to 10,656 (commit b755191).
* ``make signoff`` runs the antenna check beside the gate-level
  simulations, script tests and views, and the sign-off run after them
  with the machine to itself, with ``-j 4``, so that fewer of its
  sessions run beside its decks. At ``-j 6`` its own processes reached
  45.5 GB of the 47.2 GB.
* The antenna deck takes half the net extractions (above).

The antenna check of this run's GDS was started again after the run with
the deck of commit 9c47840, and stopped after 2 hours at TopVia1 to free
the machine for the second run. The second run rebuilt the same layout
(its DEF and routed netlist are the same files), and its antenna check
stands for this one.

Second ``make signoff`` run
---------------------------

A clean clone of commit d811910, with ``build/`` on an empty folder, ran
``make signoff`` from 13:32 to 17:22 (3 h 50 min) and exited 0. The steps,
from ``build/signoff_steps.log``::

    signoff-layout   wall  160 s  peak tree  1.6 GB  exit 0
    gatesim          wall  234 s  peak tree  1.3 GB  exit 0
    check-scripts    wall   38 s  peak tree  4.8 GB  exit 0
    views            wall   48 s  peak tree  1.2 GB  exit 0
    check-antenna    wall 7640 s  peak tree  8.1 GB  exit 0
    signoff-run      wall 5760 s  peak tree 39.5 GB  peak in use 40.0 GB  exit 0

The antenna check::

    deck ran 7639 s, exit 0, log /work/clean2/build/flow/antenna/antenna.log
    Antenna check: PASS, 0 markers over 31 rules

The sign-off run, with ``-j 4`` (seconds from its start, notes left out)::

    PASS  antenna      1 of 1 items passed, 155 s
    PASS  bench        10 of 10 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  equiv        6 of 6 items passed, 470 s
    PASS  electrical   28 of 28 items passed, 693 s
    PASS  slack        57 of 57 items passed, 1158 s
    PASS  clocks       33 of 33 items passed, 1257 s
    PASS  sdc          31 of 31 items passed, 1258 s
    PASS  power        5 of 5 items passed, 1605 s
    PASS  lvs          26 of 26 items passed, 2577 s
    PASS  gatesim      10 of 10 items passed, 3447 s
    PASS  ir           2 of 2 items passed, 4119 s
    PASS  routing      5 of 5 items passed, 5046 s
    PASS  mutants      2 of 2 items passed, 5369 s
    PASS  drc          3 of 3 items passed, 5706 s
    PASS  rtl          7 of 7 items passed, 5735 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sumo_topaz: 31 passed; not applicable: frozen, rebuilt, levels

The layout is the first run's: its DEF and routed netlist are the same
files, and so are its figures (setup +0.094 ns, hold +0.077 ns, IR drop
0.867% on VDD and 0.897% on VSS, 66.669 mW, 0 DRC violations with the
density deck, LVS 26 of 26, coverage 96.28% of lines and 95.50% of
branches, mutants 90% and 80%). The density deck ran 4,286 s.

With ``-j 4`` and the machine to itself the sign-off run peaked at 40.0 GB
in use, against 47.2 GB at ``-j 6`` beside the antenna deck, and took
1 h 36 min against 1 h 51 min. The antenna check took 2 h 7 min, because
two more antenna decks (on the landed layout and on the first run's GDS)
ran beside it; its memory rose to 8.1 GB in its last hour.

The gate-level simulations (``tests/gatesim/README.rst``) use the cell
functions with zero delay and no SDF; static timing in the sign-off run
covers the delays.

Release run
-----------

A clean clone of commit 687a07f, with ``build/`` on an empty folder, ran
``make signoff-release`` from 17:33 to 19:53: the layout from synthesis to
the GDS (about 2 min), then ``signoff run signoff/sumo_topaz.toml
--release -j 4`` into ``build/signoff/release``. Its step in
``build/signoff_steps.log``::

    signoff-release  wall 7991 s  peak tree 38.9 GB  peak in use 39.4 GB  swap 0.0 GB  exit 0

The run (seconds from its start, notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  bench        10 of 10 items passed, 181 s
    PASS  crossings    13 of 13 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  placement    3 of 3 items passed, 211 s
    PASS  antenna      1 of 1 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 327 s
    PASS  electrical   28 of 28 items passed, 328 s
    PASS  slack        57 of 57 items passed, 331 s
    PASS  corners      15 of 15 items passed, 363 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  constrained  26 of 26 items passed, 1336 s
    PASS  clocks       33 of 33 items passed, 1336 s
    PASS  exceptions   3 of 3 items passed, 1336 s
    PASS  sdc          31 of 31 items passed, 1355 s
    PASS  grid         11 of 11 items passed, 1529 s
    PASS  lvs          26 of 26 items passed, 2912 s
    PASS  power        5 of 5 items passed, 3956 s
    PASS  macros       11 of 11 items passed, 4246 s
    PASS  gatesim      10 of 10 items passed, 4378 s
    PASS  mutants      2 of 2 items passed, 5594 s
    PASS  ir           2 of 2 items passed, 5631 s
    PASS  rtl          7 of 7 items passed, 6449 s
    PASS  routing      5 of 5 items passed, 7364 s
    PASS  drc          3 of 3 items passed, 7950 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 17 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sumo_topaz: 31 passed; not applicable: frozen, rebuilt, levels

``report.json`` has ``release`` true and nothing in ``not_run``. The
configuration lists no extra bench and no release-only fault, so the
release bars judged the same benches and faults as the second run. Every
figure of the report equals the second run's but the simulator's wall
time (10.9 s against 10.0 s), and so do the routed database and the
netlist (same SHA-256). The GDS differs from the second run's in 1,316
bytes, all in the date stamps of its 329 library and structure headers;
with those left out both files hash the same. ``make views`` on this
layout, after the run, wrote the netlist, LEF, the three SPEF, three SDC,
three Liberty views and the pinout with the same size and SHA-256 as the
second run's; its manifest names commit 687a07f without ``-dirty``.

The density deck printed the densities of the whole die; the window
rules are judged by markers alone, and there were none::

    Activ      Density % = 39.94%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 21.24%  [Min = 15.00%]
    Metal1     Density % = 44.24%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 42.86%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 47.22%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 49.50%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 47.44%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 39.81%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 36.44%  [Min = 25.00%,  Max = 70.00%]

The second run's density log gives the same figures. The run took 2 h
13 min against the second run's 1 h 36 min: its decks started earlier
and ran beside more of the timing, power and simulation sessions. The
density deck took 6,070 s (4,286 s in the second run), the main deck
1,586 s (1,074 s).

After the release run and ``make views``, ``make signoff-antenna`` ran
the antenna check alone on the release run's GDS, with 8 threads::

    check-antenna    wall 6063 s  peak tree  8.3 GB  peak in use  9.1 GB  swap 0.0 GB  exit 0
    Antenna check: PASS, 0 markers over 31 rules

Alone it took 1 h 41 min, against 2 h 7 min beside two other antenna
decks. With the second run's layout (160 s) and sign-off run (5,760 s),
a ``make signoff`` with the machine otherwise idle would take about
3 h 20 min; this sum was not run as one target.

Not checked
-----------

* No sign-off run at ``-j 4`` was made beside another large process.
* The density deck prints no density of a window, only its markers
  (none); the scratch estimate of the large fill (windows 30.5 to 70.7% on
  Metal2 to Metal5) is the latest figure for the windows.
* The sign-off notes of the release run say what its comparisons left
  out: ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and leave the
  four scan outputs out (the gate-level scan simulations cover the chains),
  and in ``rtl`` 571 of 32,891 compare points, in the Chien evaluator,
  rest on 20,000 random cycles rather than a proof, as in
  ``signoff_whole.rst``.
