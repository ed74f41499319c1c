r41: sign-off record of the current layout
==========================================

r41 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit b74148d, with an empty build folder, placed so that the lock is
compared. It holds the parity-flight mend of the scheduler (run r40) and
the ECO stage's rule extended to scan input registers. The flow took 7
minutes; its ECO stage clocked three scan input registers one buffer
earlier::

   eco: u_core.u_app.data_stage9\[109\]$_DFF_P_ (scan_in[1]) clocked from clknet_6_14__f_clk_band23464, +27.3 ps from the mean before
   eco: u_core.u_app.data_stage9\[154\]$_DFF_P_ (scan_in[2]) clocked from clknet_6_13__f_clk_band23464, +33.7 ps from the mean before
   eco: u_core.u_app.data_stage10_n\[213\]$_DFF_P_ (scan_in[3]) clocked from clknet_6_13__f_clk_band23464, +34.6 ps from the mean before
   eco: setup WNS 31.3 ps, TNS 0.0 ps, hold WNS 7.4 ps

A CI dry run of .ci/run at b74148d beside it passed 17 of 17 steps in
1,607 s and built the same ``final.def``, by SHA-256 (f399573c...). The
sign-off command took 109 minutes, with run r40's sign-off beside it for
most of that time::

   PASS  lock, size, design, structure, bench, coverage, equiv, mutants,
         gatesim, rtl, grid, placement, power, crossings, macros,
         electrical, parasitics, slack, corners, drc, exceptions,
         constrained, clocks, sdc, lvs, ir, routing, goals
   SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   port_skew/func/SS/clk   0.026406 ns (at most 0.0339), u_output.queue_used[2]$_SDFF_PP0_/CLK
   drop/VDD   1.7559 % (at most 2), 12.3 mV at clkbuf_leaf_311_clk_band23464
   drop/VSS   1.6311 % (at most 2), 11.4 mV at _107651_

===============================  ==============  ==============  ==============
figure                           r39             r40             r41
===============================  ==============  ==============  ==============
setup, func SS / TT / FF         +9.8 / +97.1    +30.6 / +116.1  +29.9 / +116.6
                                 / +144.8 ps     / +160.0 ps     / +159.5 ps
hold, worst (FF)                 +6.8 ps         +5.6 ps         +5.6 ps
port skew, func SS, clk          27.8 ps         34.1 ps (fail)  26.4 ps
static drop VDD / VSS            1.70% / 1.63%   1.76% / 1.64%   1.76% / 1.63%
power, workload at TT            191.36 mW       193.00 mW       193.01 mW
synthesized cells                102,222         101,211         101,211
mutants caught (control)         96.7% (85%)     96.7% (85%)     96.7% (85%)
throughput, cycles a codeword    1563            1563            1563
===============================  ==============  ==============  ==============

The record renewed ``runs/signoff.csv`` with its 16 figures. Coverage:
lines 99.85%, branches 99.92%; the one uncovered line is the condition that
ends a parity pass at a stop (layer_scheduler.sv:1087), which none of the
twelve top-level runs reaches. The mutant draw left the same four survivors
as r39, the parity-cut one at line 1087. The project's clock check on the
CI dry run's build: port registers within 25.5 ps of the mean (a
``out_status_ready`` register), the scan ports' worst +10.1 ps, insertion
mean 300.7 ps and latest 363.7 ps at SS. SLVT cells: 15.6% at placement,
17.6% of the final cells. The view checks, the second part of the
same ``make signoff`` run, passed: the timing models at SS and FF on all
1,208 arcs with 0 faults (worst +4.55 ps, ``out_status_ready`` hold at SS,
and +2.68 ps, its setup at FF, both pessimistic), the abstract with 0
faults, and both delivered SDC files read alone; the whole run took 127
minutes. The release bars (``signoff run --release``) were not run on
this layout, and the flow's own drop analysis (``make ir``) was
not run on its power report.
