Integration notes
=================

Pilotfish-LDPC is placed eight times on the chip, one instance per PON port.
These notes give what the chip's top level must provide and what it can
rely on. Port names, registers and reset behaviour are in the interface
specification.

Clocks
------

- ``clk`` is the 1.475 GHz core clock (678 ps). ``axi_clk`` must be ``clk``
  divided by 2 with rising edges aligned, because every path between the two
  domains is timed as a synchronous path and there are no synchronizers
  between them.
- Both clocks enter at the north edge, at its centre.
- In scan shift the chip must bypass its divide-by-2, so that both clocks
  run at 5 ns from the test clock.
- The block's core insertion delay is held to at most 380 ps at the slow
  corner, so that the chip can balance it with the DSP and the framer. In
  run r15 the mean arrival at the registers is 306.9 ps at the slow corner
  and 192.5 ps at the fast one, and the latest is 357.6 ps. The timing
  models carry the built tree.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
  inside the block by two flip-flops each. They can be asserted and released
  in any order and at any time.
- ``scan_mode`` bypasses both synchronizers, so the test controller drives
  the resets directly in scan.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.

=============  ==========  ========================  ==============
interface      clock       budget inside the block   edge
=============  ==========  ========================  ==============
``llr_*``      ``clk``     input 270 ps              west
``out_*``      ``clk``     input and output 340 ps   east
``s_axi_*``    axi_clk     input and output 745 ps   south
``scan_*``     both        static in function        north
=============  ==========  ========================  ==============

Inputs are driven by a BUFx2 and outputs see 10 fF in the block's
constraints. The pin order on each edge is fixed with the outline at RTL
freeze.

Power
-----

The block's supply mesh runs on M8 (horizontal) and M9 (vertical). The chip
connects to the M9 straps. The static drop limit of 2% a rail is shared
between the chip's grid and the block's, because the drops add.

The block's drop is analysed with the chip's bumps as a checkerboard of
supply bumps at a 50 um pitch over the block, with 16 um pads, each pad
joined to the M9 straps of its net under it (floorplan notes, section Feed
points). The chip must feed the block at least that densely.

Hand-off
--------

The frozen outline and pin order go to the top-level owner first, followed
by the signed-off GDS, LEF, Liberty timing models at SS and FF, and the
sign-off record. ``make views`` builds them in ``build/flow/views``:

=================================  ==========================================
file                               content
=================================  ==========================================
``pilotfish_ldpc.gds``             the final layout
``pilotfish_ldpc.lef``             abstract, with the supply straps as pins
``pilotfish_ldpc_slow.lib``        timing model at SS
``pilotfish_ldpc_typical.lib``     timing model at TT
``pilotfish_ldpc_fast.lib``        timing model at FF
``pilotfish_ldpc.v``               routed netlist without taps and fill
``pilotfish_ldpc.spef``            extracted parasitics of the routed design
``pilotfish_ldpc.func.sdc``        functional constraints
``pilotfish_ldpc.shift.sdc``       scan-shift constraints
=================================  ==========================================

Each timing model is written in a session that loads only its corner's
libraries, and from the functional constraints without the inputs' driving
cell, which the model would otherwise add to every arc. The models are of
functional mode (``scan_en`` and ``scan_mode`` at 0). The views are not
signed off until the sign-off run passes.
