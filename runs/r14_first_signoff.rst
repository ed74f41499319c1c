r14: first sign-off run on the routed block
===========================================

r14 runs the sign-off command on r13's layout (final DEF, GDS and synthesized
netlist of the clean-checkout run), from a copy of the configuration that
names those files. It ran every check but those of the function group,
which continuous integration had just passed on the same RTL (design,
bench, coverage, mutants). The run was stopped before it finished, so ir,
clocks, routing, sdc, constrained, exceptions, goals and record have no
verdict from it. It is no sign-off run.

============  =======  =================================================
check         result   what it said
============  =======  =================================================
lock          pass
size          pass
structure     fail     a lockup latch, the constant AXI responses and the
                       unread low address bits were not listed
crossings     fail     the reset entry: both resets are traced on past
                       their synchronizers (824 places)
equiv         pass     compared with scan_en and scan_mode at 0
grid          pass
placement     pass
gatesim       pass     every run on both netlists, from four starts
rtl           pass
lvs           pass
macros        pass
drc           fail     231 V6 spacing markers in the grid's via arrays
electrical    pass
parasitics    pass
slack         pass     both modes, SS, TT and FF
corners       pass
power         pass     SRAM power is the configuration's figure only
============  =======  =================================================

The lines of the report for the failures::

   FAIL  structure    3 of 6 items passed, 78 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_15
   FAIL  crossings    2 of 4 items passed, 382 s
           fail reset/rst_n: axi_rst_n reaches u_axi.u_decode_cfg_gate.u_icg.ENA, which is no flip-flop, ... and 821 more
   FAIL  drc          3 of 4 items passed, 2982 s
           fail rule/V6.S.1-2-3: 231 of 'Min. spacing between V6 : 45nm' at (261.81, 186.29) ...

Causes and what follows:

- Structure: each of the three is intended. The configuration now lists
  them under ``[[allow]]`` with their reasons.
- DRC: the M6 to M7 connections of the supply grid use the default cut
  pitch, which puts V6 cuts 34 nm apart where the deck wants 45 nm. The
  power grid script needs a wider cut pitch there, as it already has
  between M8 and M9.
- Crossings: the checker follows each reset pin past its two-stage
  synchronizer into the clock-gate enables and registers of its domain.
  The cause is not found yet. Two candidates are the scan bypass multiplexer
  after the second stage and the scan path out of the first stage.

The slack figures in the table of runs are those of r12's timing checks,
which read the same layout. This run was stopped before it wrote its own
figures.

The static IR drop still has no feed points that stand for the chip's
bumps, so its figure would not mean much. The hand-off views are not
written.
