r39: sign-off record of commit cfbd934
======================================

r39 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit cfbd934, with an empty build folder, placed so that the lock is
compared. It holds both pressure-stop mends (run r38) and the ECO stage's
step that clocks a late scan output register one buffer earlier. The flow
took 7 minutes and moved that one flop (``eco: 1 scan output registers
clocked one buffer earlier``, +33.7 ps from the mean before). A CI dry run
of .ci/run at cfbd934 beside it passed 17 of 17 steps in 1,172 s and built
the same ``final.def``, by SHA-256 (572547c9...), and ``make view-checks``
ran on that build. The sign-off command took 85 minutes::

   PASS  lock, size, design, structure, bench, coverage, equiv, mutants,
         gatesim, rtl, grid, placement, power, crossings, macros,
         electrical, parasitics, slack, corners, drc, exceptions,
         constrained, clocks, sdc, lvs, ir, routing, goals
   SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/clk   0.0278 ns (at most 0.0339)
   drop/VDD   1.6976 % (at most 2), 11.9 mV at clkbuf_6_21_0_clk_band28588
   drop/VSS   1.6289 % (at most 2), 11.4 mV at u_core.u_app.u_bank_b_0.u_macro_clock_buffer

===============================  ==============  ==============  ==============
figure                           r36             r38             r39
===============================  ==============  ==============  ==============
setup, func SS / TT / FF         +10.3 / +96.9   +9.8 / +98.1    +9.8 / +97.1
                                 / +140.7 ps     / +145.8 ps     / +144.8 ps
hold, worst (FF)                 +6.8 ps         +6.8 ps         +6.8 ps
port skew, func SS, clk          23.5 ps         37.5 ps (fail)  27.8 ps
static drop VDD / VSS            1.79% / 1.45%   1.70% / 1.63%   1.70% / 1.63%
power, workload at TT            192.11 mW       191.36 mW       191.36 mW
synthesized cells                101,178         102,222         102,222
mutants caught (control)         96.7% (85%)     96.7% (85%)     96.7% (85%)
===============================  ==============  ==============  ==============

The record renewed ``runs/signoff.csv`` with its 16 figures. The project's
clock check on the same layout: port registers within 29.3 ps of the mean
(a ``scan_in[3]`` register at FF), insertion mean 306.2 ps and latest
368.8 ps at SS. The view checks: 1,208 arcs at SS and FF, 0 faults, worst
+9.38 ps and +5.19 ps (``s_axi_araddr[10]`` setup), both pessimistic; the
abstract 0 faults; both delivered SDC files read alone. The mutant draw
left the same four survivors as r38. The release bars (``signoff run
--release``) were not run on this layout, and the flow's own drop analysis
(``make ir``) was not run on its power report.
