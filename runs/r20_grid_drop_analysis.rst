r20: static drop of each grid in the flow's own analysis
========================================================

Each grid was laid by ``make regrid`` on the routed layout of r15, so that
every instance of r16's sign-off power report is present, and analysed by
``make ir`` at the 36 pads of the bump plan with that report's workload power
(the SRAMs at Liberty power plus the specification's memory figure, 191.7 mW
in all). The solver and the resistances are those of the sign-off analysis;
fill, taps and decaps, which draw no current, are left out. The drop of an
SRAM is that of its supply pin as the solver reports it, at the macro's
centre.

============================  ===============  ===============  ===============  ===============
grid                          VDD worst SRAM   VDD worst cell   VSS worst SRAM   VSS worst cell
============================  ===============  ===============  ===============  ===============
r15 (M9 1.6 um every 10.8)    116.0 mV 16.6%   30.6 mV 4.37%    102.4 mV 14.6%   61.8 mV 8.83%
r18 (M9 1.8 um every 5.6)     76.7 mV 11.0%    13.8 mV 1.97%    30.5 mV 4.36%    17.0 mV 2.42%
r19 (M9 1.7 um every 5.4)     29.2 mV 4.17%    14.8 mV 2.12%    29.4 mV 4.19%    13.6 mV 1.94%
r19, five cuts in SRAM stacks 97.4 mV 13.9%    29.5 mV 4.21%    28.4 mV 4.05%    13.8 mV 1.98%
r19, rail stacks every 10.8   29.3 mV 4.19%    23.5 mV 3.35%    29.5 mV 4.21%    21.2 mV 3.03%
============================  ===============  ===============  ===============  ===============

The median cell dropped 11.6 and 12.7 mV on r15's grid and 4.7 and 5.0 mV
on r19's (VDD and VSS). The r19 grid, with the sliver arrays at the macro
edges removed, is the one built since.

- The dense M8 and M9 mesh took the cells from 4.4% and 8.8% to about 2%.
  The worst cells now sit at the north edge and at the corners of the north
  row, between the SRAM pairs, where the bumps of their rail are farthest.
- The corner SRAMs of the north row stay at 4.2%: the north-west one on VDD
  and the north-east one on VSS, each 95 um from the nearest bump of its
  rail. Over the macros M8 fills only 18% of the layer, because its straps
  must leave room for the other net's SRAM stacks, so the current from the
  band reaches those corners mostly through M9.
- r18's grid put the check memories of the south row at 11% on VDD. So did
  r19's grid with five cuts a level in the SRAM stacks (13.9% at
  ``u_core.u_check.u_bank_b_0``), while with four cuts that SRAM is not
  among the worst. We have not found why the fifth cut has that effect in
  the solver; the grid keeps four.
- Taking the rail stacks under every other M9 strap away, one every 10.8 um
  of rail as in r15, raised the worst cell from 2.1% to 3.4%, as the
  derivation's estimate for the stacks and rails (3 mV together) predicted
  in the median but not at the worst cell. Its layout also placed with less
  slack (-4.2 ps after the placement repair against +6.1 ps), so the stacks
  stay under every strap.

Three grids have missed 2% at the corner SRAMs, and the cells sit near 2%.
The IR row stays in the pending list with these figures until the sign-off
run (r22) gives its own.
