r13: the whole check from a clean checkout
==========================================

r13 runs the test command of the README from a fresh clone, with an empty
home folder and a new build folder, as continuous integration does. The RTL
is that of ce31282 and the flow that of the commit that adds this record.
It took 19 minutes 42 seconds on 8 threads.

=============================================  ==============================
step                                           result
=============================================  ==============================
model and check-script tests                   all passed
lock, design, bench, mutants, coverage         design, bench, coverage, mutants passed
flow to the placed database                    setup +19.5 ps at SS
floorplan, scan, SLVT and congestion checks    passed, SLVT 17.6% placed
early sign-off on the placed DEF               placement, sdc, constrained, exceptions passed
clock tree, routes, fill, GDS                  0 router markers, 0 unrouted nets
rotator region at global route                 M2 62.1%, M4 61.8%, the rest lower
clock tree                                     latest arrival 344.7 ps, ports within 16.1 ps
slack of the final stage                       setup +17.2 ps at SS, hold +1.3 ps at FF
equivalence of the routed netlist              proved in 46 s
scan shift through 16 chains                   16 passed, 0 failed
=============================================  ==============================

The routed figures equal r12's to the last digit, since the thread count is
pinned. The lockup latch's output net was renamed between r12 and r13,
because a netlist reader refused a net and a cell of one name. That change
moves no cell or wire.

Not run here: a whole sign-off run, IR drop, DRC and LVS of the GDS, and the
power of the workload.
