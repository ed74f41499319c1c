# Pilotfish-LDPC

Pilotfish-LDPC is the 50G-PON upstream burst-mode LDPC decoder of the OLT
line-card chip, one instance per PON port. It searches the receiver's LLRs
for the burst delimiter, rebuilds each codeword of one of eight profiles into
the (17664, 14592) quasi-cyclic mother code, and decodes two codewords at
once with a layered offset min-sum decoder of 128 node lanes. It is one flat
level on ASAP7 at 1.475 GHz (678 ps), with 18 SRAM macros.

![Routed block](doc/images/routed.png)

The routed block of run r15: APP and VC macros in the north row, input
buffer and check memories in the south row, rotator and lanes in the band
between them, with the signal wiring drawn over them.

## Targets and results

The figures come from run r15 (RTL 2943005, the flow of commit 5cec949),
built again to the digit from a clean checkout, and from the sign-off run
r16 on r15's final layout. SRAM timing and power rest on the kit's
typical-only macro model and the specification's memory power figures, so
those figures are estimates. The block is one flat level, so flat timing
across a hierarchy does not apply.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock | 678 ps at SS, 5% OCV, 20 ps setup uncertainty | setup slack +16.9 ps at SS (func), +26.3 ps (shift), TNS 0 in both modes at SS, TT and FF | r16, sign-off slack | met |
| hold | 8 ps uncertainty, SS and FF | hold slack +3.2 ps at FF, +8.5 ps at SS, both modes | r16, sign-off slack | met |
| AXI clock | 1356 ps, synchronous to the core clock | in the same analysis | r16, sign-off slack | met |
| port budgets | LLR 270 ps, framer 340 ps, AXI 745 ps | port skew 23.6 ps (sign-off), functional port registers within 11.9 ps of the mean (own check) | r16, sign-off slack; r15, own clock-tree check | met |
| core insertion delay | at most 380 ps at SS | mean 306.9 ps, latest 357.6 ps | r15, own clock-tree check | met |
| clock-pin slew | sign-off limit 60 ps at TT | 32.7 ps | r16, sign-off clocks | met |
| SLVT share | at most 28% of cells | 15.2% | r15, own SLVT check | met |
| starting utilization | 56% | 55.6% at the floorplan | r15 | met |
| outline | rectangle, aspect 1.0 to 1.3 | 339.984 x 315.630 um, aspect 1.08 | frozen at RTL freeze | met, frozen |
| rotator region, global route | no layer above 90% | M4 60.3%, M2 60.2%, others lower | r15, own congestion check | met |
| routing | signals M1 to M7, power M8 and M9, no router marker | 0 markers, 0 unrouted nets | r15, own routing check; r16, sign-off routing | met |
| DRC and LVS | kit deck, no class of error beyond a stock block's | 0 DRC errors on the sampled windows, LVS passed | r16, sign-off drc and lvs | met |
| static IR drop | at most 2% per rail | 27.3% VDD, 23.6% VSS at the corner SRAMs; cells 6.2% at worst | r16, sign-off ir | open (`signoff/pending`) |
| power | workload at TT | 256.5 mW, of which 149.9 mW in the SRAMs (estimate) | r16, sign-off power | measured |
| row-group latency | at most 11 cycles | 11 cycles | core unit test | met |
| throughput | at most 2048 cycles per codeword | 1563 (`FIGURE cycles_per_codeword`) | bench run workload, r16 | met |
| size | about 80,000 cells, LANES 64 or 128 | 100,276 synthesized cells at LANES = 128 | r15 | see below |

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
  model, in the sign-off command's bench check, with mutants (the default
  draw leaves four survivors, argued equivalent or unreachable in the
  verification plan) and coverage (99.8% of lines, 99.6% of branches).
- Constraints for `func` and `shift`, and the flow at full size from
  synthesis through scan, clock tree, routing, an ECO stage, fill and the
  GDS, with the routed netlist proved equal to the RTL.
- The hand-off views: GDS, LEF, Liberty at SS, TT and FF (one corner a
  session), netlist, SPEF and SDC (`make views`).
- The project's own checks: floorplan and scan, congestion in the rotator's
  region, SLVT share, clock tree, routing, slack against the pending list,
  scan shift through all 16 chains, and a four-state reset check.

Open:

- The base matrix is our own table of the mother code's shape, because the
  standard's shift table is not available. The ROM is generated, so the
  standard's table can replace it (`signoff/pending`, base_matrix).
- The static IR drop misses 2% (27.3% at the corner SRAMs, 6.2% at the
  worst cell, run r16). The grid needs M8 over the macros, denser M8 and M9
  straps and feed points out to the block's edges (`signoff/pending`, ir).
  The SRAMs also count about 4.15 mW of Liberty power on top of the
  specification's figures, which the limits file adds to each instance, so
  the analysis carries 75 mW more than the specification states.
- The first whole sign-off run (r16) gave SIGNOFF FAIL: 26 checks passed,
  and crossings and ir failed. The crossings entry that failed is gone. The
  second whole run (r17) passed 27 checks and failed only ir, which it read
  before the IR row stood in the pending list. The design is not signed
  off.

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
the simulator, the flow at full size through detailed routing, the ECO
stage, fill and the GDS, the floorplan, scan, congestion, SLVT, clock-tree,
routing and slack checks, the early sign-off on the placed DEF, the
equivalence check of the routed netlist against the RTL, the scan shift
simulation, the four-state reset check and the hand-off views. It took 37
minutes from a clean checkout, beside a sign-off run on the same machine. Other targets: `make synth`,
`make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds`,
`make views`, `make checks`, `make picture` and `make signoff`, which runs
every check of the sign-off command on the final layout (about two hours).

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
- `doc/floorplan.rst`: outline, macro rows, pins, power grid, feed points,
  scan chains, clock tree and routing.
- `doc/integration.rst`: what the chip must provide, and the hand-off views.
- `runs/`: the table of runs and a record of each run that decided
  something.
