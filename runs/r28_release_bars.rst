r28: the release bars on release 1.0
====================================

r28 is ``signoff run signoff/pilotfish_ldpc.toml --release -j 8`` on release
1.0: a clean checkout of commit e4d3352 at a location where the lock is
compared, under ``env -i`` with an empty ``HOME``, on a copy of r26's build
(``final.def`` ``2d71b17b...`` and ``final.odb`` ``63f6e548...``, the
release layout). It ran alone on the machine, took 170.0 minutes, used at
most 25.3 GB of memory, and exited 1. It is the whole release-bar run that
r27 could not finish.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 110 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  bench        16 of 16 items passed, 166 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     7 of 7 items passed, 310 s
   PASS  placement    4 of 4 items passed, 440 s
   PASS  crossings    3 of 3 items passed, 445 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  grid         7 of 7 items passed, 1108 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  rtl          7 of 7 items passed, 1662 s
   PASS  macros       11 of 11 items passed, 3721 s
   PASS  electrical   13 of 13 items passed, 4970 s
   PASS  parasitics   3 of 3 items passed, 4988 s
   PASS  corners      11 of 11 items passed, 5002 s
   PASS  slack        36 of 36 items passed, 5003 s
   PASS  drc          3 of 3 items passed, 6697 s
   PASS  lvs          7 of 7 items passed, 6786 s
   ERROR power        0 of 1 items passed, 7290 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: tool: ...]
   ERROR ir           0 of 1 items passed, 7290 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: static drop above 2% after three grids ...]
   PASS  exceptions   3 of 3 items passed, 8820 s
   PASS  constrained  19 of 19 items passed, 8823 s
   PASS  clocks       16 of 16 items passed, 8823 s
   PASS  sdc          21 of 21 items passed, 8824 s
   PASS  routing      6 of 6 items passed, 10166 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       12 of 17 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
           fail cell_area_um2: 21791, recorded as 22242 (within 445)
           fail excepted_endpoints: 8, recorded as 1796 (within 0.02)
           fail exceptions: 6, recorded as 8 (within 0.02)
           fail wire_length_um: 1.7724e+06, recorded as 1.7216e+06 (within 3.44e+04)
   SIGNOFF FAIL pilotfish_ldpc (not signed off): 26 passed; failed: power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The bracketed reasons are cut here; the run printed the whole rows of
``signoff/pending``.

What it names as failed
-----------------------

- power: the same refusal of the locked memory figure of the 64x256 SRAM as
  in r23, r25 and r26 (signoff 1.6d). The power report it wrote before the
  refusal (``power.log``) is the same file as r26's (``cmp``), so the
  workload power of 193.7 mW at TT stands. Under the release bars the
  'tool:' row no longer makes the check open.
- ir: did not run, for the same reason; its row stands with the flow's own
  analysis of r23 (4.3% at the corner SRAMs, 2.2% and 2.4% at the worst
  cell).
- record: the release commit carries the record written before r26
  (``runs/signoff.csv`` as r16's ``--record`` wrote it, on the layout of
  r15), because r26's ``--record`` renewed the file after the release
  commit (commit b94fde1). Against r16's figures the release layout
  differs by more than the tolerances: cell area 21,791 um2 against
  22,242.1 (451 um2 less, tolerance 445), wire length 1,772,440 um against
  1,721,640 (2.95% more, tolerance 2%), 6 exceptions with 8 endpoints
  against 8 with 1,796 (the shift constraints no longer bound the resets by
  ``set_max_delay``, r24), and no power figure, which r16 held (256.5 mW)
  and no run since r23 has measured, as the power check refuses the
  memory figure. The figures r28 printed are, to their printed precision,
  the 15 that r26 recorded (``runs/signoff.csv`` from commit b94fde1), so a
  release-bar run at a commit that carries r26's record would compare the
  same layout's figures. Such a run was not made: it would take another
  three hours and would still fail on power and ir.

The base_matrix row of ``signoff/pending`` is the project's own and no
check carries its key, so the command does not name it; it stays open in
the README. The lock was compared and passed.

Figures
-------

The timing figures are r26's: setup slack +7.649 ps, hold slack +6.441 ps,
140,262 timed endpoints, 6 exceptions on 8 endpoints, period 0.678 ns; the
bench gave 1,563 cycles per codeword. The figures line of the run::

   figures: bench_workload_start_ns=25 bench_workload_end_ns=19138 bench_cycles_per_codeword=1563 synth_cells=1.0026e+05 die_area_um2=1.0731e+05 core_area_um2=1.0731e+05 cell_area_um2=21791 wire_length_um=1.7724e+06 period_ns=0.678 setup_slack_ns=0.007649 hold_slack_ns=0.006441 timed_endpoints=1.4026e+05 exceptions=6 excepted_endpoints=8 max_delays_ns=0.678

Memory
------

Alone, the run used at most 25.3 GB (sampled every 30 s), against 43.4 GB
for r26 and r27 together. A whole run of the sign-off command fits the
machine when nothing else runs beside it.
