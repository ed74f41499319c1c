r18: first dense grid, 1.8 um M9 straps every 5.6 um
====================================================

r18 ran the flow from the floorplan to the GDS on RTL 2943005 with the first
grid that the floorplan notes derive for 2%: M9 straps of 1.8 um at 1.0 um
spacing (each net every 5.6 um), the M8 mesh at 0.4 um every 1.62 um per
net, M8 over the SRAMs (0.5 um on every third stripe of its net) and stacks
from the SRAM stripes to every M9 strap with all the cuts the crossing holds.
The rails took a stack under every M9 strap of their net. Synthesis and the
clock tree stage were those of r15.

======================================  ==========  ==========
figure                                  r15         r18
======================================  ==========  ==========
setup WNS, placed / global route        +20.8 /     +11.2 /
                                        +12.0 ps    -6.3 ps
setup WNS, final                        +20.5 ps    -0.0 ps
hold WNS, final                         +2.4 ps     +2.6 ps
router markers, final                   0           26,366
hold cells inserted after the tree      14,450      15,460
rotator region, busiest layer           M4 60.3%    M4 60.9%
======================================  ==========  ==========

Causes
------

- 26,352 of the markers are V8 cut spacing at the centre of every M9 strap.
  A 1.8 um strap takes 14 cuts across at the 0.13 um pitch, an even count, so
  the single V8 cut of a rail's stack falls between two cuts of the M8 mesh's
  array. The next grid uses 1.7 um straps, with 13 cuts.
- The other 14 markers are M8 spacing and step faults where the core mesh's
  straps meet the macro grid's at the north row's lower edge. The 0.5 um
  macro straps need 0.5 um of spacing on a long run; the next grid makes them
  0.42 um, under the width at which the wide spacing applies.
- Setup fell by 20 ps. The placed design already lost 9.6 ps, before the
  clock tree and routing. We took the stacks under every strap, one every
  5.6 um of rail and twice those of r15, for the cause; r19 and r20 showed
  that they are not.

The static drop of this grid is in r20.
