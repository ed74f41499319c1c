r29: power and static drop of the release layout, judged by sign-off
=====================================================================

The specification's limits no longer give the 64x256 SRAM a memory figure of
0.0, which the power setting does not take (it takes only figures above
zero): the 64x256 counts at its Liberty power alone, and the 256x256 keeps
0.85 mW. r29 ran ``signoff run signoff/pilotfish_ldpc.toml --only power,ir
-j 4`` from a clean checkout of commit a73211f (the records after release
1.0 with the corrected limits) on the release layout, rebuilt there from
synthesis to the GDS to the same ``final.def`` (2d71b17b...) and
``final.odb`` (63f6e548...) as r23 and r26, at the first bump plan (36
bumps, pads wholly inside the die). The lock was compared and passed. It
took 25 minutes and at most 5.4 GB::

   PASS  power        4 of 4 items passed, 697 s
   OPEN  ir           0 of 2 items passed, 1513 s
   figures: power_mw=193.68

   drop/VDD  4.2474 % (at most 2), 29.7 mV at u_core.u_vc.u_bank_a_0.u_macro (16.625, 292.272)
   drop/VSS  4.2696 % (at most 2), 29.9 mV at u_core.u_vc.u_bank_b_2.u_macro (323.359, 291.888)

The power check judged the block for the first time: 193.68 mW at TT on the
workload, 100% of 515,930 pins annotated, both clocks at the mode's periods.
Of it 85.14 mW is in the SRAMs, 13.79 mW in the clock network and 2.74 mW
leakage. The figure equals the power report of r23 and r26 to the printed
precision, which the flow's drop analysis had used.

Sign-off against the flow's analysis
------------------------------------

``make ir`` on the same power report and layout, and
``scripts/ir_summary.py`` on the sign-off's own ``ir/NET.voltage.csv``:

==================  ==========================  ==========================
figure              sign-off (ir check)         flow (``make ir``)
==================  ==========================  ==========================
VDD, worst SRAM     29.7 mV, 4.25%, NW 64x256   29.9 mV, 4.27%, NW 64x256
VSS, worst SRAM     29.9 mV, 4.27%, NE 64x256   29.9 mV, 4.28%, NE 64x256
VDD, worst cell     15.1 mV, 2.16%              15.5 mV, 2.21%
VSS, worst cell     16.2 mV, 2.31%              16.5 mV, 2.36%
median cell         6.1 mV (VDD), 5.9 mV (VSS)  5.7 mV, 5.7 mV
==================  ==========================  ==========================

The two agree within 0.05 points of the supply at the SRAMs and the worst
cells, and put the worst node at the same place: each SRAM at its centre,
with its current spread over the nodes of its M4 stripes (the current table
shows tens of microamperes in each stripe segment at the centre, not the
macro's 6 mA in one). The sign-off analysis keeps fill and tap cells, which
the flow's leaves out; its worst VSS "cell" is a filler's node at (177.4,
307.8). No difference needed explaining before the feed was designed, so the
derivation in the floorplan notes (section Feed offset) rests on the
sign-off figure and uses ``make ir`` to judge candidates.
