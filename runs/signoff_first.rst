First whole sign-off run
========================

The first whole run (``signoff run signoff/sumo_topaz.toml -D
layout=build/snap1 -j 6``) read a copy of the routed, filled and sealed
layout of RTL commit 463b338, built at 09:27 with the layout scripts of
commit 67251e5. It had not ended when this record was written, so the
checks after ``mutants`` have no figure here yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - lock, design, size
     - pass (size 2 of 2)
     - 37
   * - bench
     - pass, 10 of 10
     - 226
   * - antenna
     - pass; the pads' inputs carry no antenna area in their LEF and are
       not checked
     - 526
   * - coverage
     - pass, 96.3% of lines and 95.5% of branches
     - 738
   * - placement
     - pass, 3 of 3
     - 1,907
   * - mutants
     - pass, 2 of 2 (the same nine survivors as in ``mutants_first.rst``)
     - 2,233
   * - rtl, structure, equiv, crossings
     - error: the layout netlist could not be read
     - 77
   * - gatesim
     - error on the layout netlist; the synthesized netlist passes its five
       runs
     - 623
   * - power, ir
     - error: the configuration named the workload ``test=workload``, which
       matches no run, since a run is named by all its plusargs; it now
       names the run in full
     - 3,448

The four checks that read the layout's netlist stopped on one line::

    ERROR: Cannot add cell `\pad_out_data0_delay_0' because a signal with the
    same name was already created

The delay cells ahead of the output pads (``flow/clock_branches.tcl``) gave
the new net the name of the new cell. The net is now named with an ``_out``
suffix, as the other inserted cells' nets are. On the rebuilt layout the
structure check reads the netlist and passes, once the two scan lockup
latches are listed under ``[[allow]]``::

    PASS  structure    6 of 6 items passed, 70 s
            note: latches that are listed: 2

Not yet seen in a whole run: timing, electrical and clocks on the layout
with the pad pins held to their tables and the early output registers
listed as offsets, routing, grid, power and IR drop in the decode window,
DRC, LVS and density, and the crossings, which have no ``[[crossing]]``
entries yet. The open items stand in ``signoff/pending``.
