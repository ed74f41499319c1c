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
  corner, so that the chip can balance it with the DSP and the framer. The
  built tree's figure will be given with the hand-off views.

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
between the chip's grid and the block's, because the drops add. The block's
share and its feed points will be stated with the IR-drop result.

Hand-off
--------

The frozen outline and pin order go to the top-level owner first, followed
by the signed-off GDS, LEF, Liberty timing models at SS and FF, and the
sign-off record. None of these views is built yet.
