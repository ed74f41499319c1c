r30: the feed offset and the joined macro edges, judged by sign-off
===================================================================

r30 ran ``signoff run signoff/pilotfish_ldpc.toml --only
power,ir,drc,grid,routing -j 8`` from a clean checkout of commit 7549dbf
on the layout that the flow built from that commit's grid script (the core
mesh's M8-M9 arrays at the macro edges kept where no macro-grid array faces
them, 396 of 665), with the feed points of a VDD bump at (29.6, 10.0) um
(348 VDD and 313 VSS points). The lock was compared and passed. The layout
has the cells and signal wiring of release 1.0 (the DEF's COMPONENTS and
NETS sections are the same to the byte); only the supply wiring differs.
It took 46 minutes, at most 13.9 GB::

   PASS  power        4 of 4 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  grid         7 of 7 items passed, 1948 s
   FAIL  ir           2 of 3 items passed, 2277 s
   PASS  routing      6 of 6 items passed, 2776 s

   drop/VDD   1.8163 % (at most 2), 12.7 mV at u_core.u_check.u_bank_a_1.u_macro_clock_buffer (245.376, 0.27)
   drop/VSS   1.8324 % (at most 2), 12.8 mV at _110823_ (264.573, 0.54)
   pending/*  nothing fails under the pending row pilotfish_ldpc:ir: remove the row

Both rails meet the specification's 2%. The check failed only on the
pending list: its ir row no longer covered a failure, and the command asks
for stale rows to go. The row is removed in the next commit.

=====================  =================  =================
figure                 sign-off           ``make ir``
=====================  =================  =================
VDD, worst node        12.7 mV, 1.82%     12.7 mV, 1.82%
VSS, worst node        12.8 mV, 1.83%     12.7 mV, 1.81%
VDD, worst SRAM        8.2 mV, 1.17%      8.2 mV, 1.17%
VSS, worst SRAM        9.8 mV, 1.40%      9.8 mV, 1.40%
median cell            2.9 mV, 3.1 mV     3.8 mV, 4.0 mV
=====================  =================  =================

The worst node of each rail is in the pin channel between check memories
A1 and B1 at the south edge; the worst SRAMs are VC B0 (VDD) and VC B1
(VSS). The sign-off median counts fill cells, which the flow's analysis
leaves out. Power was 193.68 mW, as in r29; the routing check found no
router marker, open or short, the DRC deck no marker, and the grid check
every supply net fed and connected. LVS, timing and the rest were not run
here: the cells and signal wiring are those of release 1.0, and the
release 1.1 sign-off run judges them again.

The flow's own checks on the same layout (``make checks check-global-route
ci-routing ci-slack`` and ``make check-clock CLOCK_STAGE=final``) read as
release 1.0: SLVT 13.3%, the rotator region's busiest layer at global route
M4 at 62.5%, 0 router markers, setup +7.4 ps and hold +6.6 ps in the flow's
final timing, insertion delay 300.1 ps mean and 351.5 ps latest, port
registers within 25.3 ps of the mean.
