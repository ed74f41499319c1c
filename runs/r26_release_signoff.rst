r26: sign-off of release 1.0 from a clean checkout
==================================================

r26 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout of commit e4d3352 with an empty build folder, under ``env -i`` with
an empty ``HOME``. The make built the flow from synthesis to the GDS, ran
every check of the sign-off command in both modes on that layout, wrote the
run's figures to ``runs/signoff.csv``, and then ran the view checks. It took
212.5 minutes and exited 0. It is the sign-off record of release 1.0.

Layout
------

The flow is deterministic at eight threads: ``final.def`` and ``final.odb``
have the same SHA-256 as r23's (``2d71b17b...`` and ``63f6e548...``), and
``synth.v`` too (``6f7a8ce2...``). The layout is r23's; the constraints
differ in shift mode only (commit 74698d2, the resets timed as shift inputs,
r24). The flow figures of r23 (``r23_release_signoff.rst``, section Flow)
stand for r26.

Verdict
-------

::

   PASS  size         2 of 2 items passed, 115 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  coverage     7 of 7 items passed, 345 s
   PASS  placement    4 of 4 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  crossings    3 of 3 items passed, 869 s
   PASS  equiv        6 of 6 items passed, 918 s
   PASS  gatesim      24 of 24 items passed, 1017 s
   PASS  rtl          7 of 7 items passed, 2383 s
   PASS  drc          3 of 3 items passed, 2804 s
   PASS  lvs          7 of 7 items passed, 5268 s
   PASS  electrical   13 of 13 items passed, 5869 s
   PASS  parasitics   3 of 3 items passed, 5874 s
   PASS  slack        36 of 36 items passed, 5884 s
   PASS  corners      11 of 11 items passed, 5884 s
   PASS  exceptions   3 of 3 items passed, 8459 s
   PASS  constrained  19 of 19 items passed, 8462 s
   PASS  clocks       16 of 16 items passed, 8462 s
   PASS  sdc          21 of 21 items passed, 8463 s
   PASS  grid         7 of 7 items passed, 8835 s
   OPEN  power        0 of 1 items passed, 9401 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: tool: ...]
   OPEN  ir           0 of 1 items passed, 9401 s
   PASS  macros       11 of 11 items passed, 9719 s
   PASS  routing      6 of 6 items passed, 10365 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pilotfish_ldpc (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed but the two rows of ``signoff/pending``: power, whose
'tool:' row stands for the command's refusal of the locked 64x256 memory
figure (tried again in r25), and ir, which therefore did not run and whose
row gives the flow's own analysis (4.3% at the corner SRAMs, 2.2% and 2.4%
at the worst cell). The lock was not compared, because the clean checkout
lay where the locked files are not found; the lock check passed at the same
commit in the working tree and in r27.

Figures
-------

=================================  =========================================
figure                             r26 (sign-off)
=================================  =========================================
func setup, SS / TT / FF           +7.6 / +84.9 / +125.0 ps
func hold, SS / TT / FF            +19.2 / +12.0 / +6.4 ps
shift setup, SS / TT / FF          +2,217.6 / +2,369.4 / +2,392.9 ps
shift hold, SS / TT / FF           +19.2 / +12.0 / +6.4 ps
clock latency (latest, SS)         311.2 ps
clock skew / port skew             39.7 / 24.3 ps
clock slew                         34.9 ps
placed cells / cell area           127,982 / 21,791 um2, 60.5% of the core
wire length / vias                 1,772,436 um / 1,437,759
router markers                     0
DRC                                0 violations (218 of 1,088 windows)
exceptions / excepted endpoints    6 / 8 (r23: 8 / 1,796)
timed endpoints                    140,262
power, workload at TT              193.7 mW (report written, check refused)
=================================  =========================================

The exceptions fell from 8 to 6 because the shift constraints no longer
bound the resets by ``set_max_delay``. The power report is the same file as
r23's (``cmp``), so the power figure and the flow's drop analysis of r23
stand.

Record
------

``--record`` renewed ``runs/signoff.csv`` with the 15 figures of this run:
cell area 21,791 um2 (r17: 22,242), setup slack +7.6 ps, hold slack
+6.4 ps, wire length 1,772,436 um, exceptions 6 with 8 endpoints, and no
power figure, since the power check did not judge. The record check of a
later whole run compares with these.

View checks
-----------

After the sign-off command, the recipe ran ``make view-checks`` in a make of
its own. That make found every layout stage changed and ran the flow again
from the floorplan (about 12 minutes): the platform's configuration appends
the SLVT files to Liberty lists that it exports and sets with ``?=``, so a
nested make read them twice and the stamps' digests differed. The rebuilt
``final.def`` and ``final.odb`` had the same SHA-256 as before, so the views
were written from the signed-off layout. Commit 3eefd68 keeps each file
once, and the lists and digests are now the same at every level of make
(the top level's digest did not change). The checks::

   timing model at SS: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at SS: s_axi_araddr[10] setup axi_clk rise fall max: model 182.05 ps, flat 172.72 ps, difference +9.33 ps
   timing model at FF: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at FF: s_axi_araddr[10] setup axi_clk rise fall max: model 69.64 ps, flat 63.83 ps, difference +5.81 ps
   abstract: 339.984 x 315.630 um, 315 signal pins, M9 straps as supply pins: VDD 63, VSS 63, signal layers M1 M2 M3 M4 M5 M6 M7, 0 faults
