r11 and r12: clock tree and first routes
========================================

Both runs take RTL ce31282 through the placement scripts of r09 to a
routed design, with the clock tree of the floorplan notes. r12 goes on to
fill and the GDS. Slacks are at the slow corner (SS) and hold at the fast one
(FF), with propagated clocks.

Clock tree
----------

The tree builder's first tree, without a trunk buffer and with leaves at its
own slew aim of 32.6 ps, reached 322 to 341 ps at the slow corner before
derates, with ten levels. The SRAMs, hung on the leaves' own nets, took
their clock up to 390 ps, past the specification's 380 ps. The AXI tree
took its clock 69 ps before the core tree. Three changes followed:

- a trunk buffer at the top of the band, where the trunk leaves the middle
  channel (at the band's middle the tree came out 16 ps later),
- leaves at 45 ps, which took one level out,
- each SRAM on a buffer of its own, fed two levels above the nearest leaf,
  and two delay buffers ahead of the AXI trunk.

The tree's worst paths before repair were the framer's ready inputs into the
beat clock gate (-188.8 ps), because a gate takes its clock one branch higher
than the registers behind it. Setup repair mended them. Hold repair after the
tree added 13,654 cells, most of them on the scan paths, which the layout
times in shift, and at the SRAMs' write pins.

r11: router faults on the supply mesh
-------------------------------------

Global routing closed without overflow, and the detailed route ended with no
fault of its own. The router's last full check then marked 8,206 cut spacing
faults, all on V8 under the M9 straps::

   Violations left: 8206 Cut Spacing on V8.
     2 at ( 2.66 86.92 ) - ( 2.74 86.96 ): pins or wires hemmed in by obstructions or supply wires

Each M8 strap lies on a rail of its own net, where the core grid's single-cut
stack from the rail meets the M9 strap. The mesh's V8 array at the same
crossing had an even count of cuts a side at a pitch of 0.114 um, so the
stack's cut stood in the middle, 17 nm from two of the array's. At a pitch of
0.13 um each array has an odd count, the stack's cut coincides with one of
them, and the check on the placed grid finds no V8 fault.

r11 also showed that the router's extraction reaches the timer only through a
SPEF: the routed stage first read +64.7 ps of setup slack and -23.9 ps of
hold with no wire on any net, and an insertion delay of 219 ps. The stages
now write the extraction as a SPEF and read it for each corner. Timed so, the
r11 database had +17.2 ps of setup slack and +1.3 ps of hold.

r12: to GDS
-----------

=================================  ============  ============  ============  ============
figure                             placed        clock tree    global route  routed, final
=================================  ============  ============  ============  ============
setup WNS, TNS                     +19.5, 0 ps   +7.1, 0 ps    +15.6, 0 ps   +17.2, 0 ps
hold WNS                           -9.5 ps       +5.1 ps       +6.3 ps       +1.3 ps
cells                              111,716       127,863       132,806       132,806
SLVT                               17.6%         12.9%         10.6%         10.6%
design area                        63,492 um2    64,813 um2    65,238 um2    65,238 um2
=================================  ============  ============  ============  ============

Timing at the placed, tree and global route stages rests on estimated wires,
and at the routed stage on extracted ones. SRAM timing rests on the kit's
typical-only model, so every figure here is an estimate. The repairs swap
cells back to LVT where slack allows, so the SLVT share falls.

The closest setup ends are the scheduler's write slot into the lanes' clean
flags (``u_core.u_scheduler.write_slot[4]`` to ``gen_lane[74]...flag``,
+17.2 ps). The closest hold ends are the lanes' check records into the check
memory (+1.35 ps at ``u_check.u_bank_b_1``) and the APP write data (+4.4 ps).

Global routing ended with no overflow on any layer. In the rotator's region
the busiest layers were M2 at 62.1% and M4 at 61.8% (M3 49.4%, M5 23.9%, M6
48.2%, M7 28.3%). The detailed route used 1,714 mm of wire and 1.39 million
vias, and the final design rule check and the antenna check found nothing.
The GDS holds the cells' layouts, and the SRAMs' LEF views.

The clock report of the final stage (``make check-clock CLOCK_STAGE=final``):

- latest arrival of ``clk`` 344.7 ps at the slow corner (limit 380 ps), mean
  295.8 ps, registers from 261.1 to 344.7 ps with derates,
- SRAM clock pins from 11.9 ps before to 7.8 ps after the register mean,
- ``axi_clk`` 2.1 ps before ``clk`` at the slow corner, 2.0 ps after at the
  fast one,
- port registers at most 16.1 ps from their clock's mean (scan ports), 15.1
  ps for the LLR input, 10.9 ps for the framer and 8.1 ps for AXI.

The routed netlist was proved equal to the RTL as in r10.

Sign-off timing
---------------

The sign-off command's slack, electrical and clocks checks ran on r12's final
DEF and netlist, from a copy of the configuration that names them. All three
passed (the run took 63 minutes, most of it in the clocks check)::

   PASS  electrical   13 of 13 items passed, 2338 s
   PASS  slack        36 of 36 items passed, 2341 s
           note: paths that touch fakeram7_256x256, fakeram7_64x256 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed, 3793 s
   figures: period_ns=0.678 setup_slack_ns=0.022713 hold_slack_ns=0.003397

==========================================  =========  =========  =========
figure (functional mode)                    SS         TT         FF
==========================================  =========  =========  =========
setup slack                                 +22.7 ps   +112.0 ps  +153.0 ps
hold slack                                  +14.6 ps   +9.7 ps    +3.4 ps
mean arrival, ``clk``                       302.8 ps   231.9 ps   191.6 ps
mean arrival, ``axi_clk``                   298.8 ps   231.2 ps   192.3 ps
==========================================  =========  =========  =========

Its clock skew figure was 39.0 ps, its port skew 17.1 ps and the slowest
clock edge at the typical corner 32.1 ps (60 ps allowed). The flow's own
slacks at the routed stage came within 6 ps of these (+17.2 ps setup, +1.3
ps hold).

Not checked
-----------

IR drop, DRC and LVS of the GDS, and the power of the workload were not run.
