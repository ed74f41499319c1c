r10: equivalence of the placed netlist
======================================

``make equivalence`` proves the netlist of the placed design equal to the RTL
(ce31282). The placed stage writes the netlist without taps, so it holds the
scan flops, the stitched chains with their lockup latch, the clock gates and
every buffer that placement and repair added. The check runs in functional
mode, with ``scan_en`` and ``scan_mode`` held low, and with both clocks. The
chains' outputs are taken off the reference and off a copy of the netlist,
since the RTL ties them low. The SRAMs are compared at their pins.

The reference holds unknown values where an index can pass the end of its
array (the scheduler's pending word, the output formatter's beat select), so
the check lets such a value take whatever the netlist gives. With two clocks
the check cannot look for glitches on clocks and resets, so those are left to
timing.

Results
-------

The verdicts stand with the tools' log excerpts. Only an exit code of 0
passes, and both faulty netlists failed.

======================================================  ===========  ========
netlist                                                 exit code    time
======================================================  ===========  ========
placed netlist                                          0, equal     37 s
same, one AND2x2 made an OR2x2                          2, no proof  769 s
same, the inverter to ``s_axi_rdata[3]`` made a BUFx2   1, differs   206 s
synthesized netlist                                     0, equal     36 s
routed netlist of r12 (clock tree, hold cells, fill)    0, equal     46 s
======================================================  ===========  ========

The first fault sits deep in the input buffer's logic. The check found the
registers whose next state differs, but no run from the ports that shows it
within its budget, so it ended without an answer. That still fails the
target. The second fault reaches a port, and the check returned a trace.

A faulty netlist can hold the check for up to its budget of 900 s, which the
job file sets. The make target takes about 1.5 minutes on a good netlist,
including the netlist and the reference.

Not checked
-----------

Glitches on clocks and resets, and the shift path of the chains, which the
scan shift simulation covers.
