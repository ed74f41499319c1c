r36: sign-off record of commit 3a014eb
======================================

r36 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 3a014eb, with an empty build folder, placed so that the lock is
compared. It holds the mended RTL, the frozen pin list, the skew window
between the two clocks, the standalone hand-off SDC, the channel-foot
blockage (run r34) and the ECO stage's three delay buffers ahead of the
core reset synchronizer (run r35). The flow took 7 minutes and built the
same ``final.def``, by SHA-256, as a build of the same commit in another
folder, on which the project's own checks and ``make views view-checks``
ran at lower priority beside the run. The sign-off command took 92
minutes::

   PASS  lock, size, design, structure, bench, coverage, equiv, mutants,
         gatesim, rtl, grid, placement, power, crossings, macros,
         electrical, parasitics, slack, corners, drc, exceptions,
         constrained, clocks, sdc, lvs, ir, routing, goals
   SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   drop/VDD   1.7851 % (at most 2), 12.5 mV at clkbuf_leaf_443_clk_band25518 (179.928, 202.77)
   drop/VSS   1.4494 % (at most 2), 10.1 mV at rebuffer5927 (264.573, 0.54)
   port_skew/func/SS/clk   0.023467 ns (at most 0.0339)
   slew/func/TT            33.897 ps (at most 60)

=================================  ==============  ==============
figure                             release 1.1     r36
=================================  ==============  ==============
setup, func SS / TT / FF           +7.6 / +84.9 /  +10.3 / +96.9 /
                                   +125.0 ps       +140.7 ps
hold, worst (FF, both modes)       +6.4 ps         +6.8 ps
shift hold, rst_n to the           met             +22.0 ps (TT),
synchronizer's first stage                         +17.0 ps (FF)
power, workload at TT              193.68 mW       192.11 mW
static drop VDD / VSS              1.82% / 1.83%   1.79% / 1.45%
port skew / clock slew             24.3 / 34.9 ps  23.5 / 33.9 ps
synthesized cells                  100,258         101,178
cell area                          21,791 um2      22,241 um2
mutants caught                     --              96.7% (control 85%)
=================================  ==============  ==============

The record renewed ``runs/signoff.csv`` with its 16 figures. The view
checks on the same layout: 1,208 arcs at SS and FF, 0 faults, worst
+6.38 ps (``out_ready`` setup, SS) and +4.66 ps (``s_axi_araddr[5]`` hold,
FF), both pessimistic; the abstract 0 faults; both delivered SDC files read
alone with 0 faults. ``make ir`` on r36's power report read 1.83% (VDD) and
1.55% (VSS), a little above the command's figures. The release bars
(``signoff run --release``) were not run on this layout.
