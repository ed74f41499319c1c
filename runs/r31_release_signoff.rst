r31: sign-off of release 1.1 from a clean checkout
==================================================

r31 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 32bfe0d at a place where the locked files are found, with an empty
build folder, under ``env -i`` with an empty ``HOME``, alone on the machine.
The make built the flow from synthesis to the GDS, ran every check of the
sign-off command in both modes on that layout, wrote the run's figures to
``runs/signoff.csv``, and then ran the view checks. It took 138.8 minutes
(about 15 for the flow), used at most 24.8 GB on the machine, and exited 0.
It is the sign-off record of release 1.1: the commit that carries its
``runs/signoff.csv``, with no change to the flow, constraints or RTL since
32bfe0d, is release 1.1.

Layout
------

``final.def`` and ``final.odb`` have the same SHA-256 as those of r30 and of
the clean-checkout CI run at 32bfe0d (``98278713...`` and ``43d58356...``),
and ``synth.v`` the same as release 1.0's (``6f7a8ce2...``). The DEF's
COMPONENTS and NETS sections are those of release 1.0 to the byte; the
supply wiring keeps the core mesh's M8-M9 arrays at the macro edges where
no macro-grid array faces them (396 kept, 269 removed). The feed points put
a VDD bump's centre at (29.6, 10.0) um in the block's frame. The nested make
of the view checks found every stage's inputs unchanged and rebuilt nothing.

Verdict
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  bench        16 of 16 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     7 of 7 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  gatesim      24 of 24 items passed, 688 s
   PASS  placement    4 of 4 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  lvs          7 of 7 items passed, 1567 s
   PASS  crossings    3 of 3 items passed, 3477 s
   PASS  grid         7 of 7 items passed, 3605 s
   PASS  power        4 of 4 items passed, 3918 s
   PASS  electrical   13 of 13 items passed, 4348 s
   PASS  parasitics   3 of 3 items passed, 4355 s
   PASS  corners      11 of 11 items passed, 4363 s
   PASS  slack        36 of 36 items passed, 4364 s
   PASS  macros       11 of 11 items passed, 5340 s
   PASS  ir           2 of 2 items passed, 5572 s
   PASS  exceptions   3 of 3 items passed, 6282 s
   PASS  constrained  19 of 19 items passed, 6284 s
   PASS  clocks       16 of 16 items passed, 6284 s
   PASS  sdc          21 of 21 items passed, 6284 s
   PASS  routing      6 of 6 items passed, 7198 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, the lock was compared and passed, and the pending list
holds only the project's base_matrix row, which no check carries. Record
was not applicable because ``--record`` writes the figures rather than
comparing them. This is the first whole run to judge power and the static
drop; r29 and r30 judged them with ``--only``.

Figures
-------

=================================  =========================================
figure                             r31 (sign-off)
=================================  =========================================
func setup, SS / TT / FF           +7.6 / +84.9 / +125.0 ps
func hold, SS / TT / FF            +19.2 / +12.0 / +6.4 ps
shift setup, SS / TT / FF          +2,217.6 / +2,369.4 / +2,392.9 ps
shift hold, SS / TT / FF           +19.2 / +12.0 / +6.4 ps
clock arrival (mean, SS)           311.2 ps (clk), 301.2 ps (axi_clk)
clock skew / port skew             39.7 / 24.3 ps
clock slew                         34.9 ps
placed cells / cell area           127,982 / 21,791 um2, 60.5% of the core
wire length / vias                 1,772,436 um / 1,437,759
router markers / DRC               0 / 0 violations (218 windows sampled)
LVS                                passed, 0 opens of 134,466 nets, 0 shorts
exceptions / excepted endpoints    6 / 8
timed endpoints                    140,262
power, workload at TT              193.68 mW (SRAMs 85.14, clock 13.79)
static drop, VDD / VSS             1.8163% (12.7 mV) / 1.8324% (12.8 mV)
mutants / control mutants          96.7% / 85.0%
=================================  =========================================

Timing, clocks, size and routing equal r26's, as the cells and signal
wiring are release 1.0's; the figures that differ are the judged power and
drop. The worst drops lie in the pin channel between check memories A1 and
B1 at the south edge, as in r30.

Record
------

``--record`` renewed ``runs/signoff.csv`` with the 16 figures of this run.
Against r26's record it adds power_mw (193.683); the other 15 are r26's to
the printed precision. The record check of a later whole run, the release
bars among them, compares with these.

View checks
-----------

::

   timing model at SS: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at SS: s_axi_araddr[10] setup axi_clk rise fall max: model 182.05 ps, flat 172.72 ps, difference +9.33 ps
   timing model at FF: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at FF: s_axi_araddr[10] setup axi_clk rise fall max: model 69.64 ps, flat 63.83 ps, difference +5.81 ps
   abstract: 339.984 x 315.630 um, 315 signal pins, M9 straps as supply pins: VDD 63, VSS 63, signal layers M1 M2 M3 M4 M5 M6 M7, 0 faults

Not run here: the release bars (``signoff run --release``), which come next
on a clean checkout of the release 1.1 commit.
