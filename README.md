# Pilotfish-LDPC

Pilotfish-LDPC is the 50G-PON upstream burst-mode LDPC decoder of the OLT
line-card chip, one instance per PON port. It searches the receiver's LLRs
for the burst delimiter, rebuilds each codeword of one of eight profiles into
the (17664, 14592) quasi-cyclic mother code, and decodes two codewords at
once with a layered offset min-sum decoder of 128 node lanes. It is one flat
level on ASAP7 at 1.475 GHz (678 ps), with 18 SRAM macros.

![Placed block](doc/images/placed.png)

The placed block (run r10): APP and VC macros in the north row, input buffer
and check memories in the south row, rotator and lanes in the band between
them.

## Targets and results

Setup and hold figures are at placement, with ideal clocks: the clock tree is
not built yet. SRAM figures rest on the kit's typical-only macro model and are
estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 678 ps at SS, 5% OCV, 20 ps uncertainty | setup WNS +16.4 ps, TNS 0 at placement | r09, ce31282 | met at placement |
| hold | 8 ps uncertainty, at FF | WNS -14.7 ps at placement | r09, ce31282 | open: repaired after the tree |
| AXI clock | 1356 ps, synchronous to the core clock | in the same analysis | r09, ce31282 | met at placement |
| port budgets | LLR 270 ps, framer 340 ps, AXI 745 ps | constrained from the mean clock arrival | early sign-off | open: needs the built tree |
| core insertion delay | at most 380 ps | not built | | open |
| SLVT share | at most 28% of cells | 16.3% | r09, ce31282 | met at placement |
| starting utilization | 56% | 55.7% at the floorplan, 59.2% placed | r09, ce31282 | met |
| outline | rectangle, aspect 1.0 to 1.3 | 339.98 x 315.63 um, aspect 1.08 | r09, ce31282 | met, not yet frozen |
| rotator region, global route | no layer above 90% | M2 60.6%, M4 60.6% (trial route) | r09, ce31282 | met at placement |
| static IR drop | at most 2% per rail | not run | | open |
| row-group latency | at most 11 cycles | 11 cycles | core unit test | met |
| throughput | at most 2048 cycles per codeword | 1563 (`FIGURE cycles_per_codeword`) | bench run workload | met |
| size | about 80,000 cells, LANES 64 or 128 | 100,703 cells at LANES = 128 | r09, ce31282 | see below |

LANES is 128. The first full synthesis gave 99,950 cells, inside the
corrected estimate of 80,000 to 100,000 of the design review (finding R12).
A 64-lane design would halve the throughput and miss the 2048-cycle goal.

## What is closed and what is open

Closed:

- Specification, interface, review table and reference model, with the
  base-matrix generator and its tests.
- Full-size RTL of every unit, with all 18 macros, scan ports, synchronous
  resets and clock gates.
- The testbench: ten runs from the specification, bit-exact against the
  model, in the sign-off command's bench check, with mutants.
- Constraints for `func` and `shift`, the flow to a placed database at
  678 ps, and the project's own floorplan, scan, congestion, SLVT and slack
  checks.

Open:

- The base matrix is our own table of the mother code's shape, because the
  standard's shift table is not available. The ROM is generated, so the
  standard's table can replace it.
- Clock tree, routing, GDS, full sign-off in every mode, IR drop and the
  hand-off views are not built yet. The design is not signed off.
- The outline is not frozen.
- `signoff/pending` lists every known miss with its figure.

## Building and testing

The test command, which continuous integration runs:

    make ci

It runs the model and check-script tests, the sign-off command's lock,
design, bench and mutant checks, the flow at full size through placement,
the floorplan, scan, congestion, SLVT and slack checks, the early sign-off
on the placed DEF, and the equivalence check of the placed netlist against
the RTL. Other targets: `make synth`, `make floorplan`, `make place`,
`make checks`, `make picture`.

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
