Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second reading of the
plan against the requirements added S1 to S5. Changes that the
specification made to the plan (C1 to C3) got the same review, and so did
the two faults that the sign-off of the layout found (L1 and L2). Every
finding below holds for the plan as it was, and each row names the test or
run that covers it. A row whose cover is not yet run says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 36 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - blocker
     - The throughput figure counted workload cycles over bits received at
       line rate, so any guard time or the final drain pushed it over 2048
       even with an infinitely fast decoder.
     - The figure is slot occupancy, summed, halved and scaled to 17280
       bits (the OCCUPANCY register). No drop at line rate is a separate
       assertion.
     - bench run ``workload`` (figure and drop assertion)
   * - R2
     - blocker
     - At line rate, a codeword needing more than about five iterations
       made the next codewords wait for the in-order output, and input was
       dropped.
     - Finished slots park in spare APP words and load at once. An
       input-pressure stop ends the older decode, or its parity pass after
       the limit, at a fill mark, or at 192 words while the other slot's
       park area waits behind the older codeword, flagged with the row
       groups run. Drops get ordered status words.
     - bench run ``hard_line_rate`` (pressure stop replayed bit-exact);
       core unit tests ``blocked`` and ``held`` (a finished slot that waits
       behind the older codeword allows the stop, one that waits only for
       the framer does not), ``line_rate`` (mixed profiles behind a noise
       codeword, no drop), ``limit_end`` (the stop ends a parity pass)
       and ``parity_reset`` (it still does after a core reset cut off a
       parity row group), each also from random initial values; line-rate
       draws of the top-level testbench (``make line-rate-sim``), among
       them stops of parity passes from random initial values
   * - R3
     - blocker
     - A heavily shortened profile cost a full mother-code decode per
       codeword and overflowed the buffer within a burst.
     - Wholly shortened columns are skipped, punctured words are made at
       load time, and each profile is budgeted in the specification.
     - bench run ``profiles``; model budget table
   * - R4
     - major
     - Four bits a lane for the min1 index cannot hold edges 16 to 22 of a
       weight-23 row.
     - The record spans nine words, with idx bit 4 in word 8.
     - bench run ``review``; model test of a weight-23 row
   * - R5
     - major
     - At limit 1 on a clean channel the 24-group clean window cannot
       complete, so a valid codeword was flagged as failed.
     - A read-only parity pass at the limit decides pass or fail.
     - bench run ``limits``; model test at limit 1
   * - R6
     - major
     - VC buffer write and write-phase read fell on one parity.
     - VC write at stage 5 (odd for slot A), read at stage 6 (even). Each
       wrapper asserts one access a cycle.
     - wrapper assertions in every bench run
   * - R7
     - major
     - A 23-edge row group followed by a 22-edge one made two APP writes in
       one cycle.
     - Reads of a group with fewer edges are held back by the difference.
     - wrapper assertions; bit-exact output over every block-row step
   * - R8
     - major
     - Rotation kept in ROM gave wrong parked words after an early stop in
       mid-iteration.
     - A 7-bit rotation register per APP word and slot.
     - bench run ``review`` (early stop in mid-iteration)
   * - R9
     - major
     - The north row as drawn needed 465 um of macro width in a 330 um
       outline.
     - Two tiers of lane-group blocks with pin channels, the input buffer
       in the south row, macro bits mapped by range.
     - first placement, congestion map, floorplan check script
   * - R10
     - major
     - A burst start in the cycle after reset release was lost, and an
       AXI ready that is not a register could take a transfer in reset.
     - Each port's first accepting cycle is specified. AXI readies are
       registers low in reset.
     - bench run ``resets``
   * - R11
     - minor
     - LANES is not continuous: 100 lanes do not tile a circulant.
     - Legal values are 64 and 128.
     - first synthesis record
   * - R12
     - minor
     - The flop count puts 128 lanes near 90,000 to 100,000 cells, so a
       careless reading of the sizing rule could pick 64 lanes.
     - The estimate is corrected, and LANES takes the legal value nearest
       80,000 from the measured count.
     - first synthesis record
   * - S1
     - major
     - The workload could pass with 16% of its codewords pressure-stopped,
       since the stop count had no bound.
     - The workload run fails on any pressure stop at the stated operating
       point and limit.
     - bench run ``workload``
   * - S2
     - major
     - One waiting codeword stopped both slots: while the first parked,
       the fill stayed above the mark and the rule stopped the other slot.
     - A stop needs both slots in decode and neither stopping, in its
       parity pass, parking or loading. The rule is armed again only after
       the next load.
     - bench run ``pressure`` (one stop for one waiting codeword)
   * - S3
     - major
     - An AXI reset alone in mid-traffic changed the settings of a burst in
       progress and of queued codewords.
     - Settings are captured at burst start and go with each codeword, the
       profile shape is a ROM, and LLR input is discarded from an AXI reset
       until the next burst start.
     - bench run ``resets``
   * - S4
     - major
     - A long framer stall dropped more codewords than the status queue
       could hold, and status words were lost.
     - A run of drops is one queue entry with a count, expanded at the
       output.
     - bench run ``stall``
   * - S5
     - major
     - For a short profile the 18 check-bank accesses a row group, not the
       edge count, set the decode time.
     - Only the check words that hold a present edge are accessed, and the
       check-port rule is in the scheduler's stalls and in the budget.
     - model budget table; bench runs ``profiles`` and ``pressure``
       (profile 7 at line rate, no stop)
   * - C1
     - major
     - With a per-group read order, a lane needs all 23 stored signs of a
       row before its first edge, which doubles the sign registers.
     - Reads and writes in edge order, with every circulant of a column at
       one shift parity, so consecutive row groups never share a word. The
       scoreboard still guards every race.
     - model stall count; bit-exact bench runs
   * - C2
     - major
     - Checking "no APP sign changed" needs the read sign of every edge at
       write time, about 12,000 flip-flops over the lanes.
     - A row group is clean only when both the read and the new APP sign
       equal the VC sign, which implies no change and needs no storage.
     - model tests; bench run ``review``
   * - C3
     - minor
     - Storing VC signs needs the XOR of all stored signs before the first
       edge.
     - The record stores each edge's check-to-variable sign instead.
     - bit-exact bench runs
   * - L1
     - major
     - The specification's limits gave the 64x256 SRAM a memory figure of
       0.0, since its Liberty power is already above its 2.5 mW figure. The
       power setting takes only figures above zero, so the power check
       wrote its report and refused the limit, and neither power nor static
       drop was judged by sign-off in runs r23 to r28.
     - The corrected limits leave the 64x256 out of the memory figures: it
       counts at its Liberty power alone, and the 256x256 keeps 0.85 mW.
       The pending list's power row, which called the refusal a fault of the
       command, is gone.
     - run r29 (power passed, 193.68 mW; drop judged on both rails); runs
       r31 and r32 (whole sign-off and release bars, power passed); run r39
       (sign-off record of the current layout, power passed)
   * - L2
     - major
     - The first bump plan centred the lattice on the block, which left the
       north corner SRAMs 95 um from the nearest bump of their rail (4.25%
       and 4.27% in r29). The grid also met the pin channels and macro
       columns only in the band, so no offset of the lattice alone brought
       both rails under 2% (3.2% and 3.4% at the south pin channels in the
       flow's analysis).
     - The core mesh keeps its M8-M9 arrays at the macro edges where no
       macro-grid array faces them, and the block states its place on the
       chip's bump lattice: a VDD bump's centre at (29.6, 10.0) um in its
       frame (floorplan notes, section Feed offset; integration notes,
       section Static drop).
     - run r30 (sign-off power and drop at the new offset and grid); runs
       r31 and r32 (whole sign-off and release bars, 1.82% and 1.83%); run
       r39 (current layout with the channel-foot blockage, drop passed)
