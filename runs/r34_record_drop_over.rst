r34: sign-off record of the mended RTL, stopped on the static drop
==================================================================

r34 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ac110df, with an empty build folder, placed so that the lock is
compared. It held the mended RTL (status queue, decided status, pressure
stop and pressure count), the frozen pin list, the reservation of skew
between the two clocks and the standalone hand-off SDC. A CI dry run at
e0915e6 (the same flow, constraints and RTL) ran beside it.

The flow built the layout in about 5 minutes::

   final: setup WNS 8.5 ps, TNS 0.0 ps, hold WNS 7.4 ps
   route.drc.rpt: 0 markers, final.drc.rpt: 0 markers, 0 unrouted signal nets
   pin list: 315 listed, 315 placed, 0 moved
   SLVT: 15162 of 112852 cells, 13.4%
   clk: mean arrival 306.6 ps slow, latest 355.9 ps (limit 380 ps)
   hold cells after the tree / final: 8,619 / 14,371

Every check that ended before the run was stopped passed, but one::

   PASS  lock, size, structure, design, bench, coverage, crossings, equiv,
         mutants, gatesim, rtl, drc, grid, power, electrical, parasitics,
         corners, slack, lvs

The power check wrote its report, and the flow's own drop analysis (``make
ir``) on that report read the static drop over the specification's 2%::

   VDD: worst 14.9 mV (2.13%) at u_core.u_check.u_bank_a_1.u_macro_clock_buffer (245.4, 0.3)
   VSS: worst 14.2 mV (2.02%) at u_core.u_check.u_bank_b_1.u_macro_clock_buffer (264.6, 0.0)

The command's own check agreed::

   FAIL  ir           0 of 2 items passed, 3950 s
         fail drop/VDD: 2.1269 % (at most 2), 14.9 mV at u_core.u_check.u_bank_a_1.u_macro_clock_buffer (245.376, 0.27)
         fail drop/VSS: 2.0709 % (at most 2), 14.5 mV at u_core.u_check.u_bank_b_1.u_macro_clock_buffer (264.6, 0)
   PASS  lvs          7 of 7 items passed, 4038 s

Release 1.1 read 1.82% and 1.83% at the same two nodes.

Both nodes are at the foot of the pin channel between check memories A1 and
B1, which the grid feeds through its narrowest path (floorplan notes,
section Feed offset). The channel (x 245 to 267 um, y 0 to 92 um) held
5,010 cells against 4,313 in release 1.1, and 1,505 of them stood in its
lowest 20 um. The larger status queue and the hold repair of the paths
between the clocks, whose hold uncertainty the skew reservation raised,
added the cells near the AXI registers at the south edge.

The fix is in the floorplan (commit 8c17283): a soft placement blockage over
the lowest 20 um of both check pairs' channels. A trial layout of that
commit left 140 cells in the A1-B1 channel's foot, and ``make ir`` on r34's
power report read 1.23% (VDD, 8.6 mV) and 1.45% (VSS, 10.1 mV) at the worst
nodes, the VSS one now in the VC row; the flow's final slack was +8.6 ps
setup and +7.1 ps hold. r34 was stopped after its ir and lvs checks, so
that the record could run again on the new layout (run r35). Its remaining
checks (routing, clocks, sdc, constrained, exceptions, record) did not end,
and it renewed no figure.
