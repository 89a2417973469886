Sumo-Topaz design review
========================

The plan was reviewed before design work began, with concrete cases worked
through it: the decoder on codewords at and beyond the code's limit, the
schedule at each value of ``LANES``, the latency against the clock phases,
every reset and mode change, the timing budgets of the SRAMs and the output
port, and the spare-cell grid. A second review of the plan added C1 to C3.
Each finding below was fixed in the specification before the RTL was
written, unless its row says otherwise. The last column names the test or
run that shows the fix. Bench runs are named by their plusargs (see
``tb/README.rst``), and cases by their names in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An LDC codeword with 20 errors, or 9 errors and 16 erasures, gives a
       locator whose false roots are found early in the Chien search. If
       corrections were written as they are found, bytes would change before
       the root count showed the codeword to be uncorrectable, and
       ``out_err`` would mark altered data. BIS roots were counted up to
       position 247 instead of 61.
     - serious
     - ``chien_forney`` holds up to 32 corrections and gives the verdict at
       the end of its slot. ``writeback`` rewrites words in the next slot,
       only for a correctable codeword. BIS roots count in positions 0 to 61.
     - bench runs ``+test=resets +reset=dec`` (case ``ldc_fail``) and
       ``+test=mbist`` (case ``bis_fail``); assertion in ``writeback`` that no
       word of an uncorrectable codeword is written
   * - R2
     - With 32 erasures and no errors every iteration is an erasure step, so
       the Horiguchi-Koetter auxiliary polynomial equals the locator and the
       error value is 0/0.
     - serious
     - The evaluator is S(x) Lambda(x) mod x^32, formed from the final
       locator, and the Forney value is X Omega(1/X) / Lambda'(1/X).
     - ``kes`` unit test; model tests; bench run ``+test=resets +reset=rx``
       (case ``erasure``)
   * - R3
     - At ``LANES`` = 8 a slot of 248/8 = 31 cycles is shorter than the
       solver's 32 iterations, so the 32nd erasure is never multiplied in
       and a wrong byte passes the verdict.
     - serious
     - The slot is the larger of 248/``LANES`` and the solver's cycles with
       the evaluator: 66 cycles at ``LANES`` = 4.
     - assertion in ``decode_ctrl`` that ``kes`` is idle at every slot
       boundary; the 32-erasure codewords of every bench run with a
       ``maxerase`` or ``erasure`` case
   * - R4
     - The last byte's phase against ``core_clk`` moves by 0.36 cycle from
       cluster to cluster, so a latency counted from an ``rx_clk`` edge is N
       or N+1 and its spread cannot be zero.
     - serious
     - Latency counts from the core edge on which the last byte leaves the
       input FIFO. The specification gives the depth from the pad's
       ``rx_clk`` edge to that edge, and the figure adds the worst-case
       crossing (6 core cycles) to N.
     - every bench run with a cluster prints ``latency_cycles``; runs at
       several ``rx_clk`` phases and with an ``rx_valid`` gap before the last
       byte
   * - R5
     - ``spi_sck`` idles low, so a reset synchronizer on it would release
       only at the second edge of the first frame, losing its first bits.
     - serious
     - The SPI frame logic is cleared while ``rst_n`` is low or ``spi_csn``
       is high, with no synchronizer. A frame cut by ``rst_n`` has fewer than
       32 edges left and does nothing.
     - bench run ``+test=resets +reset=pin`` (a write in the first frame
       after ``rst_n`` rises, a ``rst_n`` pulse in mid-frame); SPI unit test
   * - R6
     - Resetting only the rx side of the input FIFO with the write pointer
       at 9 and the read pointer at 7 changes several Gray bits at once, and
       the core side can count stale bytes into the cluster.
     - serious
     - The rx soft reset clears both FIFO sides and the writer's cluster in
       progress. ``rx_port`` refuses bytes until both sides have left reset,
       and the next ``rx_sync`` starts a clean cluster.
     - FIFO unit test at occupancy 0, 1 and 3 and at a multi-bit Gray step;
       bench run ``+test=resets +reset=rx``
   * - R7
     - Starting MBIST over SPI while a cluster streams in would use a
       macro's functional port in the cycle before ``A_BIST_EN`` changes,
       which the macro forbids.
     - serious
     - Entry holds all functional logic in reset, keeps both memory enables
       low for a cycle, switches ``A_BIST_EN`` and waits a cycle; exit
       reverses the steps.
     - assertion in the SRAM wrappers; bench run ``+test=mbist``
   * - R8
     - Into 8 pF the output pad rises in 3.96 ns and falls in 3.73 ns at the
       slow corner. ``out_clk`` takes the rise arc and the earliest data
       change the fall arc, so hold against a 0.0 ns minimum output delay
       misses by about 0.3 ns (slow) and 0.4 ns (fast).
     - serious
     - About 0.6 ns (fast corner) of placed delay in each data path ahead of
       its pad, balanced by hand. The output pads' outside pins are held to
       their tables as macro pins.
     - sign-off timing, items ``output_hold`` at both corners (after clock
       tree synthesis)
   * - R9
     - ``A_DIN`` and ``A_BM`` need 1.05 ns of hold at the slow corner, more
       than the address pins' 0.85 ns, so an early clock branch of 0.8 ns
       leaves the 3,400 data and mask pins at zero slack.
     - serious
     - The macro clock branch is at least 1.1 ns early at the slow corner.
     - hold at the macro pins after clock tree synthesis at both corners
   * - R10
     - A 300 um spare grid is within 250 um only in straight-line distance.
       At the centre of a square the Manhattan distance is 300 um, and
       buffers also stand in the gaps between macros.
     - serious
     - Spare groups on a pitch of at most 250 um over every area where cells
       can stand, measured as Manhattan distance.
     - spare-distance script on the placed and final databases
   * - R11
     - The locked cell count of 62,000 lets the synthesized netlist hold
       93,000 cells.
     - minor
     - No change. The count is the planned size doubled because synthesis
       settings alone move it by half. The first synthesis is counted and
       reported against 31,000.
     - ``runs/`` cell counts
   * - R12
     - A map word covers 16 rows (8 row pairs), not 4. Five macros need
       4,202 um, so the core is about 4,250 um wide. The SRAM's fast
       Liberty is characterized at -55 C while the kit's fast corner is
       -40 C.
     - minor
     - Text corrected. Sign-off's fast corner (1.32 V, -40 C) reads the
       SRAMs' only fast view, ``fast_1p32V_m55C``, with one unit of
       ``max_capacitance`` corrected in its run-time copy. The 15 C between
       the two is left as it is.
     - ``runs/signoff_whole.rst``
   * - C1
     - With 31 erasures and one more error, iteration 32 gives a locator of
       degree 32 whose extra root depends on the error value. For most
       values it falls on an unerased position, the root count matches the
       degree, and wrong bytes are written with ``out_err`` low.
     - serious
     - A codeword is also uncorrectable when 2L - rho exceeds 32 or the
       locator's degree differs from L.
     - ``kes`` unit test; model tests (all 255 error values); bench run
       ``+test=resets +reset=dec`` (case ``ldc_fail``: 31 erasures and 1
       error, 29 erasures and 2 errors)
   * - C2
     - Activity averaged over the whole workload run holds the decoder idle
       about 80% of the time, so the IR drop at the peak, during the LDC
       decode, is understated about fivefold.
     - serious
     - Power activity for IR drop is recorded only in the LDC decode of a
       maximum-erasure cluster while the other buffer fills at full rate.
       The workload run prints the window's start and end.
     - ``[power]`` window of the sign-off configuration
   * - C3
     - A stuck data bit fails every address of a read element, faster than
       SPI can read a log entry, so a log without back-pressure loses all
       but its first few failures.
     - serious
     - The MBIST run stalls while its log is full and resumes from the same
       place when an entry is popped, so every failure reaches the log.
     - MBIST test with faulty memory models (``tests/mbist``)
   * - L1
     - The pads' pins carry no antenna areas, so the router's repair and
       sign-off's ``antenna`` check leave out the nets between the core and
       the 65 pads, the longest signal wires of the chip.
     - serious
     - An antenna diode stands beside each pad input and beside each gate
       that a pad drives, placed before global routing
       (``flow/pad_diodes.tcl``). The kit's antenna deck, in a stricter form
       that counts a diode only where it is joined at or below the layer
       judged, runs on the final GDS.
     - ``make check-antenna`` (in ``make signoff``); its own test on small
       layouts in ``make check-scripts``
   * - L2
     - Four chain-end registers were clocked early so that ``scan_out`` met
       a 5 ns output budget in ``func`` and ``mbist`` that no requirement
       sets, and in those modes the scan output pads toggled with
       functional data.
     - minor
     - Each chain ends in an AND gate with ``test_mode``, so the scan
       outputs hold low outside test mode. The four registers return to the
       core tree, and ``scan_out`` has no budget in ``func`` and ``mbist``.
     - ``make gatesim`` (scan flush and capture, scan hold in functional
       mode); floorplan check of the gate
   * - L3
     - The whole sign-off run took about 51 GB with a swap file and 4 h 40
       min, beyond the 48 GB machine that ``make signoff`` must run on.
     - serious
     - Fill shapes are 5 x 5 um squares where they fit, which cuts them by
       a third. The antenna check runs before the sign-off run, which has
       the machine to itself with 4 cores, since the two together ran out
       of memory. Every step of ``make signoff`` logs its wall time and
       peak memory.
     - ``build/signoff_steps.log`` of ``make signoff``,
       ``runs/signoff_closure.rst``
