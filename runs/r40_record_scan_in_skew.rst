r40: sign-off record of the parity-flight mend, failed on one scan input register's clock
==========================================================================================

r40 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 2e78395, with an empty build folder, placed so that the lock is
compared. It holds the parity-flight mend of the scheduler: a slot's count
of parity row groups read and not yet checked is kept in the parity pass
only and is clear in every other state. The flow took about 3 minutes
from synthesis to the GDS; its ECO stage moved no scan output register
(``eco: 0 scan output registers clocked one buffer earlier``) and ended at
setup +31.3 ps and hold +7.4 ps in the router's timing. The sign-off
command took 110 minutes, beside a second sign-off run and a CI dry run::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.03407 ns (at most 0.0339),
         u_core.u_app.data_stage9[154]$_DFF_P_/CLK at 0.341, mean 0.307;
         1 of 345 port registers over
   SIGNOFF FAIL pilotfish_ldpc (not signed off): 27 passed; failed: clocks;
         not applicable: frozen, antenna, rebuilt, levels, faults, record

The flop is the first one of scan chain 2 and takes ``scan_in[2]``. The
scan order follows the tree, and in this layout it began chains 2 and 3 on
late leaves. A CI dry run at 32f74ce (the same RTL and flow) built the
same layout and failed its ci-clock step on the same flops, ahead of the
sign-off verdict::

   port registers scan_*: worst +33.7 ps at u_core.u_app.data_stage9[154]$_DFF_P_/CLK (scan_in[2], slow; limit 30 ps)
   FAIL port scan_in[2]: u_core.u_app.data_stage9[154]$_DFF_P_/CLK is +33.7 ps from the mean of clk at the slow corner
   FAIL port scan_in[3]: u_core.u_app.data_stage10_n[213]$_DFF_P_/CLK is +33.5 ps from the mean of clk at the slow corner

Every other check passed, among them bench (1563 cycles per codeword),
slack (setup +30.6 ps at func SS, hold +5.6 ps at FF), ir (1.76% VDD,
1.64% VSS), power (193.00 mW), drc, lvs, mutants (96.7%, control 85%) and
coverage (lines 99.85%, branches 99.92%; the one uncovered line is the
condition that ends a parity pass at a stop, layer_scheduler.sv:1087). The
mutant draw left the same four survivors as r39, the parity-cut one now at
line 1087.

The fix is in the ECO stage (commit b74148d): the rule that clocks a late
scan output register one buffer earlier now covers the flop behind each
``scan_in`` port too. Run r41 judges the result. The view checks of r40
were stopped once its verdict was known, and its record of the figures in
``runs/signoff.csv`` was not kept.
