Whole sign-off run of the final layout
======================================

The layout with decap in every free gap (``build/snap54``, made by
``make signoff-layout FLOW_BUILD=build/flow54``; ``density_decap.rst``)
went through one whole sign-off run, every check in one run and one
verdict, on the RTL frozen at c332ba2 and the configuration and limits of
commit 714628f::

    signoff run signoff/sumo_topaz.toml -D layout=build/snap54 -j 6 --record --out build/signoff/whole54

It started at 04:16 and ended at 08:56: 4 hours 40 minutes, of which
``drc`` took 16,720 s and its density deck, on one thread, 12,499 s.

Memory
------

A whole run had once run out of the machine's 47 GB with the decks beside
the other checks (``signoff_whole.rst``). For this run the machine got a
40 GB swap file outside the repository. A sampler (``free`` every 30 s, in
scratch) logged:

* the sign-off process itself up to 31.7 GB (04:58), while it held the
  GDS to the database before the decks; the decks started at 05:19, an
  hour after the run;
* at most 47.9 GB of memory in use and 3.3 GB of swap, together 51.1 GB,
  at 05:58, when the sign-off process (24.7 GB), the two parts of the main
  deck (10.1 and 6.0 GB), the density deck and other checks were going
  together. About 4.8 GB of that belonged to an ``--only
  routing,bench,goals`` run (``route54``), started first and stopped at
  07:36 once this run's ``routing`` had reported.

So the run took about 51 GB with ``-j 6`` on this layout beside the second
run, and would have taken some 46 GB alone, within about a gigabyte of the
machine's 47 GB. Whether it passes without swap was not tried.

Results
-------

Each line as the run printed it (seconds from the run's start), notes
shortened::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        10 of 10 items passed, 142 s
    PASS  placement    3 of 3 items passed, 148 s
    PASS  antenna      1 of 1 items passed, 185 s
    PASS  crossings    13 of 13 items passed, 526 s
    PASS  coverage     3 of 3 items passed, 628 s
    PASS  equiv        6 of 6 items passed, 818 s
    PASS  grid         11 of 11 items passed, 1044 s
    PASS  parasitics   3 of 3 items passed, 1068 s
    PASS  electrical   28 of 28 items passed, 1074 s
    PASS  slack        57 of 57 items passed, 1099 s
    PASS  corners      15 of 15 items passed, 1111 s
    PASS  clocks       33 of 33 items passed, 2246 s
    PASS  constrained  26 of 26 items passed, 2246 s
    PASS  exceptions   3 of 3 items passed, 2867 s
    PASS  sdc          31 of 31 items passed, 3382 s
    PASS  macros       11 of 11 items passed, 3709 s
    PASS  gatesim      10 of 10 items passed, 3721 s
    PASS  power        5 of 5 items passed, 4342 s
    PASS  mutants      2 of 2 items passed, 8246 s
    PASS  ir           2 of 2 items passed, 8858 s
    PASS  rtl          7 of 7 items passed, 9025 s
    PASS  lvs          26 of 26 items passed, 9576 s
    OPEN  routing      5 of 6 items passed, 10574 s
    PASS  drc          3 of 3 items passed, 16720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 14 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sumo_topaz (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The failed item of ``routing``, as printed (the pending reason cut short)::

    fail top_layer: 49 nets above Metal5: core_clk on TopMetal2 at 2004.000 3492.000 um, irq on TopMetal2 at 1042.000 3492.000 um, mbist_fail on TopMetal2 at 4217.000 105.000 um, out_clk on TopMetal2 at 4865.000 1628.000 um, out_data[0] on TopMetal2 at 4865.000 604.000 um and 44 more [open: 49 signal ports lie on TopMetal2, ...]

Notes of ``drc``::

    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: not counted: 780 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Figures
-------

From the run's own files:

* Worst slack, from ``timing/*/*/setup.rpt`` and ``hold.rpt``: setup
  +0.2212 ns (``func`` and ``mbist``, slow corner), +5.2213 ns in
  ``shift``; hold +0.0767 ns (fast corner, every mode). The same as in the
  separate runs of ``density_decap.rst``.
* Power, summed from ``power/instances.tsv``: 67.339 mW (internal 41.673,
  switching 25.308, leakage 0.358 mW), as there.
* From ``report.json``: static IR drop 0.962% (11.54 mV, limit 1.6%);
  clock latency 3.376 ns, skew 2.444 ns, port skew 0.151 ns, clock slew
  58.9 ps; coverage 96.28% of lines and 95.50% of branches; mutants 90.0%
  and 80.0% in control logic; 69,962 cells (63,630 logic cells, 9,803
  registers); utilization 52.43% of the core; wire length 5,923,028 um,
  596,953 vias, 0 router violations; ``drc_violations`` 0; throughput
  56.38 MB/s and latency 45,006 cycles in every bench run (spread 0).
* The density deck printed the same densities as in ``density_decap.rst``
  (Activ 39.94%, Metal1 to Metal5 44.24 to 48.79%); its marker file and
  those of the main deck's first part and the well deck hold no item, and
  the main deck's second part holds the 780 Pad.fR markers, not counted.
* ``faults`` ran the five ``[[fault]]`` entries of commit 714628f. The
  sixth, ``kes_busy_reset``, came after the run and passed in
  ``--only faults`` (6 of 6, ``mutants_first.rst``).
* ``--record`` wrote 18 figures to ``runs/signoff.csv``; power moved from
  67.0162 to 67.3395 mW and wire length by 10 um against the figures of the
  layout before the decap fill.

``routing``
-----------

The rule check ran the router's checker over six tiles (21, 7, 22, 36,
12 and 28 minutes, most of them beside the other run's copies of the
same tiles). The tiles' own reports list 202 markers (193 Metal Spacing,
9 Min Width); the check leaves out the false markers that a bare check reports at its tiles'
edges (``signoff help layout``, routing), and its ``rules`` item reads 0
violations. The one failed item, ``top_layer``, is the pending row of
``signoff/pending``: 49 signal ports on TopMetal2 bond pad pins, which the
limit counts against its top layer of Metal5.

Verdict
-------

``SIGNOFF OPEN``: 29 checks pass, four have nothing to judge (``frozen``,
``rebuilt``, ``levels``, ``record``), and the one open check, ``routing``,
fails only on the item that ``signoff/pending`` lists. The chip is not
signed off: only SIGNOFF PASS is, and that needs the ``top_layer`` item
settled, which the pending row says is a limit that misstates the
requirement. A ``--release`` run, which allows nothing open, was not made.
