# Pilotfish-LDPC

Pilotfish-LDPC is the 50G-PON upstream burst-mode LDPC decoder of the OLT
line-card chip, one instance per PON port. It searches the receiver's LLRs
for the burst delimiter, rebuilds each codeword of one of eight profiles into
the (17664, 14592) quasi-cyclic mother code, and decodes two codewords at
once with a layered offset min-sum decoder of 128 node lanes. It is one flat
level on ASAP7 at 1.475 GHz (678 ps), with 18 SRAM macros.

![Routed block](doc/images/routed.png)

The routed block of release 1.0 (runs r23 and r26 built the same layout),
whose cells and signal wiring release 1.1 keeps to the byte: APP and VC
macros in the north row, input buffer and check memories in the south row,
rotator and lanes in the band between them, with the signal wiring drawn
over them. The supply grid, which release 1.1 changes at the macro edges,
is not drawn.

## Release 1.1

Release 1.1 is commit 1bd6132, which renews `runs/signoff.csv` with the
figures of run r31 and adds this section; later commits change documents
only. It holds RTL 2943005 and the outline of release 1.0, with the supply
grid's M8-M9 arrays kept at the macro edges where no macro-grid array faces
them, and the chip's bump lattice placed in the block's frame so that a VDD
bump's centre lies at (29.6, 10.0) um. The cells and signal wiring are those
of release 1.0 to the byte. The integration notes state the placement
requirement and what a placement off the lattice costs (section Static drop
and the bump lattice).

Its sign-off record is run r31, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 32bfe0d (the same flow, constraints and RTL as the
release commit) with an empty build folder, alone on the machine, placed so
that the lock is compared. It built the flow from synthesis to the GDS
(the same `final.def` and `final.odb`, by SHA-256, as runs r30 and the CI
dry run at 32bfe0d), ran every check of the sign-off command in both modes,
renewed `runs/signoff.csv`, and then ran the view checks, in 139 minutes.
The verdict was:

    SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Power was judged: 193.68 mW on the workload at TT.
- The static drop was judged: 1.82% on VDD (12.7 mV) and 1.83% on VSS
  (12.8 mV), against the specification's 2%.
- The lock was compared and passed. Record was not applicable: `--record`
  writes the figures (16, power among them) rather than comparing them.
- The view checks passed: the timing models at SS and FF within their
  tolerance on all 1,208 arcs (worst +9.33 ps and +5.81 ps, both
  pessimistic), and the LEF against the final DEF.
- The pending list holds only base_matrix, the project's own row, which no
  check carries: the block decodes a code of the standard's shape with the
  project's own shift table, and must not go to silicon until the standard's
  table replaces it and the bench and sign-off run again.

Its release-bar run is r32: `signoff run --release` on a clean checkout of
exactly the release commit, 1bd6132, placed so that the lock is compared,
with an empty build folder, alone on the machine. The checkout's flow built
the recorded layout (`final.def`, `final.odb` and `synth.v` with r31's
SHA-256; the GDS differs only in the time stamps of its headers), and the
run took 104 minutes after the 10-minute flow. The verdict was:

    SIGNOFF PASS pilotfish_ldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- No item failed. The lock was compared and passed.
- The record check passed 18 of 18 items: every one of the 16 figures that
  the release commit carries from r31 was measured again and printed equal
  to its recorded value.
- Every other item printed the same text as in r31, folder names aside,
  and the power and drop analyses wrote the same files, so the figures of
  r31 above stand for the release bars too.

## Release 1.0

Release 1.0 is commit e4d3352: RTL 2943005 with the flow, grid and
constraints of that commit. Later commits change run records and documents,
and the flow's configuration so that a nested make reads each Liberty file
once (commit 3eefd68), which leaves the top level's stamps and the layout
as they were. Release 1.0 is not signed off: its sign-off run ends OPEN,
not PASS.

Its sign-off record is run r26, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of e4d3352 with an empty build folder. It built the flow from
synthesis to the GDS (the same `final.def` and `final.odb`, by SHA-256, as
r23), ran every check of the sign-off command in both modes, renewed
`runs/signoff.csv`, and then ran the view checks. The verdict was:

    SIGNOFF OPEN pilotfish_ldpc (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- Open: the power check writes its power report and then refuses the
  locked memory figure of the 64x256 SRAM (see below), so the static drop
  check does not run either. Both stood in `signoff/pending`, power as a
  'tool:' row; the flow's own drop analysis stood in for the drop. The
  refusal was not a fault of the command: the figure, 0.0, was an invalid
  limit, since the power setting takes only figures above zero, and the
  specification's limits have since been corrected.
- The lock was not compared in r26, since the clean checkout lay where the
  locked files are not found; it passed at the same commit in r27 and r28.
- The record check had nothing to compare: r26 wrote its 15 figures to
  `runs/signoff.csv`, and the next whole run compares with them.
- The view checks passed on the release layout: the timing models at SS and
  FF within their tolerance on all 1,208 arcs (worst +9.33 ps and +5.81 ps,
  both pessimistic), and the LEF against the final DEF.

`signoff run --release` on release 1.0 (r28: a clean checkout of e4d3352,
the release layout, alone on the machine, 170 minutes) gave:

    SIGNOFF FAIL pilotfish_ldpc (not signed off): 26 passed; failed: power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

- Under the release bars the power and ir rows of `signoff/pending` no
  longer make their checks open: both end as errors, on the same refusal
  as in r26. The release cannot pass the release bars while they stand.
- record failed because the release commit carries the figures that r16
  recorded on an earlier layout; r26's renewal of `runs/signoff.csv` came
  in a later commit (b94fde1). The figures r28 measured are r26's, to the
  printed precision. The run record gives each difference.
- The lock was compared and passed; every other check passed.
- It names no base_matrix: that row is the project's own and no check
  carries its key. The base_matrix row means that the block decodes a code
  of the standard's shape and rates with the project's own shift table, not
  the standard's: the table must be replaced, and the bench and sign-off
  run again, before the block goes to silicon.

An earlier release-bar run (r27), beside r26, was stopped by a memory guard
before its verdict; r28 is the whole one.

## Targets and results

Sign-off figures come from run r31 (the sign-off record of release 1.1),
which the release-bar run r32 measured again item for item, and the flow's
figures from r23 (commit d85b72c), whose cells and signal wiring
are release 1.1's, unless the run column names another. Release 1.0's
record, r26, gave the same timing, clock and routing figures. SRAM timing
and power rest on the kit's typical-only macro model and the specification's
memory power figures, so those figures are estimates. The block is one flat
level, so flat timing across a hierarchy does not apply.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 678 ps at SS, 5% OCV, 20 ps setup uncertainty | func: +7.6 ps at SS, +84.9 ps at TT, +125.0 ps at FF; shift (resets timed as shift inputs): +2,217.6 ps at SS, +2,369.4 ps at TT, +2,392.9 ps at FF | r31 and r32, sign-off slack | met |
| hold | 8 ps uncertainty, SS and FF | +19.2 ps at SS, +12.0 ps at TT, +6.4 ps at FF, both modes | r31 and r32, sign-off slack | met |
| AXI clock | 1356 ps, synchronous to the core clock | in the same analysis | r31 and r32, sign-off slack | met |
| port budgets | LLR 270 ps, framer 340 ps, AXI 745 ps | every functional port path within its budget at SS, TT and FF; port registers within 25.3 ps of the mean (own check, limit 30 ps) | r31 and r32, sign-off slack and clocks; r23 and r30, own clock-tree check | met |
| core insertion delay | at most 380 ps at SS | mean 300.1 ps, latest 351.5 ps | r23 and r30, own clock-tree check | met |
| clock-pin slew | sign-off limit 60 ps at TT | 34.9 ps; port skew 24.3 ps | r31 and r32, sign-off clocks | met |
| SLVT share | at most 28% of cells | 13.3% | r23 and r30, own SLVT check | met |
| outline | rectangle, aspect 1.0 to 1.3, frozen | 339.984 x 315.630 um, aspect 1.08, 107,309 um2 | frozen at RTL freeze; die-area goal | met |
| rotator region, global route | no layer above 90% | M4 62.5%, M2 60.7%, others lower | r23 and r30, own congestion check | met |
| routing | signals M1 to M7, power M8 and M9, no router marker | 0 markers, 0 opens and shorts | r23 and r30 flow; r31, sign-off routing | met |
| DRC and LVS | kit deck, no class of error beyond a stock block's | DRC passed (218 of 1,088 windows, as the command samples them), LVS passed | r31 and r32, sign-off drc and lvs | met |
| static IR drop | at most 2% per rail | 1.82% (VDD, 12.7 mV) and 1.83% (VSS, 12.8 mV) at the worst node, both in a south pin channel; worst SRAM 1.17% (VDD) and 1.40% (VSS); with the lattice placed as the integration notes require | r31, r32 and r30, sign-off ir (release 1.1 grid and feed offset); r29 read 4.25% and 4.27% on release 1.0 | met |
| power | workload at TT | 193.68 mW, of which 85.14 mW in the SRAMs (estimate), 13.79 mW in the clock network, 2.74 mW leakage | r31 and r32 (and r29, r30), sign-off power | measured |
| hold cells | none given | 8,180 after the tree and 13,442 at the end, against 14,677 and 21,469 in r15 | r23, r15, own count | measured |
| row-group latency | at most 11 cycles | 11 cycles, worst of 1,824 row groups of both slots (stage-0 read of a group's last edge to the macro write of its first updated word) | core unit test, every run of `tests/core/run.sh`, which fails above 11 | met |
| throughput | at most 2048 cycles per codeword | 1563 (`FIGURE cycles_per_codeword`) | bench run workload, r31 | met |
| size | about 80,000 cells, LANES 64 or 128 | 100,276 synthesized cells at LANES = 128 (100,258 as the sign-off size check counts them) | r31 | see below |

LANES is 128. The first full synthesis gave 99,950 cells, inside the
corrected estimate of 80,000 to 100,000 of the design review (finding R12).
A 64-lane design would halve the throughput and miss the 2048-cycle goal.
The specification's Size section gives the reasoning.

## What is closed and what is open

Closed:

- Specification, interface, review table and reference model, with the
  base-matrix generator and its tests.
- Full-size RTL of every unit, with all 18 macros, scan ports, synchronous
  resets and clock gates, frozen at commit 2943005.
- The testbench: twelve runs from the specification, bit-exact against the
  model, with mutants and coverage in the sign-off command's checks.
- Constraints for `func` and `shift`, and the flow at full size from
  synthesis through scan, clock tree, routing, an ECO stage, fill and the
  GDS, with the routed netlist proved equal to the RTL.
- The supply grid derived for 2% in the floorplan notes: M9 and M8 used
  densely over the band and the macros, SRAM stripes joined at every
  crossing (runs r18 to r20), and since release 1.1 the macro grids joined
  to the core mesh at the macro edges.
- The static drop: 1.82% (VDD) and 1.83% (VSS) in the sign-off analysis
  (run r30), with the block placed on the chip's bump lattice as the
  integration notes require (a VDD bump's centre at (29.6, 10.0) um in the
  block's frame). Release 1.0's layout, at the first plan's offset, read
  4.25% and 4.27% (run r29).
- Hold repair: the scan chains are stitched again along the clock tree's
  leaves, which halved the hold cells after the tree (run r21).
- The hand-off views (`make views`): GDS, LEF with the M9 straps as supply
  pins, Liberty at SS, TT and FF (one corner a session), the routed
  netlist, a SPEF for each corner and the SDC of each mode, with the
  project's two view checks (`make view-checks`), a generated pin table and
  the integration notes.
- The project's own checks: floorplan and scan, congestion in the rotator's
  region, SLVT share, clock tree, routing, slack against the pending list,
  scan shift through all 16 chains, a four-state reset check, the timing
  model against flat timing and the abstract against the layout.

- Release 1.1 is signed off: SIGNOFF PASS in its sign-off run from a clean
  checkout (r31) and under the release bars on a clean checkout of the
  release commit (r32).

Open:

- The base matrix is our own table of the mother code's shape, because the
  standard's shift table is not available. The ROM is generated, so the
  standard's table can replace it (`signoff/pending`, base_matrix). For the
  hand-off this means the block decodes a code of the standard's shape and
  rates, but not the standard's code: it must not go to silicon until the
  table is replaced and the bench and sign-off run again.
- The release-bar run of release 1.0 (r28) ends SIGNOFF FAIL: power and ir
  (the rows that the pending list then held; see Release 1.0 for why the
  power row was wrong) and record (the release commit carries r16's
  figures).
- Release 1.0's sign-off run ended SIGNOFF OPEN (r26), not SIGNOFF PASS.
  Release 1.1 replaces it: its sign-off run (r31) and its release-bar run
  (r32) both ended SIGNOFF PASS.
- The static drop meets 2% only with the block placed on the chip's bump
  lattice within 0.3 um in x of the required offset: with the VDD bump at
  x = 29.0 and 31.0 um, just outside the window, the flow's analysis reads
  2.44% and 2.69%, and 4.27% at the first plan's offset (integration notes, section Static drop and the bump
  lattice). The window is set by two parts of the grid that are fed only
  from pads directly over them; widening it needs a grid or macro change at
  those places, which release 1.1 does not make.
- The planning sheet (`scripts/feed_plan.py`) does not see where one net's
  straps end at a macro edge, so it planned the spread well only where the
  grid is continuous; the offset was chosen by the flow's analysis, not by
  the plan (floorplan notes, section Feed offset).

## RTL freeze

The RTL is frozen at commit 2943005, the reset synchronizer's kit-cell
bypass being the last change. The outline is fixed with it: 339.984 x
315.630 um, die and core alike, aspect 1.08 (the specification's section
Floorplan and clocking). Any later RTL change needs a reason from a report,
a review finding or a failing test.

## Building and testing

The test command, which continuous integration runs:

    make ci

It runs each step as a target of its own and ends with the count of steps
that passed, failed and did not run: the model and check-script tests, the
sign-off command's lock, design, bench, mutant and coverage checks, every
testbench run again in the simulator, the flow at full size through detailed
routing, the ECO stage, fill and the GDS, the floorplan, scan, congestion,
SLVT, clock-tree, routing and slack checks, the early sign-off on the placed
DEF, the equivalence check of the routed netlist against the RTL, the scan
shift simulation, the four-state reset check and the hand-off views. The steps run in two lanes side by side: the layout lane from placement to the hand-off views, and the function lane (tests, function checks and both simulations), which needs no layout. A dry run of `.ci/run` from a clean checkout of commit 32bfe0d, alone on the machine, passed all 15 steps (`ci: 15 passed, 0 failed, 0 not run, in 993 s`) in 16.6 minutes, 16 minutes 39 seconds with the installs, and built the release 1.1 layout (the same `final.def` and `final.odb` as run r30's). A dry run at the release 1.1 commit (1bd6132), also alone, passed all 15 steps in 1,071 s (17 minutes 59 seconds with the installs) with the same `final.def`, and one at commit 446041c (the release-bar record) all 15 in 763 s (12 minutes 47 seconds with the installs), again with the same `final.def`. The last dry run with the steps one after another (commit dacd4a7) took 35.0 minutes.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make
eco`, `make final`, `make gds`, `make views`, `make view-checks`, `make
pin-table`, `make checks`, `make picture`, `make ir` (the flow's own static
drop analysis on a sign-off power report), `make regrid` (a trial grid on an
existing layout) and `make signoff`, which runs every check of the sign-off
command on the final layout and then the view checks (139 minutes in r31,
with the flow).

The project needs the sign-off command (`signoff`, the project's sign-off),
Python 3 with NumPy and pytest, Verilator, OpenROAD with OpenSTA, KLayout,
ImageMagick and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The synthesis, layout, simulation and equivalence tools, their versions and
the step each one runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the plan of the block, its code, schedule,
  pipeline, memories and budgets.
- `doc/interface.rst`: ports, registers, status word and resets.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the test plan and the testbench.
- `doc/floorplan.rst`: outline, macro rows, pins, power grid and its
  derivation, feed points, scan chains, clock tree and routing.
- `doc/integration.rst`: what the chip must provide, the hand-off views, their
  checks and the pin table.
- `runs/`: the table of runs and a record of each run that decided
  something.
