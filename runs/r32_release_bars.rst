r32: the release bars on release 1.1
====================================

r32 is ``signoff run signoff/pilotfish_ldpc.toml --release -j 8`` on release
1.1: a clean checkout of exactly commit 1bd6132 at a place where the locked
files are found, with an empty build folder, under ``env -i`` with an empty
``HOME``, alone on the machine. ``make final gds`` first built the flow from
synthesis to the GDS in 9.9 minutes; the sign-off run then took 104.3
minutes, used at most 24.1 GB on the machine (19.1 GB in its largest
process), and exited 0.

Layout
------

The checkout's layout is the recorded one: ``final.def``, ``final.odb`` and
``synth.v`` have the same SHA-256 as those of r31, the release record
(``98278713...``, ``43d58356...`` and ``6f7a8ce2...``). ``final.gds`` is the
same size as r31's and differs from it in 1,602 bytes, every one of them in
the date fields of the library and structure headers (6 in BGNLIB, 1,596 in
BGNSTR records): the stream writer stamps the time of writing, so the GDS
is the same layout written at another time. Every other input that the
command lists (constraints, RTL, models, configuration) has the same
SHA-256 as in r31.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  bench        16 of 16 items passed, 108 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 222 s
   PASS  coverage     7 of 7 items passed, 228 s
   PASS  crossings    3 of 3 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  grid         7 of 7 items passed, 831 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1099 s
   PASS  lvs          7 of 7 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  macros       11 of 11 items passed, 3378 s
   PASS  electrical   13 of 13 items passed, 3933 s
   PASS  parasitics   3 of 3 items passed, 3941 s
   PASS  slack        36 of 36 items passed, 3947 s
   PASS  corners      11 of 11 items passed, 3947 s
   PASS  power        4 of 4 items passed, 4963 s
   PASS  exceptions   3 of 3 items passed, 5447 s
   PASS  constrained  19 of 19 items passed, 5447 s
   PASS  clocks       16 of 16 items passed, 5448 s
   PASS  sdc          21 of 21 items passed, 5448 s
   PASS  ir           2 of 2 items passed, 5889 s
   PASS  routing      6 of 6 items passed, 6240 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pilotfish_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 passes the release bars. No item failed. The lock was compared
and passed. The record check compared all 16 figures of r31's
``runs/signoff.csv``, which the release commit carries, and every one is
within its tolerance; each prints equal to its recorded value. The pending
list holds only the project's base_matrix row, which no check carries, so
no row kept a check open.

Against r31
-----------

Of the 277 items this run printed, the only texts that differ from r31's
are the folder names in the mutant and DRC items and the 18 record items,
which r31 (a ``--record`` run) did not print. The drop analysis wrote the
same voltage files for both rails as r31's (``cmp``), and the power
analysis the same per-instance power report.

=================================  =========================================
figure                             r32 (release bars)
=================================  =========================================
func setup, SS / TT / FF           +7.6 / +84.9 / +125.0 ps
func hold, SS / TT / FF            +19.2 / +12.0 / +6.4 ps
shift setup, SS / TT / FF          +2,217.6 / +2,369.4 / +2,392.9 ps
shift hold, SS / TT / FF           +19.2 / +12.0 / +6.4 ps
clock arrival (mean, SS)           311.2 ps (clk), 301.2 ps (axi_clk)
port skew, func, SS                24.3 ps (clk, limit 33.9), 3.2 ps (axi_clk)
clock slew                         34.9 ps
cell area / wire length            21,791 um2 / 1,772,440 um
exceptions / excepted endpoints    6 / 8
DRC / LVS                          0 violations (258 rules, 218 of 1,088
                                   windows) / passed, 0 opens of 134,466
                                   nets
power, workload at TT              193.68 mW (SRAMs 85.14, clock 13.79,
                                   leakage 2.74)
static drop, VDD                   1.8163%, 12.7 mV at the south edge of the
                                   pin channel between check memories A1
                                   and B1; worst SRAM 8.2 mV, 1.17% (VC B0)
static drop, VSS                   1.8324%, 12.8 mV in the same channel;
                                   worst SRAM 9.8 mV, 1.40% (VC B1)
mutants / control mutants          96.7% / 85.0%
=================================  =========================================

The worst SRAM figures are read from the command's voltage files
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), taking the worst
terminal of each macro instance.

The flow's own analysis
-----------------------

``make ir`` on this run's power report and the checkout's ``final.def``
(1.9 minutes, both rails side by side) read the figures that r31's session
read on the same inputs. Its worst nodes are the command's, and its
figures are within 0.1 mV of the command's:

::

   VDD: cells worst 12.7 mV (1.82%) at u_core.u_check.u_bank_a_1.u_macro_clock_buffer (245.4, 0.3), median 3.8 mV
   VDD: SRAM u_core.u_vc.u_bank_b_0.u_macro 8.2 mV (1.17%)
   VSS: cells worst 12.7 mV (1.81%) at _110823_ (264.6, 0.5), median 4.0 mV
   VSS: SRAM u_core.u_vc.u_bank_b_1.u_macro 9.8 mV (1.40%)

Not run here: the project's view checks (``make view-checks``), which are
not part of the sign-off command; r31 ran them on the same layout.
