r38: sign-off record of both pressure-stop mends, failed on one port register's clock
=======================================================================================

r38 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 250e017, with an empty build folder, placed so that the lock is
compared. It holds both pressure-stop mends: the stop at 192 words while
the other slot's park area waits behind the older codeword, and the stop of
a parity pass after the limit. A first start stopped when the machine's
disk filled with old build folders, and was started again with an empty
build folder. The flow took 7 minutes, and a CI dry run at 5fb4280 built
the same ``final.def``, by SHA-256. The sign-off command took 97 minutes::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.037549 ns (at most 0.0339),
         u_core.gen_lane[120].u_lane.app_out[2]$_DFF_P_/CLK at 0.3499,
         mean 0.3124; 1 of 345 port registers over
   SIGNOFF FAIL pilotfish_ldpc (not signed off): 27 passed; failed: clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The flop is the last one of scan chain 12 and drives ``scan_out[12]``. The
scan order follows the tree, and in this layout it reached a late leaf
last. The project's clock check read the same flop at +33.6 ps from the
mean, beyond its 30 ps, and the CI dry run at 5a71581 failed ci-clock on
it. Every other check passed, among them slack (setup +9.8 ps at func SS,
hold +6.8 ps at FF), ir (1.70% VDD, 1.63% VSS), power (191.36 mW), drc,
lvs, mutants (96.7%, control 85%) and coverage (lines 99.85%, branches
99.92%, the three lines that end a parity pass at a stop not reached by the
top-level runs).

The fix is in the ECO stage (commit cfbd934): the flop behind each
``scan_out`` port that takes its clock more than 25 ps after the mean is
connected to the net above its leaf buffer. On a build of the same layout
that moved this flop alone and left setup and hold as they were. Run r39
judges the result. The view checks of r38 were stopped once its verdict
was known. ``runs/signoff.csv`` keeps r36's figures, since r39's renewal
replaces them.

==============================  ==============  ==============
figure                          r36             r38
==============================  ==============  ==============
setup, func SS                  +10.3 ps        +9.8 ps
hold, worst                     +6.8 ps         +6.8 ps
port skew, func SS, clk         23.5 ps         37.5 ps (fail)
static drop VDD / VSS           1.79% / 1.45%   1.70% / 1.63%
power, workload at TT           192.11 mW       191.36 mW
synthesized cells               101,178         102,222
==============================  ==============  ==============
