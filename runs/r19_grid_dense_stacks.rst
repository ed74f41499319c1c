r19: second dense grid, 1.7 um M9 straps every 5.4 um, scan stitched along the tree
=======================================================================================

r19 ran the flow from the floorplan on RTL 2943005 with the second grid and
the second scan stitch along the clock tree's leaves (r21). Against r18 the
M9 straps are 1.7 um wide at a pitch of 5.4 um per net, the macro grid's M8
straps 0.42 um, and the SRAM stacks have four cuts a level. The rails still
took a stack under every M9 strap.

======================================  ==========  ==========
figure                                  r18         r19
======================================  ==========  ==========
setup WNS, placed                       +11.2 ps    +6.1 ps
setup WNS, after the tree               -16.8 ps    -37.2 ps
setup WNS, global route                 -6.3 ps     -32.8 ps
setup WNS, final                        -0.0 ps     -2.1 ps
hold WNS, final                         +2.6 ps     -1.5 ps
router markers, final                   26,366      124
hold cells inserted after the tree      15,460      6,674
rotator region, busiest layer           M4 60.9%    M4 62.1%
======================================  ==========  ==========

Causes
------

- The V8 markers of r18 are gone with the odd count of cuts. 124 remain, all
  V8 cut spacing at the east and west edges of the macros. Where an M9 strap
  straddles a macro's edge, the core mesh's M8 strap starts 40 nm past the
  edge, under the strap's last 50 nm, and pdngen joins that sliver with a
  one-column array 41 nm from the macro grid's array. Removing the
  one-column arrays alone left 83 markers where both arrays were wide, so
  the grid script now removes every core mesh array within 0.1 um of a macro
  edge (665 on the floorplan).
- Setup was lost before the clock tree again: the placed design had 14.7 ps
  less slack than r15's, and the global route 45 ps less. Both dense grids
  put a stack under every M9 strap, one every 5.4 to 5.6 um of rail, where
  r15 had one every 10.8 um, so we suspected the stacks. A grid with the
  stacks under every other strap removed (r20) placed with -4.2 ps, less
  slack still, and read a higher drop, so the stacks are not the cause and
  stay. Before the repair all four layouts stood within 25 ps of each other
  (-302 to -327 ps); the repair ended 25 ps apart from one grid to the next.
- Hold missed by 1.5 ps after routing. We did not trace it, since the
  layout was not kept.

The static drop of this grid, and of the same grid with five cuts a level in
the SRAM stacks, is in r20.
