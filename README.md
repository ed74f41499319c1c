# Pilotfish-LDPC

Pilotfish-LDPC is the 50G-PON upstream burst-mode LDPC decoder of the OLT
line-card chip, one instance per PON port. It searches the receiver's LLRs
for the burst delimiter, rebuilds each codeword of one of eight profiles into
the (17664, 14592) quasi-cyclic mother code, and decodes two codewords at
once with a layered offset min-sum decoder of 128 node lanes. It is one flat
level on ASAP7 at 1.475 GHz (678 ps), with 18 SRAM macros.

![Placed block](doc/images/placed.png)

The placed block of run r13: APP and VC macros in the north row, input
buffer and check memories in the south row, rotator and lanes in the band
between them.

## Targets and results

The routed figures come from run r12 (RTL ce31282, flow of commit af1f044),
repeated to the digit from a clean checkout in r13, and from the sign-off
command's slack, electrical and clocks checks on r12's final layout. SRAM timing rests on the kit's typical-only macro model, so those
figures are estimates.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 678 ps at SS, 5% OCV, 20 ps setup uncertainty | setup slack +22.7 ps at SS (func), +137 ps (shift) | r12, sign-off timing | met, not signed off |
| hold | 8 ps uncertainty, SS and FF | hold slack +3.4 ps at FF, +14.6 ps at SS | r12, sign-off timing | met, not signed off |
| AXI clock | 1356 ps, synchronous to the core clock | in the same analysis | r12, sign-off timing | met |
| port budgets | LLR 270 ps, framer 340 ps, AXI 745 ps | port registers within 17 ps of the mean arrival (34 ps allowed) | r12, sign-off timing | met |
| core insertion delay | at most 380 ps at SS | mean 303 ps, latest 345 ps | r12, own clock-tree check | met |
| clock-pin slew | sign-off limit 60 ps at TT | 32 ps | r12, sign-off timing | met |
| SLVT share | at most 28% of cells | 10.6% | r12, own SLVT check | met |
| starting utilization | 56% | 55.7% at the floorplan | r10 | met |
| outline | rectangle, aspect 1.0 to 1.3 | 339.98 x 315.63 um, aspect 1.08 | r05 to r12 | met, not yet frozen |
| rotator region, global route | no layer above 90% | M2 62.1%, M4 61.8%, others lower | r12 | met |
| routing | signals M1 to M7, power M8 and M9, no router marker | 0 markers, 0 unrouted nets | r12 | met |
| static IR drop | at most 2% per rail | not run | | open |
| row-group latency | at most 11 cycles | 11 cycles | core unit test | met |
| throughput | at most 2048 cycles per codeword | 1563 (`FIGURE cycles_per_codeword`) | bench run workload | met |
| size | about 80,000 cells, LANES 64 or 128 | 100,703 synthesized cells at LANES = 128, 132,806 after the tree and hold repair | r12 | see below |

LANES is 128. The first full synthesis gave 99,950 cells, inside the
corrected estimate of 80,000 to 100,000 of the design review (finding R12).
A 64-lane design would halve the throughput and miss the 2048-cycle goal.
The specification's Size section gives the reasoning.

## What is closed and what is open

Closed:

- Specification, interface, review table and reference model, with the
  base-matrix generator and its tests.
- Full-size RTL of every unit, with all 18 macros, scan ports, synchronous
  resets and clock gates.
- The testbench: eleven runs from the specification, bit-exact against the
  model, in the sign-off command's bench check, with mutants (29 of 30 and
  17 of 20 caught) and coverage (99.8% of lines, 99.6% of branches).
- Constraints for `func` and `shift`, and the flow at full size from
  synthesis through scan, clock tree, routing, fill and the GDS, with the
  placed and routed netlists proved equal to the RTL.
- The project's own checks: floorplan and scan, congestion in the rotator's
  region, SLVT share, clock tree, routing, slack against the pending list,
  scan shift through all 16 chains, and a four-state reset check.

Open:

- The base matrix is our own table of the mother code's shape, because the
  standard's shift table is not available. The ROM is generated, so the
  standard's table can replace it (`signoff/pending`, base_matrix).
- A whole sign-off run, IR drop with the chip's feed points, DRC and LVS of
  the GDS, power, and the hand-off views (LEF, Liberty) have not passed yet.
  The design is not signed off.

## RTL freeze

The RTL is frozen at commit 2943005, the reset synchronizer's kit-cell
bypass being the last change. The outline is fixed with it: 339.984 x
315.630 um, die and core alike, aspect 1.08 (the specification's section
Floorplan and clocking). Any later RTL change needs a reason from a report,
a review finding or a failing test.

## Building and testing

The test command, which continuous integration runs:

    make ci

It runs the model and check-script tests, the sign-off command's lock,
design, bench, mutant and coverage checks, every testbench run again in
the simulator, the flow at full size through
detailed routing, fill and the GDS, the floorplan, scan, congestion, SLVT,
clock-tree, routing and slack checks, the early sign-off on the placed DEF,
the equivalence check of the routed netlist against the RTL, and the scan
shift simulation. Other targets: `make synth`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make checks`, `make picture`,
`make reset-x-sim`.

The project needs the sign-off command (`signoff`, the project's sign-off),
Python 3 with NumPy and pytest, Verilator, OpenROAD and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in
`tools/README.rst`.

## Documents

- `doc/specification.rst`: the plan of the block, its code, schedule,
  pipeline, memories and budgets.
- `doc/interface.rst`: ports, registers, status word and resets.
- `doc/design_review.rst`: review findings and what covers them.
- `doc/verification.rst`: the test plan and the testbench.
- `doc/floorplan.rst`: outline, macro rows, pins and power grid.
- `runs/`: the table of runs and a record of each run that decided
  something.
