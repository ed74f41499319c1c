Floorplan
=========

The block is one flat level: a rectangle with the SRAM macros in a north and a
south row, and a middle band between them that holds the rotator and the node
lanes. Every macro has its pins on one vertical edge (M4), so the macros stand
in facing pairs with a pin channel between them. No macro is turned by 90
degrees. The layout scripts place every macro by query, from its master and
the pattern of its instance name, and derive all positions from the sizes
below.

Outline
-------

The outline holds the macros and the cells of the first synthesis at the
specification's starting utilization of 56%. The table gives the synthesis of
RTL ce31282, whose cells the outline holds at 55.7%.

==================================================  ===============
quantity                                            value
==================================================  ===============
12 x fakeram7_256x256 (33.25 x 84.0 um)             33,516 um2
6 x fakeram7_64x256 (33.25 x 46.8 um)               9,337 um2
cells of the synthesis (100,703 cells, LEF area)    16,924 um2
cells and macros                                    59,777 um2
core at 56%                                         106,745 um2
width (6,296 sites of 0.054 um)                     339.984 um
height (1,169 rows of 0.27 um)                      315.63 um
aspect                                              1.08
utilization at the floorplan                        55.7%
==================================================  ===============

The width is set by the north row, which needs 6 x 33.25 um of macros, three
channels of at least 35 um and two gaps of twice the halo between the lane
groups, so at least 312.5 um. We take 340 um, which leaves 44.2 um a channel,
and the height follows from the area. The die is the core: macros stand flush
with its edges, so that no row narrower than a tap's reach is left beside
them.

Rows and macros
---------------

.. code-block:: text

   north  VC A0 | ch | VC B0    VC A1 | ch | VC B1    VC A2 | ch | VC B2
          APP A0| ch | APP B0   APP A1| ch | APP B1   APP A2| ch | APP B2
   band   rotator and A/B read select, then lanes 0 ... 127 along x
   south  IB 0 | ch | IB 1   CK A0 | ch | CK B0      CK A1 | ch | CK B1   output, AXI

- North row, two tiers. Lane group k (lanes 43k and on, the bits of macro k)
  has APP A_k (MY, pins east) and APP B_k (R0, pins west) next to the band,
  and VC A_k and VC B_k above them in the same orientations. The outer macros
  are flush with the west and east edges, and the groups are 4 um apart, back
  to back.
- South row. The input buffer pair (R180, MX) is flush with the west edge by
  the LLR pins. Check memory pair k (lanes 64k to 64k + 63) stands as near
  the middle of its lanes as the pair before it allows, which puts pair 0 right
  after the input buffer and pair 1 under the middle of lanes 64 to 127. The
  east end, about 38 um wide, is left to the output formatter and the AXI
  registers.
- Band. The band between the rows is 92.8 um high. It holds the rotator next
  to the north row and the lanes below it.

Channels
--------

A north channel carries the two read buses and the shared write bus of both
the APP and the VC pair, about 1,580 signals with addresses and controls. The
vertical layers give 27.8 (M3), 20.8 (M5) and 15.6 (M7) tracks per um, 64.2 in
all. We count on 70% of them, since the power stacks, pin access and the
router's derating take the rest, so a channel needs 1,580 / (64.2 x 0.7) =
35 um. The outline gives 44.2 um.

A south channel carries four 256-bit buses (the input buffer: two reads and
two writes) and about 20 controls: 1,044 / 45 = 23 um, rounded up to 24 um for
every south pair.

Keep-outs and taps
------------------

- Rows are cut 2 um from every macro, so no cell lies within 2 um of one.
- Row pieces under 14 um beside a macro are dropped, because they would get
  no tap.
- Taps stand every 25 um along each row, inside the kit's 30 um reach.

Pins
----

=====================================================  ======  ======  =====================
ports                                                  edge    layer   place
=====================================================  ======  ======  =====================
``llr_*``                                              west    M4      within the band
``out_*``                                              east    M4      within the band
``s_axi_*``                                            south   M5      east of the check pairs
``clk``, ``axi_clk``                                   north   M5      middle, within 1 um
``rst_n``, ``axi_rst_n``, ``scan_*``                   north   M5      middle channel
=====================================================  ======  ======  =====================

The table gives each group's edge. Every pin is placed at its own position
from the committed pin list (``flow/pins.tsv``), which holds the order and
positions of release 1.1 that the top level was given, and the floorplan
check fails on any difference between the layout and the list.

Signals route on M2 to M7 and clocks on M4 to M7.

Power grid
----------

The grid is sized for the workload power at the typical corner, which the
sign-off power check gives for the routed netlist on the workload test. The
SRAMs count at their Liberty power plus the specification's memory figure
(0.85 mW for a 256x256, none for a 64x256, whose Liberty power is already
above its 2.5 mW figure; the limits first gave the 64x256 a figure of 0.0,
which the power setting does not take, and now leave it out). The figures below are those of run r16's power
report with the SRAMs so counted.

===========================  ========  ========  ==================
region                       power     current   density
===========================  ========  ========  ==================
band (y 84 to 181 um)        56.7 mW   81.0 mA   1.7 W/mm2
north row, cells             40.2 mW   57.4 mA   2.0 W/mm2 of cells
south row, cells             9.7 mW    13.9 mA
12 x fakeram7_256x256        5.0 mW    7.1 mA    each
6 x fakeram7_64x256          4.2 mW    6.0 mA    each
block                        191.7 mW  274 mA    1.8 W/mm2
===========================  ========  ========  ==================

The specification allows 2% of 0.7 V, 14 mV, on each rail. We split it into
four shares and size each part of the grid for its share with the kit's sheet
and cut resistances (M1 1.27, M2 0.83, M7 to M9 0.40 ohm a square; V1 to V3
17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut).

- Spread through M8 and M9 from the bumps, 9 mV. Each rail has 18 bumps,
  15.2 mA each, on a 45 degree lattice of 70.7 um. A sheet of resistance R
  fed at a pad of radius r0 and drawn on evenly out to the radius of its
  share, a = 70.7 um / sqrt(pi) = 40 um, drops I R / (2 pi) (ln(a / r0) -
  0.5). With r0 = 6 um that is 4.8 mV at 1.4 ohm a square. The block's edges
  lie 33 to 45 um beyond the outer bumps, and the north-west corner is 95 um
  from the nearest VDD bump (the north-east one from the nearest VSS bump),
  so the corners need about twice that. The old grid (2.7 ohm a square each
  way) read 43.7 mV at the worst cell at 257 mW (run r16), 33 mV at today's
  power, which is the scale that the new sheet must cut by half.
- Stacks from the rails to M9, 2 mV. A single-cut stack from M2 to M9 is
  80.7 ohm. Each rail serves 0.54 um of row, 1.6 uA/um at 2 W/mm2, so with a
  stack every 5.4 um it carries 9 uA and drops 0.7 mV, 1 mV at 3 W/mm2.
- Rails between stacks, 1 mV. M1 and M2 rails in parallel are 28 ohm/um, so
  5.4 um of rail drops J L^2 r / 8 = 0.2 mV.
- SRAM connection, 2 mV. A macro's 7.1 mA enters over its 110 M4 stripes of
  each net. With stacks at every crossing of a stripe with an M9 strap of its
  net (six straps over a macro), 660 stacks of two cuts a level, 23 ohm
  each, share it, and the stacks drop 0.3 mV. The spread above the macros in M8 and M9 is the
  larger part, and it counts in the first share.

The flow's drop analysis of the release layout (run r23, ``make ir`` on the
sign-off power report, 193.7 mW) splits the drop by taking layers as
lossless: the stack layers (V2 to V7, M3 to M7) and then the rails (M1, V1,
M2) as well. What is left is the spread through M8 and M9. The worst cell
moves between the three analyses, so its shares are approximate.

==================================  ========  ===============  ===============
share                               planned   median cell      worst cell
==================================  ========  ===============  ===============
spread through M8 and M9            9 mV      0.7 mV           10.2 mV
rails                               1 mV      3.6 mV           1.8 mV
stacks, SRAM connection             2 + 2 mV  1.4 mV           3.5 mV
all (VDD)                           14 mV     5.7 mV           15.5 mV
==================================  ========  ===============  ===============

The worst SRAM (the north-west 64x256 on VDD) reads 29.9 mV, 19.6 mV with
the stack layers lossless. Two findings differ from the derivation. The
mesh spreads the current better than the sheet estimate, and the rails and
stacks, planned at 3 mV, carry most of the median cell's drop. The corner
SRAMs, 95 um from their rail's nearest bump, stay above 2% with any of the
three grids that we built (run r20), and the worst cells sit at 2.2% and
2.4%. The feed offset and the joined macro edges of release 1.1 (section
Feed offset) took both below 2%.

From those shares:

===========  =================================================================
layer        use
===========  =================================================================
M1, M2       rails along the rows, 18 nm, M1 and M2 joined by V1 along them
M8 (core)    straps 0.4 um wide, every 1.62 um per net, on a rail of their net
M8 (macros)  straps 0.42 um wide, every 2.304 um per net, on an M4 stripe of
             their net
M9           straps 1.7 um wide, 1.0 um apart, every 5.4 um per net; the
             block's supply pins
===========  =================================================================

- M9 straps of 1.7 um at the deck's 1.0 um spacing for wide metal fill 31% of
  the layer for each net, 1.27 ohm a square. The width also gives the V8
  arrays an odd count of cuts across the strap (below).
- An M8 strap lies on a rail of its own net (VSS rails on even multiples of
  the row height, VDD on odd ones), so the other net's stacks pass 0.27 um
  away from it. That bounds its width to 0.4 um; at a pitch of 1.62 um per
  net it fills 25% of the layer, 1.6 ohm a square.
- Over the macros the rails are absent and the M4 stripes take their place.
  An M8 strap sits on every third stripe of its net, so that the other net's
  stacks pass between. It is 0.42 um wide, so that its V8 array has three
  rows whose middle one meets the stacks' cuts, which gives 18% of the
  layer, 2.2 ohm a square. A
  mirrored macro (R180, MX) has its stripes 0.192 um higher in its frame than
  an upright one, so each orientation has its own macro grid.
- The rails join every M9 strap of their net through single-cut stacks, one
  every 5.4 um of rail, which leave most of the M3 to M7 tracks to signals.
  With the stacks under every other strap removed, one every 10.8 um as in
  r15, the drop analysis read 3.4% at the worst cell against 2.1%, and the
  placed design had no more slack (run r20), so every strap keeps its stacks.
- The macros' M4 stripes join every M9 strap of their net that crosses them,
  with two cuts a level at a cut pitch of 0.34 by 0.08 um. Two are as many
  as the deck allows: with four the stack's M7 pad was 1.1 um across, where
  the deck allows 0.64 um on M7 (255 markers in the sign-off DRC of run r22).
  With five the drop analysis also read 13.9% at a south SRAM on VDD, against
  4.2% with four (run r20); we have not found why.
  pdngen's default array put the two V6 cuts 34 nm apart, where the deck
  wants 45 nm (231 markers in the sign-off DRC of run r14). pdngen drops the
  stacks that would touch a macro's signal pins at its pin edge.
- M8 to M9 vias stand at a cut pitch of 0.13 um, which the deck's V8 spacing
  needs. With it each array has an odd count of cuts a side, so that the
  single V8 cut of a rail's stack at the same crossing coincides with one of
  the array's cuts. At 0.114 um it stood 17 nm from two of them, and the
  router's check marked 8,206 cut spacing faults (run r11); M9 straps of
  1.8 um, with 14 cuts across, gave 26,352 (run r18).
- Where an M9 strap straddles a macro's east or west edge, the core mesh's
  M8 strap ends 40 nm short of the edge and the macro grid's starts at it,
  and pdngen joins both to the strap with V8 arrays. Where the two arrays
  face each other their cuts stand 41 nm apart (124 router markers in run
  r19). Up to release 1.0 the grid script removed every core mesh array
  within 0.1 um of a macro edge (665 of them), which left the macro grids
  and the pin channels joined to the core mesh only in the band (section
  Feed offset). Since release 1.1 it removes only the arrays that a macro
  grid's array faces within 0.1 um in y (269) and keeps the other 396,
  whose cuts stand at least 0.1 um from the macro grid's, against the deck's
  V8 spacing of 0.057 um. Each removed array's M8 strap stays joined at its
  next M9 strap.
- The M8 straps over the west and east macros end on the die's edge, where
  pdngen also makes pins of them. Only the M9 pins are kept, because the chip
  feeds the block through M9.

Feed points
-----------

The chip feeds the block from a checkerboard of supply bumps at a 50 um pitch,
with 16 um pads. Each pad feeds the M9 straps of its own net that lie wholly
under it and inside the die, at points 4 um apart along the strap, so a pad
over the die's edge feeds the part of it that lies over the die. Where the
lattice falls in the block's frame is the block's placement requirement
(section Feed offset): since release 1.1 a VDD bump's centre lies at (29.6,
10.0) um, which gives 348 VDD and 313 VSS feed points. Up to release 1.0
the plan took only the 36 bumps whose pads lie wholly inside the die,
centred (a VDD bump at (44.99, 32.82) um), 225 feed points a rail.
``scripts/feed_points.py`` writes them into the sign-off configuration
(``signoff/pilotfish_ldpc.feeds.toml``) from the die size, the bump plan,
the strap pitch and the offset.

Feed offset
-----------

The first plan centred the lattice, so the block's edges lay 33 to 45 um
beyond its outer bumps and the north-west corner 95 um from the nearest VDD
bump. Sign-off judged that plan in run r29: 4.25% (VDD) and 4.27% (VSS) at
the north corner SRAMs, 2.16% and 2.31% at the worst cell; the flow's
analysis (``make ir``) agreed within 0.05 points. The offset of the lattice
is the chip's to honour and the block's to choose, so it was derived from
the drop's shares, as the grid was.

Spread. ``scripts/feed_plan.py`` takes each rail's M8 and M9 as one sheet
(M9 north-south at 1.27 ohm a square, M8 east-west at 1.62 over the core and
2.20 over the macros), draws each instance's workload current where it
stands, each SRAM's evenly over its outline, holds the sheet at the feed
points of an offset and solves it on a 1 um grid. Over the 200 offsets of
one period at a 5 um step, the best offsets leave 6.2 mV of spread at the
worst cell and 5.4 mV at the worst SRAM, against 9.3 and 12.4 mV at the
first plan. That would leave 7.8 mV of the 14 mV for the rails and stacks,
which r23's shares (section Power grid) put at 5.3 mV at the worst cell.

The analysis did not follow the plan. ``make ir`` at two of the planned best
offsets, (65, 20) and (20, 10), on the release layout, took the corner SRAMs
to under 1.9% but put the pin channels of the south row at 3.0 to 3.2% (VDD)
and 3.4% (VSS), at their south ends. The cause is in the grid: with every
core mesh array at a macro edge removed, a macro column (the APP and VC
SRAMs of a lane group, or an input-buffer or check SRAM) and each pin
channel between two columns meet the rest of the grid only through the band,
where their M9 straps cross the band's M8. A column or channel without a pad
of a rail over it draws that rail's current down its M9 straps from the
band, up to 84 um in a south channel of 24 um and 135 um in a north column.
With the sheet cut at the macro edges, the plan read 11.5 to 18.1 mV at the
channels for those offsets and found no offset whose worst node stays under
16 mV: on this grid no offset puts a pad of each rail over every column and
channel, because the south channels (24 um wide) and the macro columns (33
um) want the lattice at different places within its period.

The grid change follows: keep the core mesh arrays at the macro edges
wherever no macro-grid array faces them (section Power grid), which joins a
column to its channels wherever an M9 strap of the net straddles the edge. A
strap straddles an edge for one net at most, and at some edges for neither,
so some columns stay apart: the VC and APP column of lane group 0 on VDD at
its east edge, the input-buffer pin channel on VDD, and the VC B1 column (x
192.07 to 225.32 um) on both rails. The offset then has to put a VDD pad
over that channel's first strap (x = 36.45 um), which needs the lattice's x
at 29.3 um or more within the period, and a VSS pad over the VC B1 column's
last VSS strap (x = 222.75 um), which needs 29.9 um or less. The offsets in
that window read 1.82% at most; y matters much less.

Planned against analysed, on each rail's worst node (spread share from the
plan; total from ``make ir`` with the workload power of r29):

==========================  =======================  ===========================================
offset (VDD bump), grid     plan, spread (mV)        ``make ir``, worst node
==========================  =======================  ===========================================
(44.99, 32.82), first       16.3 cell, 26.4 SRAM     4.27% NW SRAM (VDD), 4.28% NE SRAM (VSS)
(65, 20), first             18.1 cell, 10.9 SRAM     3.36% south channel cell (VSS)
(65, 20), joined            6.2 cell, 5.4 SRAM       2.62% VC B0 SRAM (VDD)
(27, 10), joined            --                       2.42% input-buffer channel cell (VDD)
(31, 10), joined            --                       2.69% VC B1 SRAM (VSS)
(29.6, 10), first           --                       3.18% south channel cell (VDD)
(29.6, 10), joined          --                       1.82% (VDD), 1.81% (VSS), cells
==========================  =======================  ===========================================

The plan's sheet gives the spread well where the grid is continuous (9.3 mV
planned and 10.2 mV analysed at r23's worst cell) but not where straps of
one net end at a macro edge, which the sheet cannot see. The offsets were
therefore judged by ``make ir``, in the window that the strap positions
give. The chosen offset puts a VDD bump's centre at (29.6, 10.0) um in the
block's frame (R0), in the middle of the 0.6 um window in x; at y from 5 to
20 um the analysis reads 1.82 to 1.84%. The drop at other offsets, which the
integration notes give, is the cost of a placement off the lattice. Sign-off
judged the chosen offset on the release 1.1 layout in run r30: 1.82% on VDD
(12.7 mV) and 1.83% on VSS (12.8 mV), both in the pin channel between check
memories A1 and B1 at the south edge, with the worst SRAMs at 1.17% (VDD, VC
B0) and 1.40% (VSS, VC B1); the flow's analysis read the same to 0.1 mV.
``doc/images/drop_map.png`` is the drop map of that sign-off analysis,
written by ``scripts/ir_summary.py`` from the command's
``ir/NET.voltage.csv``: VDD left, VSS right, the worst drop in each 2 um
square, dark blue for none (and the macros, which have no cell pins), olive
at 1%, red at 2% and white above.

The foot of each check pair's channel is the grid's weakest place for the
cells, because it is joined to the rest of the grid only through the
channel's own straps. The mended RTL put about 16% more cells into the
channel between check memories A1 and B1 (5,010 against 4,313), 1,505 of
them in its lowest 20 um, and sign-off read 2.13% (VDD) and 2.07% (VSS)
there (run r34). The floorplan therefore lays a soft placement blockage over
the lowest 20 um of both check pairs' channels, which keeps the global
placer out of it; the detailed placer may still put a cell there. In run
r35, 140 cells stand in that foot, and ``make ir`` on r35's sign-off power
report reads 1.83% (VDD, 12.8 mV, a clock buffer in the band) and 1.55%
(VSS, 10.9 mV, in the VC row) at the worst nodes.

Scan chains
-----------

- Every flop becomes a scan flop of its size and edge after the floorplan.
  The scan flops have QN only, so each chain inverts at every stage.
- After global placement, the flops of each clock domain are cut into upright
  stripes of equal count, walked from the north edge down and back up. The
  domains follow each other, largest first, and the walk is cut into 16
  chains of equal length, which start and end near the scan pins in the middle
  of the north edge.
- Where a chain passes from one domain to the next, a lockup latch (DLLx1)
  clocked by the launching domain carries the data half a cycle late.
- No chain ends on a reset synchroniser's first stage.
- Once the clock tree stands, and before hold is repaired, each chain is
  stitched again along the tree. It keeps its flops, ports and lockup latch.
  The flops of one leaf follow each other, the leaves below one tree node are
  taken together in the order in which the walk first reached them, and
  within a leaf each flop is followed by the nearest one left. A
  synchroniser's second stage stays behind its first, and a chain ends its
  first domain on the leaf of its lockup latch.
- The order of every chain is written to ``reports/scan_chains.txt`` in the
  build folder, by the stitch and again by the clock tree stage.

The walk by location does not know the tree, and in run r15 73% of the shift
hops went from one leaf to another. The tree builder spends skew on timing,
so at the fast corner the capture leaf of such a hop often came later than
the launch leaf by more than the flop's clock-to-Q (median 33 ps) covers over
the hold time (6.6 ps), the 8 ps of uncertainty and the repair's 5 ps of
margin. A hop within one leaf had a median hold slack of 19 ps, and none had
less than 5 ps. The second stitch gave these figures on the placed design of
r15, with the clock tree stage otherwise unchanged:

=================================================  ==========  ===============
figure                                             stitch      along the tree
=================================================  ==========  ===============
shift hops between leaves                          23,708      4,031
shift hops under 5 ps of hold slack (fast)         5,846       528
hold endpoints found by the hold repair            8,963       3,455
hold cells inserted by the hold repair             14,450      6,894
hold cells new at the stage                        14,677      7,093
of these, cells ending on scan inputs              10,191      853
hold cell power at the typical corner (estimate)   2.04 mW     1.67 mW
length of the shift hops                           94.9 mm     114.4 mm
setup WNS at the slow corner                       -16.4 ps    -6.0 ps
hold WNS at the fast corner                        5.1 ps      5.1 ps
=================================================  ==========  ===============

The setup repair of the stage inserts a few hold cells of its own, which the
count of new cells includes. Cells that end on scan inputs include those
shared with a functional pin of the same net. The power of the first column
is that of the same cells in r15's sign-off power run on the workload, and the
second applies each class's mean power per cell to the new counts. The longer hops add no power
on that workload, because the flops whose hops grew are among the quieter
ones. The lengths are Manhattan distances between consecutive chain
elements.

Clock tree
----------

Both clocks enter at the middle of the north edge, in the channel of the
middle lane group. Most registers stand in the band, so each clock runs down
that channel to a trunk buffer (BUFx24) at the top of the band, 3 um below
the APP row, and its tree spreads from there. The tree builder puts the root
buffer (BUFx16f) at the pin and repeats the trunk at most every 150 um.

- Clock wires are estimated with M5's resistance, since the platform's
  default is that of M2 and M3, and clocks route on M4 to M7.
- The tree uses LVT buffers alone (BUFx4, BUFx6f, BUFx8 and BUFx12f). Leaves
  aim at a slew of 45 ps at the slow corner, so that the typical corner stays
  well inside the 60 ps that sign-off allows on ASAP7.
- The 510 clock gates (503 on ``clk``, 7 on ``axi_clk``) are sinks of the
  tree, and their branches are balanced against the ungated leaves.
- The SRAMs' clock pins are taken off the clock net before the tree is
  built, because the tree builder would give them a tree of their own far
  ahead of the registers. Afterwards each SRAM gets a BUFx6f beside its clock
  pin, fed from the net two levels above the nearest ungated leaf. The SRAMs
  then take their clock a little before the registers around them, which
  helps their read paths and the 50 ps of hold that their inputs need.
- ``axi_clk`` shares the trunk, but its tree of 211 sinks has fewer levels.
  Delay buffers (BUFx4) go ahead of its trunk buffer until its mean arrival
  at the slow corner is within 10 ps of the core tree's. Two were needed.
- Once the tree stands, the constraints are read again, because the port
  budgets count from the mean arrival at the registers. Setup is then
  repaired at the slow corner and hold at the fast one, with 5 ps of margin.

The figures of run r12 on the routed and extracted design:

==============================================  ==================  ============
figure                                          result              limit
==============================================  ==================  ============
latest arrival of ``clk`` at the slow corner    344.7 ps            380 ps
mean arrival of ``clk``, slow and fast          295.8 ps, 185.7 ps
``clk`` registers, earliest to latest (slow)    261.1 to 344.7 ps
SRAM clock pins from the register mean (slow)   -11.9 to +7.8 ps
``axi_clk`` mean from ``clk`` mean              -2.1 ps, +2.0 ps    30 ps
port registers from their clock's mean          at most 16.1 ps     30 ps
slowest clock edge at a register (slow)         47.2 ps
slowest clock edge, typical corner (sign-off)   32.1 ps             60 ps
clock buffers and delay cells                   2,101
==============================================  ==================  ============

Routing
-------

- Global routing must close without overflow, since the stage fails on it.
  Setup and hold are repaired on the global routes before detailed routing
  starts.
- Signals route on M2 to M7. M8 and M9 carry only the supply mesh.
- The kit's technology LEF gives no antenna rules and the library has no
  diode. The antenna check still runs after detailed routing, and any fault
  it finds is cured with metal bridges.
- The ECO stage (``flow/eco.tcl``) repairs the routed design on extracted
  wires. The queue counters of the output stage (``u_output.queue_used``)
  take ``out_status_ready`` through a long path against the framer's
  340 ps budget (14 cells in run r19, 9 in r34) and missed setup by 4.1 ps
  in the sign-off timer (2.1 ps in the router's) after routing in run r19. Their clock pins get a BUFx4f of their
  own, which took them from 6 ps to 29 ps after the mean arrival in run r22,
  inside the 30 ps that the clock check allows a port's registers (a BUFx2
  took them to 33 ps). Setup is then repaired with 8 ps of margin, since the
  sign-off timer read the routed design up to 4 ps worse than the router's,
  and hold with 1 ps. Every net whose pins changed or whose cells moved is
  routed again (1,058 nets in run r23, where the counters ended 25.3 ps
  after the mean).
- The scan order follows the tree, so the first flop of a chain, which
  takes its ``scan_in`` port, and the last, which drives its ``scan_out``
  port, sit on whichever leaves the order reaches first and last. In run
  r38 that put the last flop of chain 12 37.5 ps after the mean arrival in
  the sign-off timer, beyond its 33.9 ps for port registers, and in run r40
  the first flops of chains 2 and 3 stood 33.7 and 33.5 ps after it in the
  project's clock check, beyond its 30 ps. The ECO stage therefore connects
  the clock pin of any scan port's flop that arrives more than 25 ps after
  the mean to the net above its leaf buffer, one buffer earlier, where a
  buffer drives the leaf. The flop keeps its place in the chain.
- The reset pins are timed as shift inputs in shift mode with a hold budget
  of 0, which the functional constraints that the repair reads do not
  check. The ECO stage puts three BUFx2 (about 50 ps at SS) ahead of the D
  pin of the core reset synchronizer's first stage, which sits on a late
  leaf of the tree and missed that hold by 26.7 ps at SS in run r35.
- The final stage fills every gap in the rows with filler cells of the
  flavour beside it, and runs the router's design rule check and the antenna
  check once more.
- The GDS is streamed from the final DEF with KLayout and the platform's
  layer map, with the cells' layouts from the platform's libraries. The SRAMs
  have no layout and keep their LEF view. The block's pin shapes are copied
  from the pin datatype (251) to the drawing datatype of their metal, so that
  the metal of each pin is drawn.

Checks
------

``scripts/check_floorplan.py`` holds the placed DEF and the flow's settings to
these rules: starting utilization within 2 points of 56% and at most 70%
after repair, no cell within 2 um of a macro, pin edges and the clock pins at
the middle of the north edge, upright macros in facing pairs, straps on M8 and
M9 only, and 16 balanced chains with lockups at every change of domain.
``scripts/check_congestion.py`` reads the router's gcell map from a trial
global route of the placed design and fails where a layer is used above 90% in
the rotator's region. ``scripts/check_slvt.py`` fails where SLVT cells pass
28% of the cells.
``scripts/check_clock_tree.py`` reads the clock arrivals that
``flow/clock_report.tcl`` writes for a stage. It fails where any sink of
``clk``, SRAMs included, takes its clock later than the specification's
380 ps at the slow corner, where a register on a port's path stands more than
30 ps from the mean arrival of its clock at either corner, and where the mean
arrival of ``axi_clk`` is more than 30 ps from that of ``clk``. Sign-off's own
latency figure counts registers alone.
