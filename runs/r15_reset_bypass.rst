r15: reset bypass from kit cells, wider V6 pitch, first ECO fix
================================================================

r15 builds the design from synthesis to the GDS after three changes that the
sign-off run r14 called for.

- The crossings check traced both reset pins past their synchronizers into
  824 registers and clock-gate enables. Synthesis had merged the scan bypass
  multiplexer of ``reset_sync`` into the gates that the reset drives, as an
  OA222 with a redundant term, so the pin stayed live with ``scan_mode`` held
  at 0::

     _039837_ <- OA222x2  (!scan_mode, !axi_rst_n, scan_mode, stages[1], !axi_rst_n, stages[1])

  The multiplexer is now an INVx1 and an AO22x1 instantiated in the RTL
  (commit 2943005). The bench gained a bypass run in scan mode, since the
  mutant that ties the bypass input low survived without it.
- The SRAM stacks of the power grid had two V6 cuts 34 nm apart (231
  V6.S.1-2-3 markers). They now use a cut pitch of 0.34 by 0.08 um.
- After routing, hold into one check-memory write-data pin missed by
  0.06 ps at FF. The ECO stage puts a BUFx2 ahead of it.

Synthesis gives 100,276 cells, 427 fewer than before, because the merged
bypass terms are gone. The flow ran on 8 threads.

==================================  ==============  ==============
figure                              r13             r15
==================================  ==============  ==============
synthesized cells                   100,703         100,276
setup WNS at SS, placed             +19.5 ps        +20.8 ps
setup WNS at SS, global route       not recorded    +12.0 ps
setup WNS at SS, final              +17.2 ps        +20.5 ps
hold WNS at FF, routed              +1.3 ps         -0.1 ps
hold WNS at FF, after the ECO       +1.3 ps         +2.4 ps
router markers, unrouted nets       0, 0            0, 0
rotator region, worst layers        M2 62.1%        M2 60.2%, M4 60.3%
latest ``clk`` arrival (slow)       344.7 ps        357.6 ps
functional port registers, spread  16.1 ps         11.9 ps
SLVT share, final                   10.6%           15.2%
cell area, final                    65,238 um2      65,389 um2
==================================  ==============  ==============

The routed netlist is proved equal to the RTL (57 s), the scan shift passes
through all 16 chains, and the four-state reset check passes. The hand-off
views were written from this layout, one corner a session.

The latest ``clk`` arrival rose by 13 ps and the SLVT share by 4.6 points
with the new netlist. Both stay inside their limits (380 ps and 28%).
