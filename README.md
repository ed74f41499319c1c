# Pilotfish-LDPC

Pilotfish-LDPC is the 50G-PON upstream burst-mode LDPC decoder of the OLT
line-card chip, one instance per PON port. It searches the receiver's LLRs
for the burst delimiter, rebuilds each codeword of one of eight profiles into
the (17664, 14592) quasi-cyclic mother code, and decodes two codewords at
once with a layered offset min-sum decoder of 128 node lanes. It is one flat
level on ASAP7 at 1.475 GHz (678 ps), with 18 SRAM macros.

![Routed block](doc/images/routed.png)

The routed block of run r41 (written by `make picture` on the CI dry run's build of b74148d, the same `final.def`): APP and VC macros in the
north row, input buffer and check memories in the south row, rotator and
lanes in the band between them, with the signal wiring drawn over them. The
supply grid is not drawn.

## Current layout

The current layout is that of run r41, the sign-off record that `make
signoff SIGNOFF_FLAGS=--record` built and judged from a clean checkout of
commit b74148d with an empty build folder, placed so that the lock is
compared. It is not a release: release 1.1 is the last one. Since release
1.1 the RTL mends six faults, each with a test in the unit testbenches
that fails on the RTL before its mend (verification notes, section Unit
testbenches), and the constraints and flow mend three weaknesses:

- A run of dropped codewords kept a 16-bit count in the status queue, so a
  framer stall of 65,536 drops gave status words for codewords that never
  existed. The count is now 32 bits, and a drop that finds the queue full
  with its run at the top of the count gets no status word; the interface
  gives the limit (2^32 - 1 drops, 14.6 s of held status channel at the
  fastest drop rate).
- PRESSURE counted pressure stops that an early stop then overtook. It now
  counts status words with the pressure flag as the framer takes them, and
  no stop is raised for a slot that is already stopping.
- At line rate, one undecodable codeword made good codewords drop, because
  a younger slot that waits for its park area barred the pressure stop.
  Such a slot now allows the stop on the older decode when its park area
  holds a younger codeword (specification, section Input-pressure stop).
- With mixed profiles at line rate, one undecodable codeword could still
  make a good codeword drop, with the framer taking both channels. The slot
  that a stop freed could load a short codeword while the other slot waited
  behind the stopped one, and an older slot that reached its limit could
  not be stopped during its parity pass. The stop now comes at 192 words
  while the other slot's park area waits behind the older codeword, and a
  stop after the limit ends the parity pass. Line-rate draws of the
  top-level testbench on generated cases (`make line-rate-sim`, a CI step)
  fail on any drop (verification notes, section Line-rate draws).
- A pressure stop during a parity pass could hang the block for good. A
  slot's count of parity row groups read and not yet checked had no reset
  and its clear was overridden, so a count left by power-up, or by a core
  reset that cut off a row group in flight, kept the stop from ever ending
  the pass. The count is now kept in the parity pass only and is clear in
  every other state. The core tests run from random initial values as well
  as from zero, and the line-rate draws include stops of parity passes
  from random initial values.
- A framer that took one channel behind the other could deadlock the block.
  A decoded codeword's status word now enters the status queue when its
  decode ends, and a park area is free once its last park word has been
  read. Status runs up to 3 codewords ahead of data and data up to 13
  ahead of status (interface, section Where requests meet). The data
  channel also finds a parked result by the slot it was loaded into, not by
  its 8-bit sequence number.
- The pins are placed from a committed list (`flow/pins.tsv`) that holds
  release 1.1's order and positions, and the floorplan check fails on any
  difference.
- Both modes reserve a skew window of `axi_clk` from 20 ps early to 40 ps
  late against `clk` as uncertainty between the two clocks, and the layout
  is closed with it (integration notes, section AXI clock).
- The delivered SDC of each mode reads alone, with each port budget counted
  from a named register clock pin, and the view check reads it without the
  sign-off setup.

The row-group latency is measured on every row group of both slots by the
core unit test, which fails above 11 cycles, and CI runs the unit
testbenches (`make unit-sim`). The floorplan keeps the placer out of the
lowest 20 um of both check pairs' channels, which run r34 found too full
for the static drop (floorplan notes, section Feed offset), and the ECO
stage puts three delay buffers ahead of the core reset synchronizer's
first stage, which run r35 found missing shift-mode hold (floorplan notes,
section Routing). Since the scan order follows the clock tree, the first and last flop of a
chain can sit on a late leaf; the ECO stage clocks any scan port's flop
more than 25 ps after the mean one buffer earlier (floorplan notes, section
Routing), three scan input registers in this layout. No ECO or
metal-change script of an earlier layout is needed: every change is in the
RTL, the constraints or the flow, and the layout is built from synthesis.

Run r40, from commit 2e78395 before the ECO rule covered scan input
registers, ended SIGNOFF FAIL on the port skew of one of them (run record
r40). Run r41 built the flow in 7 minutes and ran the sign-off command in
109 minutes, beside a CI dry run that built the same `final.def`, by SHA-256.
The verdict was:

    SIGNOFF PASS pilotfish_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Power was judged: 193.01 mW on the workload at TT.
- The static drop was judged: 1.76% on VDD (12.3 mV) and 1.63% on VSS
  (11.4 mV), against the specification's 2%.
- The lock was compared and passed. Record was not applicable: `--record`
  writes the figures to `runs/signoff.csv` rather than comparing them.
- Timing met in both modes at every corner with the skew window reserved:
  setup +29.9 ps (func, SS), hold +5.6 ps (FF). Port skew 26.4 ps
  (at most 33.9 ps).
- The view checks (`make view-checks`, the second part of the same `make
  signoff` run) passed: the timing models at SS and FF within their
  tolerance on all 1,208 arcs (worst +4.55 ps and +2.68 ps, both
  pessimistic), the abstract against the DEF, and both delivered SDC files
  read alone.
- The pending list holds only base_matrix, the project's own row.

## Release 1.1

Release 1.1 is commit 1bd6132, which renews `runs/signoff.csv` with the
figures of run r31 and adds this section; later commits up to 76cc149
change documents only. It holds RTL 2943005 and the outline of release 1.0, with the supply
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

The figures are those of the current layout: sign-off figures from run
r41 (the sign-off record of commit b74148d), and the project's own checks
on the same layout (the CI dry run's build of commit b74148d, the same
final.def by SHA-256), unless the run column names another. SRAM timing
and power rest on the kit's typical-only macro model and the specification's
memory power figures, so those figures are estimates. The block is one flat
level, so flat timing across a hierarchy does not apply.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 678 ps at SS, 5% OCV, 20 ps setup uncertainty | func: +29.9 ps at SS, +116.6 ps at TT, +159.5 ps at FF; shift (resets timed as shift inputs): +2,201.9 ps at SS, +2,351.4 ps at TT, +2,377.3 ps at FF | r41, sign-off slack | met |
| hold | 8 ps uncertainty, SS and FF | +22.6 ps at SS, +12.6 ps at TT, +5.6 ps at FF, worst of both modes | r41, sign-off slack | met |
| AXI clock | 1356 ps, synchronous to the core clock | in the same analysis, with a skew window of `axi_clk` from 20 ps early to 40 ps late reserved as uncertainty between the clocks | r41, sign-off slack | met |
| port budgets | LLR 270 ps, framer 340 ps, AXI 745 ps | every functional port path within its budget at SS, TT and FF; port registers within 25.5 ps of the mean (own check, limit 30 ps) | r41, sign-off slack and clocks; own clock-tree check | met |
| core insertion delay | at most 380 ps at SS | mean 300.7 ps, latest 363.7 ps | own clock-tree check | met |
| clock-pin slew | sign-off limit 60 ps at TT | 31.9 ps; port skew 26.4 ps (at most 33.9 ps) | r41, sign-off clocks | met |
| SLVT share | at most 28% of cells | 17.6% of the final cells (15.6% at placement) | own SLVT check | met |
| outline and pins | rectangle, aspect 1.0 to 1.3, frozen; pin order frozen | 339.984 x 315.630 um, aspect 1.08, 107,309 um2; 315 pins at the positions of `flow/pins.tsv`, 0 moved | frozen at RTL freeze; own floorplan check | met |
| rotator region, global route | no layer above 90% | M4 60.3%, M2 59.5%, others lower | own congestion check | met |
| routing | signals M1 to M7, power M8 and M9, no router marker | 0 router markers, 0 opens and shorts, no net above M7 (signals) or M9 (supply) | r41 flow and sign-off routing | met |
| DRC and LVS | kit deck, no class of error beyond a stock block's | DRC passed (258 rules, 0 violations), LVS passed (0 opens of 131,524 nets, 0 shorts) | r41, sign-off drc and lvs | met |
| static IR drop | at most 2% per rail | 1.76% (VDD, 12.3 mV) and 1.63% (VSS, 11.4 mV) at the worst node; with the lattice placed as the integration notes require | r41, sign-off ir | met |
| power | workload at TT | 193.01 mW, of which 85.12 mW in the SRAMs (estimate), 14.11 mW in the clock network, 2.72 mW leakage | r41, sign-off power | measured |
| hold cells | none given | not counted on this layout; r36 had 9,532 after the tree and 15,140 at the end | own count on r36's layout | measured |
| row-group latency | at most 11 cycles | 11 cycles, worst of 3,320 row groups of both slots (stage-0 read of a group's last edge to the macro write of its first updated word) | core unit test, every run of `tests/core/run.sh`, which fails above 11 | met |
| line rate | no drop at line rate, with the framer taking both channels | 0 drops and no hang in 132 line-rate draws of ten kinds, 32 of them from random initial values; largest fill 246 of 256 words. Before the parity-flight mend, 0 drops in 748 draws of nine kinds, 100 of them the sustained workload with no pressure stop | `tests/line_rate/run.sh` in the CI dry run at b74148d; the 748 on the RTL of 250e017 | met in the draws |
| throughput | at most 2048 cycles per codeword | 1563 (`FIGURE cycles_per_codeword`) | bench run workload, r41 | met |
| size | about 80,000 cells, LANES 64 or 128 | 101,211 synthesized cells at LANES = 128 (100,575 logic cells in the final netlist) | r41 | see below |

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
- The project's own checks: floorplan and scan, the pin list, congestion
  in the rotator's region, SLVT share, clock tree, routing, slack against
  the pending list, scan shift through all 16 chains, a four-state reset
  check, the unit testbenches with the row-group latency check, the timing
  model against flat timing, the abstract against the layout and the
  delivered SDC read alone.
- The six RTL faults found at the ports since release 1.1 (status queue
  overflow, PRESSURE count, pressure stop barred at line rate, framer-order
  deadlock, drops behind an undecodable codeword with mixed profiles, the
  hang of a pressure stop during a parity pass), each
  with a unit test that fails on the RTL before its mend, and the frozen pin
  order, the clock skew window and the standalone hand-off SDC (section
  Current layout).

- Release 1.1 is signed off: SIGNOFF PASS in its sign-off run from a clean
  checkout (r31) and under the release bars on a clean checkout of the
  release commit (r32).

Open:

- The current layout (r41) is not a release: the release bars (`signoff
  run --release`) have not been run on it.
- The framer-order bounds, the long drop run and the sequence wrap are
  tested in the formatter's unit testbench with a model of the decode core,
  not at the top level, whose testbench and cases are the specification's
  locked copies. The pressure-stop mends are tested in the core's
  testbench and by line-rate draws, which are samples and not a proof, and
  the twelve locked runs do not fail without them. The verification notes
  list these and the other weaknesses found (section Known weaknesses).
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

The RTL was frozen at commit 2943005, the reset synchronizer's kit-cell
bypass being the last change then. The outline is fixed with it: 339.984 x
315.630 um, die and core alike, aspect 1.08 (the specification's section
Floorplan and clocking), and so is the pin order (`flow/pins.tsv`). Any
later RTL change needs a reason from a report, a review finding or a failing
test. The RTL changed since for six faults found at the ports, each with a
test that fails on the RTL before its mend (section Current layout), in
commits c324069, 5a14487, 042d0ca, 87c8a9d, 937fb2a, 775cda1, f98d704,
85cf8da, 250e017 and 2e78395.

## Building and testing

The test command, which continuous integration runs:

    make ci

It runs each step as a target of its own and ends with the count of steps
that passed, failed and did not run: the model and check-script tests, the
unit testbenches of the front end, assembler, formatter, registers and
decode core (`make unit-sim`), the line-rate draws of the top-level
testbench on generated cases (`make line-rate-sim`), the sign-off command's
lock, design, bench,
mutant and coverage checks, every top-level testbench run again in the
simulator, the flow at full size through detailed
routing, the ECO stage, fill and the GDS, the floorplan, scan, congestion,
SLVT, clock-tree, routing and slack checks, the early sign-off on the placed
DEF, the equivalence check of the routed netlist against the RTL, the scan
shift simulation, the four-state reset check and the hand-off views. The steps run in two lanes side by side: the layout lane from placement to the hand-off views, and the function lane (tests, function checks and both simulations), which needs no layout. A dry run of `.ci/run` from a clean checkout of commit b74148d, beside the sign-off run r41, passed all 17 steps (`ci: 17 passed, 0 failed, 0 not run, in 1607 s`), and built the same `final.def` as r41, by SHA-256. The last dry run with the steps one after another (commit dacd4a7) took 35.0 minutes.

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make
eco`, `make final`, `make gds`, `make views`, `make view-checks`, `make
pin-table`, `make checks`, `make picture`, `make ir` (the flow's own static
drop analysis on a sign-off power report), `make regrid` (a trial grid on an
existing layout) and `make signoff`, which runs every check of the sign-off
command on the final layout and then the view checks (116 minutes in r41
with the flow, before the view checks, with another sign-off run beside
it).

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
