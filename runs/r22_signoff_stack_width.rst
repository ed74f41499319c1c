r22: sign-off from a clean checkout, stopped on the SRAM stacks' M7 width
==========================================================================

r22 was the first ``make signoff`` from a clean checkout with the new grid
(commit 14b6e9f): M9 straps of 1.7 um every 5.4 um per net, the M8 mesh,
M8 over the macros, SRAM stacks of four cuts a level, the scan re-stitch
along the clock tree and the ECO stage's skew buffer and repair. The flow
gave the design below, and the sign-off run was stopped after its DRC check
failed, 45 minutes in.

======================================  ================
figure                                  r22
======================================  ================
setup WNS, route / final (flow)         -2.1 / +8.5 ps
hold WNS, route / final (flow)          -1.5 / +7.2 ps
router markers, final                   0
nets routed again by the ECO stage      1,082
clk latest arrival (SS)                 364.5 ps
port registers, worst                   +29.4 ps (queue counters)
rotator region, busiest layer           M4 62.1%
SLVT share, placed                      14.5%
hold cells after the tree / final       6,750 / 13,053
======================================  ================

The sign-off checks that ran before the stop::

   PASS  size, structure, design, bench, coverage, placement, crossings,
         mutants, equiv, gatesim (24 of 24), lvs (7 of 7), rtl (7 of 7)
   FAIL  drc          3 of 4 items passed, 2661 s
           fail rule/M7.W.2: 255 of 'Max. horizontal width of M7 : 640nm' at
           (260.55, 181.68) ... and 252 more; stock blocks have none

Cause and fix
-------------

The markers sit on the SRAM stacks over the north row. With four cuts a
level at the 0.34 um pitch, the stack's M7 pad is about 1.1 um across, where
the deck allows 0.64 um on the vertical M7. The earlier grid's stacks had two
cuts and never broke the rule. The grid script now gives the stacks two cuts
a level, the most that fits the rule, and r23 signs off that layout. The
router's own check does not know the rule, so the flow showed no marker.
