First mutants of the testbench
==============================

The mutants check draws 30 mutants over the whole RTL and 20 more in its
control logic, and runs the five testbench runs on each. On the RTL of
commit 463b338 it passed its bars with the testbench as it stood, but nine
mutants survived. Each survivor was then answered by a better test or, where
no legal input can show it, by a reason from the specification and the RTL.
The RTL was not changed, so the draw stayed the same.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants, all modules (bar 85%)
     - 26 of 30, 86.7%
     - 27 of 30, 90.0%
   * - Mutants, control logic (bar 70%)
     - 15 of 20, 75.0%
     - 16 of 20, 80.0%
   * - Faults caught by the project's own tests
     - none listed
     - 5 of 5
   * - Testbench, five runs
     - pass, 34.6 s of CPU
     - pass, 31.5 s of CPU (25.6 s in a second run)
   * - Coverage, lines (bar 90%)
     - not run
     - 1,477 of 1,534, 96.3%
   * - Coverage, branches (bar 90%)
     - not run
     - 618 of 647, 95.5%

The sign-off report after the change reads::

    PASS  mutants      2 of 2 items passed, 873 s
    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  faults       5 of 5 items passed, 72 s
    PASS  bench        10 of 10 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 116 s

You can repeat them with ``signoff run signoff/sumo_topaz.toml`` and
``--only mutants -j 4``, ``--only faults``, ``--only lock,design,bench`` and
``--only coverage``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 12
     - ``reset_sync.sv:29``, the core reset stuck high in test mode
     - caught by the pin-reset run
   * - 93
     - ``chien_forney.sv:101``, bit 6 of ``steps_left`` stuck at 1
     - caught by the pin-reset run
   * - 2
     - ``mbist.sv:490``, bit 2 of the log head's step inverted
     - fault ``mbist_log_step``, caught by ``make mbist-test``
   * - 26
     - ``mbist.sv:495``, bit 5 of ``failmap`` stuck at 0
     - fault ``mbist_failmap_bit5``, caught by ``make mbist-test``
   * - 105
     - ``mbist.sv:460``, bit 1 of ``log_head`` stuck at 1
     - fault ``mbist_log_head``, caught by ``make mbist-test``
   * - 109
     - ``mbist.sv:306``, the read flag of ``stage3`` stuck at 0
     - fault ``mbist_stage3_read``, caught by ``make mbist-test``
   * - 92
     - ``regfile.sv:146``, the ``LOG_POP`` decode inverted
     - fault ``regfile_log_pop``, caught by ``make unit-control``
   * - 98
     - ``cluster_buffer.sv:103``, buffer 1's write enable taken in every mode
     - no legal input shows it
      * - 0
     - ``kes.sv:104``, the solver's ``busy`` flag without its reset
     - fault ``kes_busy_reset``, caught by ``make bench-sim``; no output
       shows it

Test mode reset (12)
   The interface specification says that in test mode the reset
   synchronizers are bypassed and ``rst_n`` acts directly. The bench never
   raised ``test_mode``. The pin-reset run now ends by leaving
   ``IRQ_STATUS.DROP`` pending with a cluster arriving, raising
   ``test_mode`` and pulsing ``rst_n``. ``irq`` must fall while ``rst_n`` is
   low, and the registers and ``STATUS`` must read their reset values after
   ``test_mode`` falls. With the mutant the run fails with
   ``BENCH FAIL irq still high with rst_n low in test mode``.

Chien search length (93)
   With the bit stuck, the search never stops, and two cycles of positions
   past the end of the code (254 and 253) reach the root count before the
   verdict. A correctable codeword has no roots there, so no case showed it.
   In the pin-reset run one codeword of the clean case now carries the
   32 check symbols of a single error at position 254 (the remainder of
   x^254 divided by g(x), typed into the bench). Its locator has degree 1 and
   no root in positions 0 to 247, so the reference model calls it
   uncorrectable, and it must leave unchanged with ``out_err`` set. The
   mutant fails with ``LDC_FAILED reads 0, expected 1``.

MBIST log and fail map (2, 26, 105, 109)
   The bench has fault-free macros only, so the log stays empty and the fail
   map zero. ``tests/mbist`` runs the test engine against faulty macro models
   and checks every log entry and the fail map against its own prediction.
   It caught each mutant planted as a patch in ``tests/faults`` without
   change, for example with ``ERROR: fail 1 failmap a85, expected failmap
   aa5`` and ``ERROR: 6157 predicted failures never reached the log``.

LOG_POP decode (92)
   With an empty log a pop does nothing, so the bench cannot see it. The
   register file unit test now checks that a read of ``LOG_POP`` and writes
   to other addresses never pop, and that each ``LOG_POP`` write pops once.
   The planted fault fails with ``ERROR: log popped 16 times by accesses
   other than a LOG_POP write``.

Buffer write enable (98)
   The mutant turns an output read of buffer 1 into a write when write-back
   writes the same bank of buffer 0 in that cycle. That needs buffer 0 in
   its LDC decode while buffer 1 is output. ``decode_ctrl`` fills one buffer
   at a time, so buffer 0's cluster starts after buffer 1's cluster has
   ended, and it takes at least 76,880 bytes at 66 MHz, 104,836 core cycles.
   Buffer 1's output ends 77,832 cycles after its reference edge. An overlap
   would need a byte rate of about 89 MHz, above the 66 MHz that the
   interface allows.

Solver busy flag (0)
   ``kes`` runs on a clock that is gated off outside a decode. After
   ``rst_n`` in a key-equation run, the mutant leaves ``busy`` set, and the
   solver runs 64 empty steps in slot 0 of the next decode. The first start
   comes at slot 1 and loads every register that those steps touched, so no
   output changes. The assertion in ``decode_ctrl`` that the solver is idle
   at every slot boundary sees it, but the mutants check leaves
   assertions out and runs two-state.

   ``make bench-sim`` runs the five testbench runs in the four-state
   simulator with the RTL's assertions. The mutant, planted as
   ``tests/faults/kes_busy_reset.patch`` (the reset branch no longer clears
   ``busy``), fails run 1: ``busy`` is unknown from power-on, and the
   assertion at ``decode_ctrl.sv:527`` fails at the first slot boundary of
   the first decode (``2 assertion failed at rtl/decode_ctrl.sv:527``).
   The outputs still match, and the bench itself prints ``BENCH PASS``.
   ``signoff run signoff/sumo_topaz.toml --only faults`` passes 6 of 6 with
   it (18 s). The case argued above, ``busy`` left set by ``rst_n`` during
   a key-equation run, was not made to happen: the failure comes from the
   unknown start state.

Coverage
--------

Line and branch coverage pass. The largest uncovered area is the failure
path of ``mbist`` (25 of the 30 places in ``uncovered.txt``): halting,
squashing and resuming, the failure slots and log, the fail map, a run
abandoned by leaving the mode, and the mode being cleared during entry.
The faulty-macro test covers most of these outside the bench. The others are
``decode_ctrl`` (a claim that ends another buffer's fill, and a fill that
ends without being accepted), ``deint_writer`` (a cluster refused for want of
a free buffer, which a legal input rate never causes) and ``chien_forney``
(a root count at its limit, and more than 32 corrections). No exclusion was
added.

Not checked
-----------

Survivors 0 and 98 still count against the bars, and so do the six
mutants that only the project's own tests catch, since the check runs only
the testbench, two-state and without assertions. The uncovered places above
were not addressed.
