Sumo-Topaz release notes
========================

Changes after release 1.0
-------------------------

These changes are signed off by one ``make signoff`` of a clean checkout
of commit 266f64c (``runs/mbist_commands.rst``, *make signoff of a clean
checkout*). They are not yet released: the sign-off run with the release
bars has not been run on them.

* A memory self-test run keeps the algorithm of its own ``START``. A
  write of ``MBIST_CTRL`` during a run used to change the run's last step.
* The register file decides ``START`` and ``LOG_POP`` against the state of
  the cycle of their write. A ``START`` in the last cycle of a run used to
  start a new run that cleared the result, and a ``LOG_POP`` with the log
  empty could remove an entry that entered in the same cycle.
* ``spi_mosi`` and ``spi_csn`` are timed from the falling edge of
  ``spi_sck``, on which a mode 0 master changes them.
* The layout pads the SPI inputs and the scan chain heads for shift-mode
  hold, repairs setup with a margin of 0.1 ns, and takes ``out_clk`` from an
  ungated branch of the core tree.
* The gate-level scan test fills the SRAM models once the chains are
  loaded, so that the loading writes of unknown values leave no unknown
  word for the capture to read.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``make signoff`` sign-off run (clean checkout of 266f64c)
     - SIGNOFF PASS: 31 checks passed, 3 not applicable (``frozen``, ``rebuilt``, ``levels``)
   * - Antenna check of the final GDS (stricter kit deck)
     - pass, 0 markers over 31 rules
   * - Gate-level simulations on the routed netlist
     - pass: scan flush, capture and unload through 4 chains, ``scan_out``
       held low in functional mode, reset, MBIST with good macros and with
       four faulty macros over SPI
   * - Own scripts' fault tests (floorplan, pinout, antenna)
     - 22 of 22 pass
   * - ``signoff run --release`` (``make signoff-release``)
     - not run
   * - Items in ``signoff/pending``
     - none

The hand-off views from the ``make signoff`` run (``make views``; the
manifest names commit 266f64c, with no ``-dirty``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``sumo_topaz.gds``
     - 279,708,596
     - ``eba00fbdf6ff59bd``
   * - ``sumo_topaz.v``
     - 10,898,409
     - ``eeab890aeac1a24d``
   * - ``sumo_topaz.lef``
     - 15,073
     - ``6b927c80c26431db``
   * - ``sumo_topaz_rcmax.spef``
     - 132,103,285
     - ``9ae99e8fc66bea3c``
   * - ``sumo_topaz_rcnom.spef``
     - 128,508,186
     - ``ebce591434986ecd``
   * - ``sumo_topaz_rcmin.spef``
     - 123,213,314
     - ``a7b4116c1a757859``
   * - ``sumo_topaz_func.sdc``
     - 13,800
     - ``fc977e0fcb84bd7f``
   * - ``sumo_topaz_shift.sdc``
     - 1,507,268
     - ``45a24ada116eafc9``
   * - ``sumo_topaz_mbist.sdc``
     - 13,800
     - ``c2fbf0c8a64a2484``
   * - ``sumo_topaz_slow.lib``
     - 94,333
     - ``a7c0398bd856faed``
   * - ``sumo_topaz_typ.lib``
     - 90,443
     - ``db285ed24e1bce42``
   * - ``sumo_topaz_fast.lib``
     - 90,657
     - ``b020cf5187a5006c``
   * - ``sumo_topaz_pinout.csv``
     - 4,751
     - ``c552402a6a3e8190``

Release 1.0
-----------

Release 1.0 is the chip that ``make signoff`` built and signed off from a
clean checkout of commit d811910 (``runs/signoff_closure.rst``). The
commits after it change documents and records alone, so a checkout of the
release rebuilds the same layout.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``make signoff`` sign-off run
     - SIGNOFF PASS: 31 checks passed, 3 not applicable (``frozen``, ``rebuilt``, ``levels``)
   * - Antenna check of the final GDS (stricter kit deck)
     - pass, 0 markers over 31 rules
   * - Gate-level simulations on the routed netlist
     - pass: scan flush, capture and unload through 4 chains, ``scan_out``
       held low in functional mode, reset, MBIST with good macros and with
       four faulty macros over SPI
   * - Own scripts' fault tests (floorplan, pinout, antenna)
     - 22 of 22 pass
   * - ``signoff run --release`` (``make signoff-release``)
     - SIGNOFF PASS: 31 checks passed, 3 not applicable, nothing open
       (clean checkout of 687a07f, same layout)
   * - Items in ``signoff/pending``
     - none

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of a layout to ``build/views/flow`` with a
manifest (``manifest.csv``) that gives each file's size, SHA-256 checksum,
the layout it came from and the commit. The views of the release, from the
``make signoff`` run:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256, first 16 digits
   * - ``sumo_topaz.gds``
     - 278,550,326
     - ``8c1e785ff6df16fa``
   * - ``sumo_topaz.v``
     - 10,997,137
     - ``dbbe70c82edda9e0``
   * - ``sumo_topaz.lef``
     - 15,073
     - ``6b927c80c26431db``
   * - ``sumo_topaz_rcmax.spef``
     - 126,955,221
     - ``1916da361d28b1b4``
   * - ``sumo_topaz_rcnom.spef``
     - 123,321,499
     - ``0b048af2f3d74d08``
   * - ``sumo_topaz_rcmin.spef``
     - 118,090,682
     - ``9b8ad64aee53b034``
   * - ``sumo_topaz_func.sdc``
     - 13,752
     - ``f5d9b680f9a97fcb``
   * - ``sumo_topaz_shift.sdc``
     - 1,507,224
     - ``9f5e1b0c120598b2``
   * - ``sumo_topaz_mbist.sdc``
     - 13,752
     - ``5fac619912ba02b1``
   * - ``sumo_topaz_slow.lib``
     - 95,298
     - ``d27d25cec432d41e``
   * - ``sumo_topaz_typ.lib``
     - 90,423
     - ``42a7c9d4ce74f2b6``
   * - ``sumo_topaz_fast.lib``
     - 90,416
     - ``8dbf5533284dc7be``
   * - ``sumo_topaz_pinout.csv``
     - 4,751
     - ``c552402a6a3e8190``

``make views`` on the release run's layout (clean checkout of 687a07f)
wrote every file above but the GDS with the same size and SHA-256, and its
manifest names the commit without ``-dirty``. Its GDS differs from the one
listed in the date stamps of its
library and structure headers; the release run's GDS, written four hours
later, hashes the same as this one once those stamps are left out
(``runs/signoff_closure.rst``, *Release run*).

The manifest names commit d811910 with the suffix ``-dirty``, because the
layout build renders its picture into ``runs/sumo_topaz_final.png``; the
picture it drew is the one committed after it.

The timing views are written for the ``func`` mode at each corner with the
matching extraction corner, and the SDC of every mode is read back against
the netlist and the maximum-RC SPEF with no line that matches nothing.
``integration.rst`` says what each view assumes.

Changes since the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* An antenna diode stands beside each pad input and each gate that a pad
  drives, and the stricter antenna deck judges the final GDS.
* Each scan output is held at 0 outside test mode by an AND gate with
  ``test_mode``, and has no budget in ``func`` and ``mbist``.
* Metal2 to Metal5 are filled with 5 x 5 um squares first, which cuts the
  fill shapes by a third.
* The locked limits leave the signal top layer out of ``routing`` and hold
  the die to the 52% outline.
