r21: scan chains stitched again along the clock tree
=====================================================

Hold repair after the clock tree inserted 14,450 cells in r15, a tenth of the
placed cells. ``scripts/hold_cells.py`` follows each hold cell of a stage's
DEF to the pins it ends on and sorts the cells by class, with their power
from a sign-off power report. On r15:

======================  ===========  ===============  ==============
class                   after tree   power (TT)       final
======================  ===========  ===============  ==============
scan input              7,639        0.55 mW          11,455
scan and functional     2,547        0.05 mW          3,033
functional              2,800        0.26 mW          4,874
SRAM pin                1,686        1.19 mW          2,102
scan and SRAM           5                             5
all                     14,677       2.04 mW          21,469
======================  ===========  ===============  ==============

Scan paths held 70% of the cells. The stitch walks the flops by location
after global placement, before the tree exists, and 73% of the shift hops
went from one clock leaf to another. At the fast corner 5,846 of those hops
were under the repair's 5 ps margin, with a median launch-to-capture skew of
16 ps against a clock-to-Q of about 32 ps and a hold time of 6.6 ps. A hop
within a leaf had a median slack of 19 ps and none was under 5 ps. One
lockup latch and the clock domains played no part.

The clock tree stage now traces each chain from its input to its output and
stitches it again along the tree's leaves before hold is repaired
(``flow/scan_order.tcl``, described in the floorplan notes). On the placed
design of r15, with the stage otherwise unchanged:

=======================================  ==========  ===============
figure                                   r15         re-stitched
=======================================  ==========  ===============
hold endpoints found after the tree      8,963       3,455
hold cells inserted after the tree       14,450      6,894
cells on scan inputs                     10,191      853
hold cell power (TT, estimate)           2.04 mW     1.67 mW
setup WNS after the tree (SS)            -16.4 ps    -6.0 ps
hold WNS after the tree (FF)             +5.1 ps     +5.1 ps
setup / hold WNS, final                  +20.5 /     +7.2 /
                                         +2.4 ps     +1.4 ps
=======================================  ==========  ===============

The hold margin of the repair stays at 5 ps. The saving in power is small,
because the scan hold cells toggle little on the workload (about 72 nW each);
the SRAM pins' hold cells carry more than half of the hold cells' power. The
functional class rose from 2,800 to 4,510 cells, most on register-to-register
copies in the lanes that cross leaves the same way. A tree bounded to 20 ps
of skew was tried and was worse (8,127 cells, setup -19.3 ps, insertion delay
over 380 ps), so it was not kept.

The shift simulation passed on the netlists after the tree and at the end
(16 chains), and it failed as it should on a copy with one flop skipped. The
routed netlist was proved equal to the RTL. The lower final setup slack was
not traced; it was still met in the flow. No sign-off run was made on this
layout; r22 signs off the final grid with the re-stitch.
