Integration notes
=================

Pilotfish-LDPC is placed eight times on the chip, one instance per PON port.
Each instance is one flat level of 339.984 by 315.630 um with 18 SRAM macros.
It takes two clocks, two resets, four scan ports and one pair of supply nets
from the chip. These notes give what the chip's top level must provide and
what it can rely on. Port names, registers and reset behaviour are in the
interface specification.

The current layout is the one that the sign-off record run r41 builds from
commit b74148d; its verdict is given in the README. Release 1.1 is the last
release. Since then the RTL has changed in the status queue, the decided
status, the pressure stop, the parity pass's stop and the pressure count,
both modes' constraints reserve a skew window between the two clocks, the
floorplan keeps the
placer out of the foot of each check pair's channel, and the ECO stage adds
three delay buffers ahead of the core reset synchronizer (section Scan) and
clocks a late scan port register one buffer earlier. Sections Power and
Static drop and the bump lattice give the figures of r41, and the timing
model check the figures of r41's views. The other figures of these notes
are those of the layout that run r35 built from commit 8c17283, whose RTL
lacked the last pressure-stop changes and the parity-flight mend, and were
not measured again.

Clocks
------

The block takes both of its clocks from the chip and has no divider or PLL
of its own.

=============  =========  ========  ==============================================
pin            function   shift     source
=============  =========  ========  ==============================================
``clk``        678 ps     5 ns      the chip's core clock, 1.475 GHz
``axi_clk``    1356 ps    5 ns      ``clk`` divided by 2 in the chip, 737.5 MHz
=============  =========  ========  ==============================================

Both pins are on M5 within 1 um of the middle of the north edge (section Pin
table). Each pin drives a root buffer (BUFx16f) beside it. The trunk runs
south down the channel of the middle lane group to a trunk buffer (BUFx24)
at the top of the band, 3 um below the APP row, and the tree spreads from
there (floorplan notes, section Clock tree). ``axi_clk`` runs down the same
channel. Two delay buffers (BUFx4) ahead of its trunk buffer bring its mean
arrival to within 10 ps of that of ``clk`` at the slow corner (3.3 ps late
at SS and 7.3 ps late at FF). The 542 clock gates (535 on ``clk``, 7 on
``axi_clk``) are sinks of the tree.

AXI clock
~~~~~~~~~

``axi_clk`` must be ``clk`` divided by 2 with its rising edges on rising
edges of ``clk`` at the block's pins. Every path between the domains is
timed as a synchronous path, which leaves it one ``clk`` period, and there
are no synchronizers between them. The chip must therefore balance the
divider's output against ``clk`` up to the two pins.

The block tolerates ``axi_clk`` arriving at its pin up to 40 ps after
``clk`` or up to 20 ps before it, at every corner, and the chip must keep
the skew between the two pins within that window. Both constraint sets
reserve the window as uncertainty between the two clocks, in place of the
20 ps of setup and 8 ps of hold uncertainty that every other path carries:
40 ps setup and 48 ps hold from ``clk`` to ``axi_clk``, 60 ps setup and
28 ps hold from ``axi_clk`` to ``clk``. The layout is closed with it.

Insertion delay
~~~~~~~~~~~~~~~

The specification holds the core insertion delay to at most 380 ps at the
slow corner, so that the chip can balance the block with the DSP and the
framer. The flow's clock report of the final layout (``make check-clock
CLOCK_STAGE=final``) gives these arrivals on the routed and extracted
design, with the derates. A mean takes each register midway between its
early and its late arrival; a range runs from the earliest early to the
latest late arrival.

==================================  ===================  ===================
figure (run r35)                    SS                   FF
==================================  ===================  ===================
``clk``, mean at the registers      301.9 ps             191.1 ps
``clk``, registers                  261.7 to 351.6 ps    164.6 to 225.3 ps
``clk``, SRAM clock pins            265.7 to 322.5 ps    162.5 to 205.4 ps
``axi_clk``, mean at the registers  305.2 ps             198.4 ps
``axi_clk``, registers              280.3 to 332.2 ps    182.1 to 214.5 ps
==================================  ===================  ===================

The latest arrival at the slow corner (351.6 ps, at the output queue counter
``u_output.queue_used[0]`` behind its own clock buffer) is 28.4 ps inside
the limit. The timing models carry the built tree, so the top's timer sees
these delays in the models' arcs.

Shift mode
~~~~~~~~~~

In scan shift the chip's test logic drives both clock pins from one 200 MHz
test clock, in phase. The chip must bypass its divide-by-2 for this, so that
``axi_clk`` also runs at 5 ns. The shift constraints define both clocks so,
and the one lockup latch of the chains (section Scan) relies on it.

Resets
------

Each clock domain has its own reset pin. Both pins are asynchronous and
active low, and stand on the north edge beside the scan pins.

=============  ===========  ================  =========================
pin            clock        synchronizer      bypass in scan mode
=============  ===========  ================  =========================
``rst_n``      ``clk``      ``u_reset_core``  ``u_reset_core.u_bypass``
``axi_rst_n``  ``axi_clk``  ``u_reset_axi``   ``u_reset_axi.u_bypass``
=============  ===========  ================  =========================

- Each synchronizer has two flip-flops without a reset of their own, so the
  pin is shifted in on both edges. The domain enters reset two edges after
  the synchronizer first samples the pin low, and leaves it two edges after
  it first samples it high.
- Every register uses its reset synchronously. The block has no
  asynchronous reset, so nothing is cleared while the clock is stopped.
- The constraints bound the wire from each pin to its first stage to 678 ps
  inside the block and give it no hold check, because the pin has no timing
  relation to the clock.

The top must guarantee the following:

- The clock of a domain runs while its reset is low.
- Each pin stays low for at least four rising edges of its own clock. The
  first may miss the asynchronous edge, two carry it through the
  synchronizer and the last clears the registers.
- ``scan_mode`` is held at 0 in function.

The two resets can be asserted and released in any order and at any time.
What one reset does alone, and the first transfer accepted after each, are
given in the interface specification (section Resets).

With ``scan_mode`` at 1 each pin bypasses its synchronizer through an AO22
cell after the second stage. The test controller then drives each domain's
reset directly, and it takes effect at the next edge. The first transfer after release comes two edges earlier
than in function (interface specification, section Test). During shift the
reset pins do not disturb the chains, because every flop takes its scan
input and the resets act only through the flops' data logic.

Port timing
-----------

The constraints give each interface an external delay on the chip's side
of the pin. An input delay is the time the chip may take from the clock edge
to the pin, and an output delay is the time the chip needs from the pin to
the next edge. Both count from the mean clock arrival at the block's
registers, so the chip times its own registers at the interface against that
mean. The block's part is the period less the external delay and the 20 ps
of setup uncertainty. The minimum delays are 0, so an input may change at
the edge and an output changes no earlier than the edge.

Every input is driven by a BUFx2 (``BUFx2_ASAP7_75t_L``) and every output
drives 10 fF, in both modes.

================================  ===========  ========  =====  ========  ============  =======
ports                             clock        mode      edge   external  block's part  period
================================  ===========  ========  =====  ========  ============  =======
``llr_*``, inputs                 ``clk``      both      west   270 ps    388 ps        678 ps
``out_*``, inputs and outputs     ``clk``      both      east   340 ps    318 ps        678 ps
``s_axi_*``, inputs and outputs   ``axi_clk``  both      south  745 ps    591 ps        1356 ps
``scan_in``, ``scan_out``         ``clk``      function  north  200 ps    458 ps        678 ps
``scan_in``, ``scan_out``         ``clk``      shift     north  2000 ps   2980 ps       5000 ps
================================  ===========  ========  =====  ========  ============  =======

The reset pins and the scan controls have no budget (sections Resets and
Scan). The functional ports keep their budgets in shift mode.

Every functional port path of the r35 layout meets its budget at SS, TT and
FF, timed in OpenSTA on the hand-off netlist with each corner's SPEF and the
delivered functional SDC. The least setup slack of a port path is +9.7 ps
(``out_ready`` at SS) and the least hold slack +12.6 ps (``s_axi_rready``
at FF).

The registers behind the ports stand within 30 ps of their clock's mean
arrival at both corners, which the flow checks. The worst of each interface
on the r35 layout, with a positive offset for a register clocked after the
mean:

===========  ========  ======  ======================================================  ====================
ports        offset    corner  register                                                port
===========  ========  ======  ======================================================  ====================
``llr_*``    -13.7 ps  SS      ``u_frontend.in_data[35]``                              ``llr_data[35]``
``out_*``    +22.7 ps  SS      ``u_output.queue_used[0]``                              ``out_status_ready``
``s_axi_*``  +5.5 ps   SS      ``u_axi.s_axi_rdata[16]``                               ``s_axi_araddr[10]``
``scan_*``   +18.2 ps  SS      ``u_core.gen_lane[38].u_lane.app_out[2]``               ``scan_in[2]``
===========  ========  ======  ======================================================  ====================

The ``out_*`` figure is that of the output queue counters, whose clock pins
the ECO stage puts behind a buffer of their own, because
``out_status_ready`` reaches them late in the cycle (floorplan notes,
section Routing). On r35 its worst path to them passes ten cells (a hold
buffer, the input buffer and eight gates) and keeps 12.8 ps of setup slack
at SS, on ``queue_used[4]``.

Every signal pin stands where release 1.1 placed it. The floorplan places
each pin from the committed pin list (``flow/pins.tsv``), which holds their
order and positions, and the floorplan check fails on any difference
between the layout and the list (section Pin table).

Power
-----

The block has one supply, ``VDD`` with ``VSS``, at 0.7 V at the typical
corner. Its only supply pins are the M9 straps, 1.7 um wide, ``VSS`` and
``VDD`` in turn every 2.7 um, so each net has a strap every 5.4 um. The
chip connects to them from above. M8 carries the block's internal mesh and
is not a pin.

Workload power
~~~~~~~~~~~~~~

The figures below come from the sign-off power check of run r41, on the
routed netlist of the current layout with the activity of the testbench's
sustained workload. The figures are estimates, because the SRAMs have an
abstract model with typical timing only.

=========================================  ===========
figure (run r41)                           TT, 0.7 V
=========================================  ===========
workload power                             193.0 mW
of it in the 18 SRAMs                      85.1 mW
of it in the clock network                 14.1 mW
leakage                                    2.7 mW
current per rail                           276 mA
=========================================  ===========

Every SRAM counts at its Liberty power (about 4.15 mW on the workload) plus
the specification's memory figure, which adds 0.85 mW to each
fakeram7_256x256 and nothing to each fakeram7_64x256, whose Liberty power
alone is above its 2.5 mW figure. How the current is spread over the bumps,
and the peak current, are not known, as only static power has been
analysed.

Static drop and the bump lattice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limit of 2% a rail (14 mV at 0.7 V) is the block's own
share. It is analysed from feed points on the block's M9 straps under the
chip's bump plan: a checkerboard of supply bumps at a 50 um pitch with 16 um
pads. Each pad feeds the M9 straps of its own net that lie wholly under it,
inside the die, and there are no feed points elsewhere (floorplan notes,
section Feed points).

Placement requirement. Each instance is placed unmirrored (R0) so that a
``VDD`` bump's centre lies at (29.6, 10.0) um in the block's frame, to
within 0.3 um in x. The lattice then repeats: ``VDD`` bumps at (29.6 + 50 i,
10.0 + 50 j) um with i + j even, ``VSS`` bumps where i + j is odd. An
instance may therefore stand at any origin (x, y) on the chip for which
(x + 29.6, y + 10.0) is the centre of a ``VDD`` bump. Pads that hang over
the block's edges feed it too. Other orientations have not been analysed.

The window in x is narrow because two parts of the grid are fed only from
pads directly over them: the input buffer's pin channel on ``VDD`` needs a
pad over its strap at x = 36.45 um, and the VC SRAM of lane group 1 on
``VSS`` needs one over its strap at x = 222.75 um (floorplan notes, section
Feed offset). In y the requirement is loose: from 5 to 20 um the drop
changes by 0.02 points.

The cost of a placement off the lattice, in the flow's analysis of the
release 1.1 layout on the workload power (each rail's worst node):

==============================  ======================  ======================
``VDD`` bump at (um)            ``VDD``                 ``VSS``
==============================  ======================  ======================
(29.6, 10.0), the requirement   1.82%, cell             1.81%, cell
(29.6, 5.0) to (29.6, 20.0)     1.82 to 1.84%           1.79 to 1.83%
(29.0, 10.0)                    2.44%, cell             1.82%
(31.0, 10.0)                    1.80%                   2.69%, VC B1 SRAM
(24.6, 10.0), 5 um west         2.39%, cell             2.70%, VC A2 SRAM
(34.6, 10.0), 5 um east         2.55%, VC B1 SRAM       2.70%, VC B1 SRAM
(44.99, 32.82), first plan      4.27%, NW 64x256 SRAM   4.27%, NE 64x256 SRAM
==============================  ======================  ======================

Sign-off judged the requirement in run r41, on the current layout and the
workload power: 1.76% on ``VDD`` (12.3 mV, at ``clkbuf_leaf_311_clk_band23464``) and
1.63% on ``VSS`` (11.4 mV, at the cell ``_107651_``). The flow's own analysis was
not run on r41's power report. On r36's it read 1.83% and 1.55%, with the
worst SRAMs at 1.17% (VC B0, ``VDD``) and 1.41% (VC B1, ``VSS``). The offsets in the table above were
analysed on the release 1.1 layout and have not been analysed again. At the first plan's offset the same layout reads 4.27% on each
rail, at the north corner SRAMs (run r29 measured 4.25% and 4.27% on the
release 1.0 layout there).

The chip's own drop, from its bumps down to those M9 straps, adds to the
block's and is the chip's to budget. The block uses up to 12.3 mV of the
14 mV in sign-off (run r41; 12.8 mV in the flow's analysis of the release
1.1 layout), so about 1.7 mV a rail is left for the chip's grid at this
offset.

Scan
----

The block is full scan. Every flop is a scan flop (SDFH), 32,954 of them in
the r35 layout, of which 32,743 are on ``clk`` and 211 on ``axi_clk``. The
layout stitches them into 16 chains of near-equal length, which start and
end near the scan pins in the middle of the north edge. The clock gates are
held open by ``scan_en``.

=============  =====  =====  =====================================  ===========
port           dir    width  shift                                  function
=============  =====  =====  =====================================  ===========
``scan_en``    in     1      1, every flop takes its scan input     0
``scan_mode``  in     1      1, resets bypass their synchronizers   0
``scan_in``    in     16     chain inputs                           ignored
``scan_out``   out    16     chain outputs                          follows the last flop
=============  =====  =====  =====================================  ===========

The lengths below are those of the r35 layout, from the floorplan check and
the chain order that the stitch wrote. Every chain is stitched again along
the clock tree after the tree is built (floorplan notes, section Scan
chains), which keeps each chain's flops and changes their order. The chip's
test logic must take the lengths from the chain order that the layout being
handed over wrote.

==========  ===========  ============  ===============  =======  ===========
chain       flops on     lockup latch  flops on         length   ``scan_out``
            ``clk``                    ``axi_clk``
==========  ===========  ============  ===============  =======  ===========
0 to 14     2060         none          0                2060     true
15          1843         1             211              2054     true
==========  ===========  ============  ===============  =======  ===========

- The SDFH flops have QN only, so a chain inverts at every stage. Flop k of
  a chain, counted from 0 at ``scan_in``, holds the bit shifted in inverted
  k times, and ``scan_out`` shows it inverted once for every flop of the
  chain. Every length is even, so ``scan_out[n]`` shows the bit
  applied to ``scan_in[n]`` uninverted, as many cycles later as the chain
  has flops.
- Chain 15 passes from ``clk`` to ``axi_clk`` through a lockup latch
  (``scan_lockup_15``, DLLx2). It is clocked by ``clk`` and is transparent
  while ``clk`` is low, so it passes the bit on half a cycle late. It does
  not invert and adds no shift cycle.
- No chain ends on a reset synchronizer's first stage.

In shift the chip's test logic holds ``scan_en`` and ``scan_mode`` at 1 and
drives both clocks as in section Clocks. It drives ``scan_in`` and reads
``scan_out`` within the budgets of section Port timing, and the reset pins
within the same 2 ns budget, since ``scan_mode`` takes their synchronisers
out of the path. The r35 layout was timed in shift mode in OpenSTA on the
hand-off netlist with each corner's SPEF and the delivered shift SDC. With
that budget setup is met (+2,164.6 ps at SS). Hold is met on every path but
one (+7.3 ps at FF on a scan path): the path from ``rst_n`` to the data pin
of the first synchronizer stage (``u_reset_core.stages[0]``) misses by
22.0 ps at SS and 12.3 ps at FF, and by 26.7 and 14.1 ps in the sign-off
timer, because the stage's clock arrives late. The ECO stage therefore puts
three BUFx2, about 50 ps at SS, ahead of that pin in the current layout. The scan shift simulation
(``make scan-sim``) passes through all 16 chains on the r35 routed netlist.

Both constraint sets hold ``scan_en`` and ``scan_mode`` constant, so their
changes are not timed and the delay of their nets inside the block is not
reported. They should be changed with the clocks stopped. There is no
capture-mode constraint set, and capture cycles have been neither timed nor
simulated.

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
``pilotfish_ldpc_slow.spef``       extracted parasitics, with the SS model
``pilotfish_ldpc_typical.spef``    extracted parasitics, with the TT model
``pilotfish_ldpc_fast.spef``       extracted parasitics, with the FF model
``pilotfish_ldpc.func.sdc``        functional constraints, read alone
``pilotfish_ldpc.shift.sdc``       scan-shift constraints, read alone
=================================  ==========================================

Each timing model is written in a session that loads only its corner's
libraries, and from the functional constraints without the inputs' driving
cell, which the model would otherwise add to every arc. The models are of
functional mode (``scan_en`` and ``scan_mode`` at 0). The views are not
signed off until the sign-off run passes.

The delivered SDC of each mode reads alone in any timer, without the
sign-off setup that the project's own constraints source. ``make views``
writes it from the mode's constraints on the final layout
(``flow/handoff_sdc.tcl``). Each port budget counts from a named register
clock pin, the register nearest the clock's mean arrival at the block's
registers, where the project's constraints compute that mean arrival on
whatever layout they are read with. The file gives the pin's mean arrival in
a comment and propagates the clocks. Each mode's constraints choose their
own references, so the two files name different pins. On the r35 layout
they are:

=====  ===========  ========================================================================  =======  =======  =======
mode   clock        reference pin                                                             SS       TT       FF
=====  ===========  ========================================================================  =======  =======  =======
func   ``clk``      ``u_core.gen_lane[122].u_lane.gen_slot[0].sign_used_n[2]$_DFF_P_/CLK``    301.8    231.0    191.0
func   ``axi_clk``  ``u_axi.write_index[3]$_DFF_P_/CLK``                                      305.1    237.6    198.4
shift  ``clk``      ``u_core.u_app.rd_word_n[144]$_DFF_P_/CLK``                               302.0    230.4    189.9
shift  ``axi_clk``  ``u_axi.w_held$_SDFF_PP0_/CLK``                                           303.9    236.9    197.5
=====  ===========  ========================================================================  =======  =======  =======

The last three columns give the clock's mean arrival at the registers in
ps, as each file's comment states it. ``make view-checks`` reads both files
in OpenSTA with no sign-off setup on the path, and fails on any error or
warning. On the r35 views both read alone with the two clocks and no
fault.

Each corner's session also extracts the routed wires and writes the SPEF
that its model was timed with. ASAP7's extraction rules hold a single
process model, so the three SPEF files carry the same resistance and
capacitance; the corners differ only in the cells' Liberty.

Checking the views
------------------

``make view-checks`` holds the views to the layout they were written from,
and fails on any fault below. It needs the views, so ``make signoff`` should
run it once ``make views`` has written them, beside the sign-off command.

The timing models at SS and FF are compared arc by arc with flat timing of
the routed netlist. ``flow/port_timing.tcl`` times the netlist in OpenSTA
with the corner's cell Liberty, the SRAM Liberty, the corner's SPEF and the
functional constraints without the driving cell, as the model's session
reads them. For each input it takes the setup figure (data delay from the
port, less the capture clock's latency, plus the setup margin, worst over
all registers) and the hold figure (latency less data delay plus the hold
margin), for each data edge. For each output it takes the clock-to-output
delay, min and max, rise and fall. ``scripts/compare_timing_model.py`` looks
each arc up in the model at the flat run's slews and load and fails where
the two differ by more than the tolerance, where an arc is in one and not in
the other, or where an input reaches an output without a register.

The model's clock-to-output arcs carry no on-chip variation. They are the
flat delays divided by 1.05 (max) or 0.95 (min), because the top's timer
derates the model's delay arcs as it does every cell delay. The comparison
therefore multiplies them by the constraints' cell derates. Setup and hold
arcs already include the derates, as a timer does not derate checks.

The tolerance is 2 ps. It is derived as follows:

- Slews. Without the driving cell and with no input transition set, every
  input and clock port has a slew of 0 ps in both runs. That is the first
  breakpoint of every model table, so setup and hold are read without
  interpolation.
- Load. Clock-to-output is read at the output pin's own capacitance (the
  port's wire) plus the constraints' 10 fF, 12.61 fF for ``out_last``. The
  nearest breakpoints are 11.52 and 46.08 fF, and on ``out_last`` the slopes
  of the neighbouring segments are 2.85 and 2.71 ps/fF. The straight line
  between two breakpoints then misses the curve by at most
  f''(x - x0)(x1 - x)/2, about 0.12 ps. We allow 0.2 ps for every output.
- Rounding. The model gives two decimals, 0.005 ps, or 0.01 ps once derated.
- Timers. The models are written by the router's timer and the flat figures
  come from OpenSTA, with the same Liberty, netlist and SPEF. On the worst
  port path of the r34 layout at SS (``llr_valid`` to
  ``u_frontend.set_pattern[31]``) they agree to about 0.1 ps: the data
  takes 313.17 and 313.06 ps from the port, the capture clock arrives at
  284.22 and 284.17 ps, and setup is 16.91 and 16.90 ps. On the same layout
  clock-to-output agrees to within 1.02 ps at SS and 0.66 ps at FF.

These add up to about 1.2 ps. We round up to 2 ps, a quarter of the hold
uncertainty, so that an error the check lets pass is covered by the
uncertainty that the top applies anyway.

The 2 ps hold only for an optimistic model, one that asks less of the top
than the layout needs (a smaller setup or hold figure, an earlier latest or
a later earliest output). A pessimistic arc costs the top margin but cannot
hide a miss, and the two timers differ by more than 2 ps on a few gates (see
below). Such an arc may be off by up to 2% of the clock period, 13.6 ps, so
that the model never takes more than that of the top's margin.

On the r41 layout (the view checks of the sign-off run r41) the check
compared 1,208 arcs at each corner and found no fault. ``make views view-checks`` took 13 minutes on r35, with the views
written on 8 threads and the checks run on 4.

======  ==========================  ==============================  ======
corner  worst difference            arc                             faults
======  ==========================  ==============================  ======
SS      +4.55 ps (219.39, 214.84)   ``out_status_ready`` hold       0
FF      +2.68 ps (-42.82, -45.50)   ``out_status_ready`` setup      0
======  ==========================  ==============================  ======

Both worst arcs are pessimistic. With one tolerance of 2 ps both ways the
check fails 7 arcs of r35 at SS and 11 at FF, every one of them
pessimistic. They are on ``out_ready`` and ``out_status_ready`` at both
corners, on ``s_axi_araddr`` at FF and on the hold arc of ``llr_valid`` at
SS. In run r15 such a gap was traced to a single gate: the router's timer gave
the AO332x1 gate ``_110841_`` 114.91 ps where OpenSTA gave 104.62 ps, at
the same input slew (98.6 ps) and load (9.77 fF). A copy of the r35 SS
model with the setup arc of ``llr_valid`` lowered by 5 ps fails as it
should::

   FAIL llr_valid setup clk rise rise max: model 25.81 ps, flat 30.79 ps, difference -4.98 ps

The LEF abstract is compared with the final DEF and the technology LEF by
``scripts/check_abstract.py``. It checks the outline size and origin, each
signal pin's name, direction, layer, edge and exact shape against the DEF's
``PINS``, that ``VDD`` and ``VSS`` are pins carrying every M9 strap of their
net, and that the obstructions cover the whole outline, apart from the pins,
on every routing layer that the signal nets use. On the r35 layout it
passes: the LEF has the 315 signal pins as placed, and ``VDD`` and ``VSS``
carry all 63 of their M9 straps each. A copy with ``llr_valid`` moved by
1 um fails::

   FAIL pin llr_valid: LEF M4 (0.000, 98.632, 0.084, 98.656) on the west edge at 98.644 um, DEF M4 (0.000, 97.632, 0.084, 97.656) on the west edge at 97.644 um

.. pin table begin

Pin table
---------

This section is written by ``scripts/pin_table.py`` from the final DEF (``build/flow/final.def``),
and ``make pin-table`` writes it again. It is not edited by hand. The script
refuses a DEF whose signal pins differ from the committed pin list
(``flow/pins.tsv``), from which the floorplan places every pin.

The outline is 339.984 um wide and 315.630 um high, with its origin at
(0.000, 0.000). Positions are pin centres along the edge.
The west and east edges are counted from their south end upwards, and the
north and south edges from their west end to the east, so order 1 is the
pin nearest the south-west corner on the west and south edges, the
north-west corner on the north edge and the south-east corner on the east edge.

====================  =========  =====  =====  =============  =====
pin                   direction  edge   layer  position (um)  order
====================  =========  =====  =====  =============  =====
``llr_burst_end``     input      west   M4     91.020         1
``llr_burst_start``   input      west   M4     91.116         2
``llr_data[0]``       input      west   M4     91.212         3
``llr_data[10]``      input      west   M4     91.308         4
``llr_data[11]``      input      west   M4     91.404         5
``llr_data[12]``      input      west   M4     91.500         6
``llr_data[13]``      input      west   M4     91.596         7
``llr_data[14]``      input      west   M4     91.692         8
``llr_data[15]``      input      west   M4     91.788         9
``llr_data[16]``      input      west   M4     91.884         10
``llr_data[17]``      input      west   M4     91.980         11
``llr_data[18]``      input      west   M4     92.076         12
``llr_data[19]``      input      west   M4     92.172         13
``llr_data[1]``       input      west   M4     92.268         14
``llr_data[20]``      input      west   M4     92.364         15
``llr_data[21]``      input      west   M4     92.460         16
``llr_data[22]``      input      west   M4     92.556         17
``llr_data[24]``      input      west   M4     92.652         18
``llr_data[25]``      input      west   M4     92.748         19
``llr_data[26]``      input      west   M4     92.844         20
``llr_data[27]``      input      west   M4     92.940         21
``llr_data[28]``      input      west   M4     93.036         22
``llr_data[29]``      input      west   M4     93.132         23
``llr_data[2]``       input      west   M4     93.228         24
``llr_data[30]``      input      west   M4     93.324         25
``llr_data[31]``      input      west   M4     93.420         26
``llr_data[33]``      input      west   M4     93.516         27
``llr_data[34]``      input      west   M4     93.612         28
``llr_data[35]``      input      west   M4     93.708         29
``llr_data[36]``      input      west   M4     93.804         30
``llr_data[32]``      input      west   M4     93.900         31
``llr_data[37]``      input      west   M4     93.996         32
``llr_data[38]``      input      west   M4     94.092         33
``llr_data[39]``      input      west   M4     94.188         34
``llr_data[3]``       input      west   M4     94.284         35
``llr_data[40]``      input      west   M4     94.380         36
``llr_data[41]``      input      west   M4     94.476         37
``llr_data[42]``      input      west   M4     94.572         38
``llr_data[43]``      input      west   M4     94.668         39
``llr_data[44]``      input      west   M4     94.764         40
``llr_data[45]``      input      west   M4     94.860         41
``llr_data[46]``      input      west   M4     94.956         42
``llr_data[47]``      input      west   M4     95.052         43
``llr_data[48]``      input      west   M4     95.148         44
``llr_data[23]``      input      west   M4     95.244         45
``llr_data[49]``      input      west   M4     95.340         46
``llr_data[4]``       input      west   M4     95.436         47
``llr_data[50]``      input      west   M4     95.532         48
``llr_data[51]``      input      west   M4     95.628         49
``llr_data[52]``      input      west   M4     95.724         50
``llr_data[53]``      input      west   M4     95.820         51
``llr_data[54]``      input      west   M4     95.916         52
``llr_data[55]``      input      west   M4     96.012         53
``llr_data[56]``      input      west   M4     96.108         54
``llr_data[57]``      input      west   M4     96.204         55
``llr_data[58]``      input      west   M4     96.300         56
``llr_data[59]``      input      west   M4     96.396         57
``llr_data[5]``       input      west   M4     96.492         58
``llr_data[60]``      input      west   M4     96.588         59
``llr_data[61]``      input      west   M4     96.684         60
``llr_data[62]``      input      west   M4     96.780         61
``llr_data[63]``      input      west   M4     96.876         62
``llr_data[6]``       input      west   M4     96.972         63
``llr_data[7]``       input      west   M4     97.068         64
``llr_data[8]``       input      west   M4     97.164         65
``llr_data[9]``       input      west   M4     97.260         66
``llr_profile[0]``    input      west   M4     97.356         67
``llr_profile[1]``    input      west   M4     97.452         68
``llr_profile[2]``    input      west   M4     97.548         69
``llr_valid``         input      west   M4     97.644         70
``scan_in[9]``        input      north  M5     152.940        1
``scan_in[8]``        input      north  M5     153.036        2
``scan_in[7]``        input      north  M5     153.132        3
``scan_in[6]``        input      north  M5     153.228        4
``scan_in[5]``        input      north  M5     153.324        5
``scan_in[4]``        input      north  M5     153.420        6
``scan_in[3]``        input      north  M5     153.516        7
``scan_in[2]``        input      north  M5     153.612        8
``scan_in[1]``        input      north  M5     153.708        9
``scan_in[15]``       input      north  M5     153.804        10
``scan_en``           input      north  M5     162.540        11
``scan_out[2]``       output     north  M5     169.260        12
``scan_out[15]``      output     north  M5     169.356        13
``scan_out[6]``       output     north  M5     169.452        14
``scan_out[9]``       output     north  M5     169.548        15
``scan_out[14]``      output     north  M5     169.644        16
``scan_out[0]``       output     north  M5     169.836        17
``scan_out[1]``       output     north  M5     170.028        18
``scan_out[11]``      output     north  M5     170.124        19
``scan_out[3]``       output     north  M5     170.220        20
``clk``               input      north  M5     170.316        21
``scan_out[4]``       output     north  M5     170.412        22
``scan_out[10]``      output     north  M5     170.508        23
``scan_out[5]``       output     north  M5     170.604        24
``scan_out[13]``      output     north  M5     170.700        25
``scan_out[12]``      output     north  M5     170.796        26
``scan_out[7]``       output     north  M5     170.892        27
``axi_clk``           input      north  M5     170.988        28
``scan_out[8]``       output     north  M5     171.084        29
``scan_in[14]``       input      north  M5     185.964        30
``scan_in[13]``       input      north  M5     186.060        31
``scan_in[12]``       input      north  M5     186.156        32
``scan_in[11]``       input      north  M5     186.252        33
``scan_in[10]``       input      north  M5     186.348        34
``scan_in[0]``        input      north  M5     186.732        35
``axi_rst_n``         input      north  M5     186.828        36
``rst_n``             input      north  M5     186.924        37
``scan_mode``         input      north  M5     187.020        38
``out_status_ready``  input      east   M4     93.516         1
``out_status_valid``  output     east   M4     94.284         2
``out_status[19]``    output     east   M4     101.676        3
``out_status[18]``    output     east   M4     101.772        4
``out_status[27]``    output     east   M4     103.308        5
``out_status[25]``    output     east   M4     103.980        6
``out_status[26]``    output     east   M4     104.172        7
``out_status[28]``    output     east   M4     104.940        8
``out_status[29]``    output     east   M4     105.516        9
``out_status[22]``    output     east   M4     105.612        10
``out_status[23]``    output     east   M4     106.572        11
``out_status[30]``    output     east   M4     106.668        12
``out_status[31]``    output     east   M4     107.916        13
``out_status[21]``    output     east   M4     108.204        14
``out_status[24]``    output     east   M4     108.780        15
``out_status[20]``    output     east   M4     108.876        16
``out_status[15]``    output     east   M4     108.972        17
``out_status[11]``    output     east   M4     111.372        18
``out_status[10]``    output     east   M4     111.564        19
``out_status[9]``     output     east   M4     112.716        20
``out_status[8]``     output     east   M4     113.196        21
``out_status[16]``    output     east   M4     113.292        22
``out_status[0]``     output     east   M4     114.444        23
``out_status[1]``     output     east   M4     114.540        24
``out_status[17]``    output     east   M4     115.020        25
``out_status[2]``     output     east   M4     115.404        26
``out_status[3]``     output     east   M4     115.788        27
``out_status[4]``     output     east   M4     116.460        28
``out_status[7]``     output     east   M4     117.132        29
``out_status[13]``    output     east   M4     117.228        30
``out_status[12]``    output     east   M4     117.324        31
``out_status[6]``     output     east   M4     117.420        32
``out_status[14]``    output     east   M4     117.516        33
``out_status[5]``     output     east   M4     117.612        34
``out_ready``         input      east   M4     125.484        35
``out_valid``         output     east   M4     126.156        36
``out_last``          output     east   M4     126.636        37
``out_data[37]``      output     east   M4     167.724        38
``out_data[13]``      output     east   M4     167.820        39
``out_data[19]``      output     east   M4     167.916        40
``out_data[12]``      output     east   M4     168.012        41
``out_data[10]``      output     east   M4     168.108        42
``out_data[16]``      output     east   M4     168.204        43
``out_data[22]``      output     east   M4     168.300        44
``out_data[24]``      output     east   M4     168.396        45
``out_data[50]``      output     east   M4     168.492        46
``out_data[1]``       output     east   M4     168.588        47
``out_data[0]``       output     east   M4     168.684        48
``out_data[30]``      output     east   M4     168.780        49
``out_data[43]``      output     east   M4     168.876        50
``out_data[25]``      output     east   M4     168.972        51
``out_data[27]``      output     east   M4     169.068        52
``out_data[2]``       output     east   M4     169.164        53
``out_data[31]``      output     east   M4     169.260        54
``out_data[15]``      output     east   M4     169.356        55
``out_data[26]``      output     east   M4     169.452        56
``out_data[33]``      output     east   M4     169.548        57
``out_data[39]``      output     east   M4     169.644        58
``out_data[18]``      output     east   M4     169.740        59
``out_data[14]``      output     east   M4     169.836        60
``out_data[36]``      output     east   M4     169.932        61
``out_data[21]``      output     east   M4     170.028        62
``out_data[32]``      output     east   M4     170.124        63
``out_data[46]``      output     east   M4     170.220        64
``out_data[28]``      output     east   M4     170.316        65
``out_data[42]``      output     east   M4     170.412        66
``out_data[63]``      output     east   M4     170.508        67
``out_data[51]``      output     east   M4     170.604        68
``out_data[40]``      output     east   M4     170.700        69
``out_data[34]``      output     east   M4     170.796        70
``out_data[45]``      output     east   M4     170.892        71
``out_data[3]``       output     east   M4     170.988        72
``out_data[20]``      output     east   M4     171.084        73
``out_data[38]``      output     east   M4     171.180        74
``out_data[29]``      output     east   M4     171.276        75
``out_data[17]``      output     east   M4     171.372        76
``out_data[4]``       output     east   M4     171.468        77
``out_data[5]``       output     east   M4     171.564        78
``out_data[48]``      output     east   M4     171.660        79
``out_data[47]``      output     east   M4     171.756        80
``out_data[49]``      output     east   M4     171.852        81
``out_data[6]``       output     east   M4     171.948        82
``out_data[58]``      output     east   M4     172.044        83
``out_data[53]``      output     east   M4     172.140        84
``out_data[35]``      output     east   M4     172.236        85
``out_data[44]``      output     east   M4     172.332        86
``out_data[56]``      output     east   M4     172.428        87
``out_data[54]``      output     east   M4     172.524        88
``out_data[62]``      output     east   M4     172.620        89
``out_data[8]``       output     east   M4     172.716        90
``out_data[60]``      output     east   M4     172.812        91
``out_data[9]``       output     east   M4     172.908        92
``out_data[52]``      output     east   M4     173.004        93
``out_data[23]``      output     east   M4     173.100        94
``out_data[57]``      output     east   M4     173.196        95
``out_data[59]``      output     east   M4     173.292        96
``out_data[41]``      output     east   M4     173.388        97
``out_data[11]``      output     east   M4     173.484        98
``out_data[61]``      output     east   M4     173.580        99
``out_data[55]``      output     east   M4     173.676        100
``out_data[7]``       output     east   M4     173.772        101
``s_axi_araddr[10]``  input      south  M5     307.308        1
``s_axi_araddr[11]``  input      south  M5     307.404        2
``s_axi_araddr[2]``   input      south  M5     307.500        3
``s_axi_araddr[3]``   input      south  M5     307.596        4
``s_axi_araddr[4]``   input      south  M5     307.692        5
``s_axi_araddr[5]``   input      south  M5     307.788        6
``s_axi_awaddr[2]``   input      south  M5     307.884        7
``s_axi_awaddr[3]``   input      south  M5     307.980        8
``s_axi_awaddr[4]``   input      south  M5     308.076        9
``s_axi_awaddr[5]``   input      south  M5     308.172        10
``s_axi_rdata[0]``    output     south  M5     308.268        11
``s_axi_rdata[10]``   output     south  M5     308.364        12
``s_axi_rdata[11]``   output     south  M5     308.460        13
``s_axi_rdata[12]``   output     south  M5     308.556        14
``s_axi_rdata[13]``   output     south  M5     308.652        15
``s_axi_rdata[14]``   output     south  M5     308.748        16
``s_axi_rdata[15]``   output     south  M5     308.844        17
``s_axi_rdata[16]``   output     south  M5     308.940        18
``s_axi_rdata[17]``   output     south  M5     309.036        19
``s_axi_rdata[18]``   output     south  M5     309.324        20
``s_axi_rdata[19]``   output     south  M5     309.420        21
``s_axi_rdata[1]``    output     south  M5     309.516        22
``s_axi_rdata[20]``   output     south  M5     309.612        23
``s_axi_rdata[21]``   output     south  M5     309.708        24
``s_axi_rdata[22]``   output     south  M5     309.804        25
``s_axi_rdata[23]``   output     south  M5     309.900        26
``s_axi_rdata[24]``   output     south  M5     309.996        27
``s_axi_rdata[25]``   output     south  M5     310.092        28
``s_axi_rdata[26]``   output     south  M5     310.188        29
``s_axi_rdata[27]``   output     south  M5     310.284        30
``s_axi_rdata[28]``   output     south  M5     310.380        31
``s_axi_rdata[29]``   output     south  M5     310.476        32
``s_axi_rdata[2]``    output     south  M5     310.572        33
``s_axi_rdata[30]``   output     south  M5     310.668        34
``s_axi_rdata[31]``   output     south  M5     310.764        35
``s_axi_rdata[3]``    output     south  M5     310.860        36
``s_axi_rdata[4]``    output     south  M5     310.956        37
``s_axi_rdata[5]``    output     south  M5     311.052        38
``s_axi_rdata[6]``    output     south  M5     311.148        39
``s_axi_rdata[7]``    output     south  M5     311.244        40
``s_axi_rdata[8]``    output     south  M5     311.340        41
``s_axi_bready``      input      south  M5     311.436        42
``s_axi_rdata[9]``    output     south  M5     311.532        43
``s_axi_wdata[0]``    input      south  M5     311.628        44
``s_axi_wdata[10]``   input      south  M5     311.724        45
``s_axi_wdata[11]``   input      south  M5     311.820        46
``s_axi_awaddr[11]``  input      south  M5     311.916        47
``s_axi_bvalid``      output     south  M5     312.012        48
``s_axi_wdata[12]``   input      south  M5     312.108        49
``s_axi_wdata[13]``   input      south  M5     312.204        50
``s_axi_awaddr[10]``  input      south  M5     312.300        51
``s_axi_wdata[14]``   input      south  M5     312.396        52
``s_axi_awvalid``     input      south  M5     312.492        53
``s_axi_awready``     output     south  M5     312.588        54
``s_axi_rready``      input      south  M5     312.684        55
``s_axi_rvalid``      output     south  M5     312.780        56
``s_axi_wdata[15]``   input      south  M5     312.876        57
``s_axi_arvalid``     input      south  M5     312.972        58
``s_axi_wdata[16]``   input      south  M5     313.068        59
``s_axi_wdata[17]``   input      south  M5     313.164        60
``s_axi_arready``     output     south  M5     313.260        61
``s_axi_araddr[9]``   input      south  M5     313.356        62
``s_axi_araddr[7]``   input      south  M5     313.452        63
``s_axi_araddr[6]``   input      south  M5     313.548        64
``s_axi_araddr[8]``   input      south  M5     313.644        65
``s_axi_awaddr[7]``   input      south  M5     313.740        66
``s_axi_awaddr[6]``   input      south  M5     313.836        67
``s_axi_awaddr[8]``   input      south  M5     313.932        68
``s_axi_awaddr[9]``   input      south  M5     314.028        69
``s_axi_wdata[18]``   input      south  M5     314.124        70
``s_axi_wdata[19]``   input      south  M5     314.220        71
``s_axi_wdata[1]``    input      south  M5     314.316        72
``s_axi_wdata[20]``   input      south  M5     314.412        73
``s_axi_wdata[21]``   input      south  M5     314.700        74
``s_axi_wdata[22]``   input      south  M5     314.796        75
``s_axi_bresp[0]``    output     south  M5     314.892        76
``s_axi_bresp[1]``    output     south  M5     314.988        77
``s_axi_rresp[0]``    output     south  M5     315.084        78
``s_axi_rresp[1]``    output     south  M5     315.180        79
``s_axi_wdata[23]``   input      south  M5     315.276        80
``s_axi_wdata[24]``   input      south  M5     315.372        81
``s_axi_wdata[25]``   input      south  M5     315.468        82
``s_axi_wdata[26]``   input      south  M5     315.564        83
``s_axi_wdata[27]``   input      south  M5     315.660        84
``s_axi_wdata[28]``   input      south  M5     315.756        85
``s_axi_wdata[29]``   input      south  M5     315.852        86
``s_axi_wdata[2]``    input      south  M5     315.948        87
``s_axi_wdata[30]``   input      south  M5     316.044        88
``s_axi_wdata[31]``   input      south  M5     316.140        89
``s_axi_wdata[3]``    input      south  M5     316.236        90
``s_axi_wdata[4]``    input      south  M5     316.332        91
``s_axi_wdata[5]``    input      south  M5     316.428        92
``s_axi_wdata[6]``    input      south  M5     316.524        93
``s_axi_wdata[7]``    input      south  M5     316.620        94
``s_axi_wdata[8]``    input      south  M5     316.716        95
``s_axi_wdata[9]``    input      south  M5     316.812        96
``s_axi_wready``      output     south  M5     316.908        97
``s_axi_wstrb[0]``    input      south  M5     317.004        98
``s_axi_wstrb[1]``    input      south  M5     317.100        99
``s_axi_wstrb[2]``    input      south  M5     317.196        100
``s_axi_wstrb[3]``    input      south  M5     317.292        101
``s_axi_wvalid``      input      south  M5     317.388        102
``s_axi_araddr[0]``   input      south  M5     334.668        103
``s_axi_araddr[1]``   input      south  M5     334.764        104
``s_axi_awaddr[0]``   input      south  M5     334.860        105
``s_axi_awaddr[1]``   input      south  M5     334.956        106
====================  =========  =====  =====  =============  =====

Supply pins and the straps of their nets:

=======  =========  ==========  ====================
supply   direction  pin shapes  straps in the layout
=======  =========  ==========  ====================
``VDD``  inout      63 on M9    1116 on M8, 63 on M9
``VSS``  inout      63 on M9    1135 on M8, 63 on M9
=======  =========  ==========  ====================

.. pin table end
