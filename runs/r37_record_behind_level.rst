r37: sign-off record of the 192-word stop level, stopped for a second RTL change
==================================================================================

r37 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 85cf8da, with an empty build folder, placed so that the lock is
compared. Its RTL stops the older decode at 192 words while the other
slot's park area waits behind it. The flow took 7 minutes::

   final: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 7.3 ps (func)

The sign-off command was stopped in its timing analysis, before any
verdict, because line-rate draws with pauses in the input then found a
second way to drop a good codeword: the older slot could not be stopped
during its parity pass after the limit. The RTL was changed again (commit
250e017, the parity pass ends at a stop), and run r38 judges that layout.
No figure of r37 is used elsewhere.

Line-rate draws of the top-level testbench (``tests/line_rate/run.sh``,
100 draws of each kind, 24 of the first two), drops per kind:

===============  =============  =============  ==========
kind             15fa483        85cf8da (r37)  250e017
===============  =============  =============  ==========
reported         24 of 24       0 of 24        0 of 24
full_behind      18 of 24       0 of 24        0 of 24
reported_order   4              0              0
random           3              0              0
noisy            6              0              0
behind           35             0              0
limit_end        8              4              0
paused           17             6              0
workload         0, no stop     0, no stop     0, no stop
===============  =============  =============  ==========
