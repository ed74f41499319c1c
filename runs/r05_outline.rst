r05 to r09: outline and first placements
========================================

The outline comes from the first synthesis of the full RTL at 56%
utilization. r05 had 105,342 cells and a first height of 311.58 um, which gave
56.7% by the cells' LEF area. The height went to 315.63 um (1,169 rows) from
r06 on, and the later RTL edits kept the utilization at the floorplan between
55.6% and 55.9%. The width stays 339.984 um, which leaves north channels of
44.2 um (35 um needed). From r07 on the second check memory pair stands under
the middle of lanes 64 to 127 instead of next to the first.

Slacks are after setup repair at the slow corner (SS) and hold at the fast
corner (FF), with ideal clocks: the tree is not built yet. Scan flops, clock
gates, 5% derates and 20 ps of setup uncertainty are in.

r09 (RTL ce31282)
-----------------

r09 differs from r08 only in the chain order: each reset synchroniser's second
stage now follows its first, so that the first stage's output feeds the second
stage alone.

=====================================  =================
figure                                 value
=====================================  =================
synthesized cells, registers           100,703, 32,350
utilization at the floorplan, placed   55.7%, 59.2%
setup WNS, TNS at SS                   +16.4 ps, 0 ps
hold WNS at FF                         -14.7 ps
SLVT                                   16.3% of 113,105 cells
scan chains                            16 of 2,020 to 2,022 flops, one lockup latch
trial global route                     no overflow
rotator region, busiest layers         M2 60.6%, M4 60.6%, M6 47.7%
=====================================  =================

The worst setup ends are the framer's status handshake into the output
formatter and the front end's Hamming sums:

=========  =================================  ====================================
slack ps   start                              end
=========  =================================  ====================================
16.36      out_status_ready (port)            u_output.run_sent[5]
19.03      out_status_ready (port)            u_output.queue_head[2]
19.62      out_status_ready (port)            u_output.queue_used[1]
20.25      u_frontend.history[37]             u_frontend.a_partial[15][0][4]
21.74      out_status_ready (port)            u_output.queue_used[3]
=========  =================================  ====================================

Before repair the longest paths were the park reads into the APP write stage
(u_core.u_app.park_even -> data_stage10_n, -194 ps), the fill mark from the
AXI registers into the scheduler (u_axi.fill_mark -> u_core.u_scheduler.armed,
-87 ps) and the read of the 138 rotation registers
(u_core.u_scheduler.gen_rotation -> rp0_amount, -70 ps). Repair closed all
three, and they will come back first when the tree adds skew.

All hold misses at FF are writes into the SRAMs (data_stage10_n -> wd_in,
down to -14.7 ps). They are left to the hold repair after the clock tree.

An early sign-off run on the r08 layout passed lock, placement (taps), sdc,
constrained and exceptions in both modes. It ran on a copy of the sign-off
configuration with the port entries that the configuration still lacks: the
scan ports in both modes, the functional ports in shift mode, and a driver and
load for every other port, clocks and resets among them. Without them the sdc
check fails on those ports.

Not checked
-----------

Clock tree, routing, DRC, IR drop and sign-off timing are not written or not
run yet.
