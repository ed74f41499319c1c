r23: release build and sign-off from a clean checkout
=====================================================

r23 is ``make signoff`` from a clean checkout of commit d85b72c with an
empty build folder (``env -i`` with an empty ``HOME``, ``THREADS=8``). The
make built the flow from synthesis to the GDS and started the sign-off
command on every check in both modes. Its recipe would then have run the
view checks in a make of its own, which, with the stamp fault that commit
030ada1 fixed, would have found every stage changed and rebuilt the flow
under the sign-off's layout. The recipe's shell was therefore stopped once
the sign-off command had started, the sign-off command ran on to its
verdict, and ``make view-checks`` ran beside it in the same checkout with
the final layout marked as up to date (section Hand-off views). The
checksums of ``final.def``, ``final.gds``, ``final.v`` and ``synth.v`` were
the same before and after.

The layout: RTL 2943005, the grid of r19 with two cuts a level in the SRAM
stacks and the core mesh's arrays at the macro edges removed, the scan
re-stitch along the clock tree, and the ECO stage's skew buffer and repair.

Flow
----

=============================================  ===================
figure                                         r23
=============================================  ===================
setup WNS placed / after the tree / global     -1.5 / -48.1 /
route / routed                                 -20.5 / -9.0 ps
setup / hold WNS after the ECO stage (flow)    +7.4 / +6.6 ps
setup slack in OpenSTA on the flow's SPEF      above +8 ps at SS
nets routed again by the ECO stage             1,058
router markers, final                          0
rotator region, busiest layer                  M4 62.5%
SLVT share, placed                             13.3%
``clk`` latest arrival / mean (SS)             351.5 / 300.1 ps
port registers, worst from the mean            +25.3 ps (queue counters)
hold cells after the tree / final              8,180 / 13,442
=============================================  ===================

Hand-off views
--------------

``make view-checks -o build/flow/final.odb -o build/flow/final.v -o
build/flow/final.gds`` in the same checkout wrote the views (LEF, Liberty
at SS, TT and FF, a SPEF for each, the netlist, the GDS and both SDC) and ran
the project's two view checks in 698 s. The ``-o`` options keep make from
rebuilding the layout: an aborted attempt without them had found the
synthesis stamp changed (the thread count is part of it) and had started
synthesis, which was stopped before it wrote anything but its run record.
The checksums of ``final.def``, ``final.gds``, ``final.v`` and ``synth.v``
were compared with those taken when the flow ended, and were equal::

   timing model at SS: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at SS: s_axi_araddr[10] setup axi_clk rise fall max: model 182.05 ps, flat 172.72 ps, difference +9.33 ps
   timing model at FF: 1208 arcs compared, 0 faults, tolerance 2.00 ps optimistic, 13.60 ps pessimistic
   worst at FF: s_axi_araddr[10] setup axi_clk rise fall max: model 69.64 ps, flat 63.83 ps, difference +5.81 ps
   abstract: 339.984 x 315.630 um, 315 signal pins, M9 straps as supply pins: VDD 63, VSS 63, signal layers M1 M2 M3 M4 M5 M6 M7, 0 faults

Both checks were seen to fail on a changed copy: the SS model with the setup
arc of ``llr_valid`` lowered by 5 ps (``FAIL llr_valid setup clk rise rise
max: model 12.99 ps, flat 17.45 ps``), and the LEF with ``llr_valid`` moved
up by 1 um (``FAIL pin llr_valid``, 1 fault).

Static drop in the flow
-----------------------

The sign-off power check wrote its power report and then refused the locked
memory figure of the 64x256 SRAM (below), so ``make ir`` ran the flow's own
analysis of the release layout on that report, with the memory figures of
the limits added (193.7 mW):

==========  ===================  ===================  ============
rail        worst SRAM           worst cell           median cell
==========  ===================  ===================  ============
VDD         29.9 mV, 4.27%       15.5 mV, 2.21%       5.7 mV
VSS         29.9 mV, 4.28%       16.5 mV, 2.36%       5.7 mV
==========  ===================  ===================  ============

With the stack layers taken as lossless the worst SRAM reads 19.6 mV and
the worst cell 12.0 mV; with the rails lossless too, the worst cell reads
10.2 mV and the median 0.7 mV. The floorplan notes set these shares against
the derivation.

Sign-off
--------

The sign-off command ran every check in both modes on the release layout
(10,342 s). The report's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 119 s
   PASS  size         2 of 2 items passed, 123 s
   PASS  structure    7 of 7 items passed, 166 s
   PASS  bench        16 of 16 items passed, 178 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     7 of 7 items passed, 345 s
   PASS  equiv        6 of 6 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  placement    4 of 4 items passed, 750 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1553 s
   ERROR power        0 of 1 items passed, 2292 s
   OPEN  ir           0 of 1 items passed, 2292 s
   PASS  grid         7 of 7 items passed, 3257 s
   PASS  drc          3 of 3 items passed, 3487 s
   PASS  crossings    3 of 3 items passed, 4098 s
   PASS  lvs          7 of 7 items passed, 5266 s
   PASS  electrical   13 of 13 items passed, 6603 s
   PASS  parasitics   3 of 3 items passed, 6613 s
   FAIL  slack        35 of 36 items passed, 6622 s
   PASS  corners      11 of 11 items passed, 6622 s
   PASS  exceptions   3 of 3 items passed, 9228 s
   PASS  constrained  19 of 19 items passed, 9230 s
   PASS  clocks       16 of 16 items passed, 9231 s
   PASS  sdc          21 of 21 items passed, 9231 s
   PASS  macros       11 of 11 items passed, 9236 s
   PASS  routing      6 of 6 items passed, 10342 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       13 of 17 items passed, 0 s

   ERROR power        0 of 1 items passed, 2292 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
   FAIL  slack        35 of 36 items passed, 6622 s
           fail setup/shift/SS: -0.039952 ns (at least 0), axi_rst_n to u_axi.pattern_lo[26]$_SDFF_PP1_/D
   FAIL  record       13 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
           fail cell_area_um2: 21791, recorded as 22242 (within 445)
           fail setup_slack_ns: -0.039952, recorded as 0.016886 (within 0.0136)

   SIGNOFF FAIL pilotfish_ldpc (not signed off): 24 passed; failed: power, slack, record; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================================  ===========================
figure (sign-off)                              r23
=============================================  ===========================
setup slack, func, SS / TT / FF                +7.6 / +84.9 / +125.0 ps
setup slack, shift, SS / TT / FF               -40.0 / +164.3 / +282.6 ps
hold slack, both modes, SS / TT / FF           +19.2 / +12.0 / +6.4 ps
clock latency, clock skew, port skew (SS)      311.2 ps, 39.7 ps, 24.3 ps
clock-pin slew (TT)                            34.9 ps
DRC (deck), router markers                     0, 0
LVS                                            passed
placed cells, utilisation                      127,982, 60.5%
mutants caught, lines and branches             96.7%, 100%, 100%
=============================================  ===========================

- The power check wrote its power report (183.5 mW of Liberty power on the
  workload, 193.7 mW with the limits' memory figures) and then refused the
  locked figure ``macro_mw.fakeram7_64x256 = 0.0``: "must be a macro of the
  layout, with a power above zero". The limit is the specification's, since
  the 64x256's Liberty power alone is above its 2.5 mW figure. The ir check
  depends on the power check and did not run. Both stay open, the power row
  as a 'tool:' row of ``signoff/pending``, added after this run started.
- Shift setup missed on the reset paths (r24).
- The record check compares the main figures with ``runs/signoff.csv``,
  which run r17 recorded on the old layout. The new layout moved them: cell
  area 21,791 against 22,242 um2, setup slack (the shift miss), and no
  power figure. The file is renewed by a whole run with ``--record``, which
  needs a power check that can run.
- Every other check passed, among them DRC (the sampled windows), LVS,
  routing, crossings, equivalence, the gate-level bench runs, the clock
  checks (port skew 24.3 ps, clock-pin slew 34.9 ps) and the macros.
