First crossing check
====================

The crossing check (``signoff run signoff/sumo_topaz.toml --only
crossings``) was run three times on the routed layout of the trial outline,
built from RTL commit 709c674, while the ``[[crossing]]`` entries were
written. The first run listed no entries and reported 5,255 unlisted
crossings in each of ``func`` and ``mbist``, almost all of them ``rst_n``.

Entries
-------

.. list-table::
   :header-rows: 1

   * - Source
     - Scheme
     - Target
   * - ``u_fifo.write_gray`` (rx_clk)
     - synchroniser
     - ``u_fifo.u_write_sync`` (core_clk)
   * - ``u_spi.read_toggle``, ``u_spi.write_toggle`` (spi_sck)
     - synchroniser
     - ``u_regfile.u_toggle_sync`` (core_clk)
   * - ``u_fifo.storage`` (rx_clk)
     - qualified
     - writer registers, through the FIFO's read side
   * - ``u_spi.address``, ``u_spi.write_data`` (spi_sck)
     - qualified
     - register file
   * - ``u_regfile.spi_read_data`` (core_clk)
     - other
     - ``u_spi.spi_miso``
   * - ``rst_n`` into ``u_spi``
     - other
     - SPI registers
   * - ``rst_n``
     - reset (``func``), other (``mbist``)
     - ``u_core_reset``, ``u_rx_reset``
   * - ``u_core.rx_clear`` (core_clk)
     - reset
     - ``u_rx_reset``

The ``other`` entries rest on their written reasons and on the bench: the
SPI read data is loaded at least seven SPI periods before it is shifted
out, and ``spi_sck`` does not run when ``rst_n`` is released.

Reset bypass
------------

With the entries in place, ``func`` still failed on the reset::

    fail reset/rst_n: rst_n to u_core.rx_clear: stage 1 of 2 (u_core.rx_clear)
    must feed one flip-flop of its own clock and nothing else, ... and 2812 more

The trace of ``rx_clear``'s reset pin in the layout netlist ended at the
``rst_n`` pad through ``nand2(nand2(rst_n, held), a21oi(rst_n, test_mode,
...))``. Synthesis had mapped the bypass ``test_mode ? rst_n : held`` with
the consensus term ``rst_n & held``, which is logically redundant but passes
the raw reset through logic to every reset pin when ``test_mode`` is held
low. ``reset_sync`` now instantiates ``sg13g2_mux2_1`` for the bypass, kept
through synthesis (commit c332ba2 and the synthesis script of 7841fba).

In ``mbist`` the register file holds the input path and the decoder in their
soft resets, so their pipeline registers have constant data and only their
reset pins, and the check read them as reset chains. The reset structure is
the same netlist as in ``func``, so ``mbist`` takes an entry of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Items passed
     - Failing
   * - no entries
     - 2 of 4
     - unlisted ``func`` and ``mbist`` (5,255 each)
   * - entries, reset in ``func`` and ``mbist``
     - 11 of 12
     - reset in ``mbist`` (2,824 items)
   * - reset in ``func`` only, ``mbist`` entry
     - 12 of 13
     - reset in ``func``: the consensus term
   * - kit mux for the bypass
     - in the whole run of ``signoff_whole.rst``
     -

Shift mode is not searched by the check. Gray coding, pulse widths and the
stability of held data are left to the bench.
