r33: trial layout of the mended RTL with the skew reservation
=============================================================

r33 ran the flow (``make final gds``, 8 threads, 5.2 minutes) from commit
76b3734, which holds the first mends of the status queue, the pressure stop
and the pressure count, the frozen pin list and the reservation of 20 ps
early to 40 ps late skew between ``axi_clk`` and ``clk`` in both modes'
constraints. The formatter then still took a decoded codeword's status at
the end of its park, which commit 937fb2a changed later. The run judged
whether the larger status queue and the skew reservation close without a
change to the flow, before the sign-off record was started.

Synthesis gave 102,425 cells (33,220 registers), 2,167 more than release
1.1, mostly in the status queue's entries (a 32-bit run count, the first
sequence number and the decided status of each of 16 entries). The flow
closed without a change::

   eco: setup WNS 8.0 ps, TNS 0.0 ps, hold WNS 7.0 ps
   route.drc.rpt: 0 markers, final.drc.rpt: 0 markers, 0 unrouted signal nets
   floorplan check: pin list: 315 listed, 315 placed, 0 moved

``signoff run signoff/pilotfish_ldpc.toml --only timing -j 8`` on that
layout took 47 minutes, beside other work::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   setup/func/SS   0.006852 ns, u_core.u_scheduler.write_slot[3] to u_core.gen_lane[54].u_lane.gen_slot[1].flag
   hold/func/FF    0.007161 ns, u_output.gen_entry[11].result[5] to u_output.gen_entry[10].result[5] (scan)

=====================  ===============  ===============
figure                 release 1.1      r33
=====================  ===============  ===============
cells (synthesis)      100,276          102,425
setup, func SS         +7.6 ps          +6.9 ps
hold, worst            +6.4 ps          +7.2 ps
=====================  ===============  ===============

The crossing paths between the two clocks met with the reservation and
needed no repair. Setup is bound by the same scheduler-to-lane path as in
release 1.1, and hold by a scan shift path inside the status queue.

The first start of the sign-off record, from a clean checkout of commit
88243c0, was stopped once its lock check had failed::

   FAIL  lock         2 of 3 items passed, 0 s
         fail files: 3 of 27 locked files are missing or changed: tb/pilotfish_ldpc_tb.sv,
         tests/cases/bench/hard_line_rate.exp, tests/cases/bench/hard_line_rate.stim

The specification locks the top-level testbench and its cases. A line-rate
burst with a noise codeword had been added to hard_line_rate, with a longer
watchdog. Commit ac110df restores the three files and the case generator;
the lock check then passed and all twelve bench runs passed on the mended
RTL. The line-rate pressure stop behind a waiting slot keeps its tests in
the core unit testbench (runs blocked, held and race). The record was
started again as run r34.
