r35: sign-off record with the channel-foot blockage, stopped on one shift hold path
===================================================================================

r35 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 8c17283, with an empty build folder, placed so that the lock is
compared. It built the layout with the soft placement blockage over the
foot of both check pairs' channels (run r34). A CI dry run at 478ef10
(the same flow, constraints and RTL but the blockage) ran beside it and
passed all 16 steps in 1,306 s.

The flow's layout is the same, by SHA-256 of ``final.def``, as a build of
the same commit in another folder::

   final: setup WNS 8.6 ps, TNS 0.0 ps, hold WNS 7.1 ps (func)
   route.drc.rpt: 0 markers, final.drc.rpt: 0 markers, 0 unrouted signal nets
   SLVT: 17816 of 112611 cells, 15.8%
   clk: mean arrival 301.9 ps slow, latest 351.6 ps (limit 380 ps)
   port registers: worst +22.7 ps (out_*, limit 30 ps)
   hold cells after the tree / final: 9,532 / 15,140
   A1-B1 channel foot (lowest 20 um): 140 cells, against 1,505 in r34

``make ir`` on r35's sign-off power report read 1.83% (VDD, 12.8 mV, a
clock buffer in the band) and 1.55% (VSS, 10.9 mV, in the VC row) at the
worst nodes. Every check that ended passed::

   PASS  lock, size, design, structure, bench, coverage, crossings, equiv,
         mutants, gatesim, rtl, grid, placement, power

Its timing analysis had written the shift mode's reports, which hold one
failing path::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_reset_core.stages[0]$_DFF_P_
   SS   0.3249 data arrival, 0.3516 data required, -0.0267 slack (VIOLATED)
   FF   -0.0141 slack (VIOLATED)
   axi_rst_n to u_reset_axi.stages[0]: +0.1006 (SS), +0.0555 (FF)

In shift mode the reset pins are timed as shift inputs with a hold budget
of 0. The functional constraints, which the flow's repair reads, give them
no hold check, so no stage of the flow repairs this path, and in release
1.1 and r34 it met by placement alone. In r35 the synchronizer's first
stage sits on a late leaf of the tree (its clock at 339 ps at SS, against a
mean of 302 ps). The fix is in the ECO stage (commit 3a014eb): three BUFx2
ahead of the flop's D pin, about 50 ps at SS, where the pin's functional
bound from the port (678 ps) leaves over 500 ps. The flow's own slack did
not move (+8.6 ps setup, +7.1 ps hold in func). r35 was stopped after its
power check so that the record could run at once on the fixed layout (run
r36); its drc, ir, lvs, routing, timing and record checks did not end, and
it renewed no figure.
