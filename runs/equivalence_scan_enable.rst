Equivalence with scan flops in the netlist
==========================================

The globally placed netlist holds a scan flop for every flop, with its scan
enable on the net behind ``pad_scan_en``. The check holds ``scan_en`` low,
which should select the functional input of every scan flop. The first
check of the placed netlist against the RTL failed.

Cause
-----

The checker takes the pad cells for black boxes and compares them at their
pins. The constant on the ``scan_en`` port therefore stops at the input pad,
and the pad's core-side output is a free input of the check. With that
input high, every scan flop loads its own output, which the RTL never does.
The first difference was found at ``A_ADDR[10]`` of bank 0 of buffer 0,
with the data input of ``macro_addr[10]`` as the suspect. The log lines
are kept with the other tool excerpts in ``tools/README.rst``.

The synthesized netlist, which has no scan flops, passed the same job, and
so did a netlist with the scan flops swapped in and nothing else changed
once the cause was mended. The swap and the timing repair at the floorplan
are therefore not at fault.

Fix
---

The equivalence copies of the reference, the netlist and the synthesis
stages read ``pad_scan_en`` as a plain buffer, so that the constant reaches
the scan flops. The supply pads, bond pads and pad ring fillers hold no
logic and are left out of the netlist copy. The other pads stay boxes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - Synthesized, no scan flops
     - equivalent
     - equivalent
   * - Scan flops swapped in
     - not equivalent
     - equivalent (about 1 minute)
   * - Globally placed, with repair buffers
     - not equivalent
     - equivalent (about 2 minutes)

Not checked
-----------

The scan chains are not stitched yet, so each scan input still waits on its
own flop's output and the scan outputs are tied low in both designs. After
stitching, the scan outputs have to come off the reference and off the
netlist copy. Glitches on clocks and resets and the clock crossings are not
judged, because the job names three clocks.
