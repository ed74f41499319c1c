r16: first whole sign-off run
=============================

r16 runs every check of the sign-off command (``make signoff``, with
``--record`` and 8 jobs) on the final layout of r15: RTL 2943005, both modes,
SS, TT and FF. It took 3 hours 13 minutes, most of it in the timing audits,
which run one at a time, and in the DRC deck. The verdict is SIGNOFF FAIL,
with 26 checks passed and two failed::

   FAIL  crossings    3 of 4 items passed, 685 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  ir           0 of 2 items passed, 10299 s
           fail drop/VDD: 27.269 % (at most 2), 191 mV at u_core.u_vc.u_bank_a_0.u_macro (16.625, 292.272)
           fail drop/VSS: 23.598 % (at most 2), 165 mV at u_core.u_vc.u_bank_b_2.u_macro (323.359, 291.888)
   SIGNOFF FAIL pilotfish_ldpc (not signed off): 26 passed; failed: crossings, ir

Figures
-------

==========================================  ===============================
figure                                      r16
==========================================  ===============================
setup slack, func, SS / TT / FF             +16.9 / +96.3 / +136.3 ps
setup slack, shift, SS / TT / FF            +26.3 / +212.5 / +310.2 ps
hold slack, both modes, SS / TT / FF        +8.5 / +7.1 / +3.2 ps
port skew, clock skew                       23.6 ps, 38.0 ps
clock latency (slow), clock-pin slew        315.2 ps, 32.7 ps
DRC (deck), router markers                  0, 0 (90,111 stock markers not judged)
LVS                                         passed (metal and vias traced)
power at TT, workload                       256.5 mW, of it 149.9 mW in the SRAMs
static IR drop, VDD / VSS                   27.3% / 23.6%
synthesized cells, placed cells             100,258, 134,868
utilization                                 60.9%
mutants caught                              96.7% (85% of control mutants)
lines and branches                          100% and 100% of the counted points
==========================================  ===============================

Causes
------

- Crossings. The shift-mode entry for the resets matched nothing, because the
  command searches no crossings in shift mode. The entry is gone, and
  ``--only crossings`` then passed (3 of 3 items). The func-mode reset entry
  passed here already, with the bypass built from kit cells.
- IR drop. The worst drops sit at the corner SRAMs of the north row. Over
  the macros the grid has only the vertical M9 straps, so those SRAMs draw
  their current along them from the band, up to 150 um. The cells see 14 mV
  at the median and 43.7 mV (6.2%) at worst. The drop grows with the distance
  from a bump of the same rail (a mean of 3 mV within 5 um, 19 mV at 40 to
  50 um), so the spread through the M8 and M9 mesh (2.7 ohm a square each
  way) is the main part, and the rails and stacks add little.
- The SRAMs count at their Liberty power (about 4.15 mW each) plus the
  specification's figure (5 mW or 2.5 mW), which the sign-off command adds
  to each instance: 9.2 mW and 6.7 mW instead of 5 mW and 2.5 mW, 75 mW
  more than the specification states.

The DRC deck ran on 218 of the die's 1,088 windows, as the command samples
them. The faults check had no entry to run.

Second run (r17)
----------------

r17 ran every check again (6 jobs, 3 hours 10 minutes) on the same layout,
after the shift-mode crossing entry was removed. Crossings passed (3 of 3
items), every figure of ``runs/signoff.csv`` came out the same, and the
verdict was::

   SIGNOFF FAIL pilotfish_ldpc (not signed off): 27 passed; failed: ir

The run started before the IR miss was entered in ``signoff/pending``, so
it still counts as a failure there. With that row, only the IR check is
open. No run has yet shown the row taking effect.
