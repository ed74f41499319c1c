Pilotfish-LDPC interface
========================

The block has four interfaces: the LLR input from the burst-mode receiver
DSP, the output to the upstream framer, an AXI4-Lite slave for control, and
the clock, reset and test pins. Everything here is seen at the ports and the
registers, and is enough to verify the block from outside.

Ports
-----

========================  =====  ======  =========  =========================================
port                      dir    width   clock      use
========================  =====  ======  =========  =========================================
``clk``                   in     1       n/a        core clock, 1.475 GHz
``axi_clk``               in     1       n/a        ``clk`` divided by 2, rising edges aligned
``rst_n``                 in     1       ``clk``    core reset, active low
``axi_rst_n``             in     1       axi_clk    AXI reset, active low
``llr_valid``             in     1       ``clk``    beat valid
``llr_data``              in     64      ``clk``    16 LLRs, LLR k in bits 4k+3 to 4k
``llr_burst_start``       in     1       ``clk``    first beat of a burst
``llr_burst_end``         in     1       ``clk``    last beat of a burst
``llr_profile``           in     3       ``clk``    profile, read on the start beat
``out_valid``             out    1       ``clk``    data beat valid
``out_ready``             in     1       ``clk``    framer takes the data beat
``out_data``              out    64      ``clk``    64 information bits
``out_last``              out    1       ``clk``    last beat of a codeword
``out_status_valid``      out    1       ``clk``    status word valid
``out_status_ready``      in     1       ``clk``    framer takes the status word
``out_status``            out    32      ``clk``    status word
``s_axi_awaddr``          in     12      axi_clk    write address
``s_axi_awvalid``         in     1       axi_clk
``s_axi_awready``         out    1       axi_clk
``s_axi_wdata``           in     32      axi_clk
``s_axi_wstrb``           in     4       axi_clk    byte strobes
``s_axi_wvalid``          in     1       axi_clk
``s_axi_wready``          out    1       axi_clk
``s_axi_bresp``           out    2       axi_clk    always OKAY
``s_axi_bvalid``          out    1       axi_clk
``s_axi_bready``          in     1       axi_clk
``s_axi_araddr``          in     12      axi_clk    read address
``s_axi_arvalid``         in     1       axi_clk
``s_axi_arready``         out    1       axi_clk
``s_axi_rdata``           out    32      axi_clk
``s_axi_rresp``           out    2       axi_clk    always OKAY
``s_axi_rvalid``          out    1       axi_clk
``s_axi_rready``          in     1       axi_clk
``scan_en``               in     1       n/a        scan shift enable, 0 in function
``scan_mode``             in     1       n/a        scan mode, 0 in function
``scan_in``               in     16      n/a        scan chain inputs
``scan_out``              out    16      n/a        scan chain outputs
========================  =====  ======  =========  =========================================

The LLR input has no backpressure. ``llr_data``, ``llr_burst_start``,
``llr_burst_end`` and ``llr_profile`` are read only when ``llr_valid`` is 1.
Both output channels are valid/ready: a transfer happens on a rising edge
of ``clk`` where valid and ready are both 1, and valid and the payload hold
until then.

Registers
---------

Registers are 32 bits wide at word addresses. The two low address bits are
ignored. Reads of an unlisted address return 0 and writes to it are ignored.
Bits outside the fields read 0 and ignore writes. Write strobes are honored
per byte.
Counters count on ``clk``, wrap at 2^32 and are cleared by the core reset.

=======  ==============  ====  ==================  ============================================
offset   name            type  reset               fields
=======  ==============  ====  ==================  ============================================
0x000    ID              RO    0x50464C44          block identifier
0x004    CONTROL         RW    0x00000001          [0] enable: bursts that start while 0 are ignored
0x008    DELIM_LO        RW    0x945E0DA7          pattern bits 31 to 0, staged
0x00C    DELIM_HI        RW    0xB2F16C3A          pattern bits 63 to 32; a write commits both halves, whatever its strobes
0x010    DELIM_CFG       RW    0x00400008          [6:0] threshold, [23:16] window in beats
0x014    DECODE_CFG      RW    0x0000E00A          [3:0] iteration limit, [15:8] fill mark in words (a pressure stop can come at 192 words when the mark is higher, see the specification, section Input-pressure stop)
0x018    STATUS          RO    0                   [0] slot A busy, [1] slot B busy, [16:8] input buffer fill
0x020    CODEWORDS       RO    0                   status words sent for decoded codewords
0x024    FAILED          RO    0                   status words sent with pass 0 (decoded ones)
0x028    PRESSURE        RO    0                   status words sent with the pressure flag
0x02C    DROPPED         RO    0                   dropped codewords
0x030    NO_DELIMITER    RO    0                   bursts without a delimiter in the window
0x034    TRUNCATED       RO    0                   truncated codewords
0x038    OCCUPANCY       RO    0                   slot-cycles: each cycle adds the number of occupied slots
=======  ==============  ====  ==================  ============================================

The pattern in use is 0xB2F16C3A945E0DA7 after reset. A write to DELIM_LO
only stages the low half. A write to DELIM_HI loads the pattern with the
written high half and the staged low half, so a pattern changes at one
moment. DELIM_LO reads back the staged value.

The iteration limit is taken as 1 when 0 is written and as 10 when more than
10 is written. The register reads back what was written.

A slot is occupied from the start of its load until its park area has been
written and it could load again, so OCCUPANCY divided by two is the block's
decode time. The testbench derives the throughput figure from it.

The two slots are symmetric. A codeword adds the same slot-cycles to
OCCUPANCY whichever slot decodes it, to within one cycle, unless its park
has to wait for the park of the other slot.

Status word
-----------

=======  =============  ===================================================
bits     field          meaning
=======  =============  ===================================================
7:0      row_groups     row groups whose updates were applied
11:8     iterations     ceil(row_groups / 24)
14:12    profile        profile of the codeword
15       reserved       0
16       pass           the decode ended by an early stop, or its parity pass found a zero syndrome of the hard decisions; 0 for a pressure stop
17       pressure       stopped by input pressure
18       dropped        input buffer full, no data sent
19       truncated      burst ended inside the codeword, no data sent
23:20    limit          iteration limit in force, after clamping to 1..10
31:24    sequence       codeword number in arrival order, modulo 256
=======  =============  ===================================================

Dropped and truncated codewords have row_groups, iterations and pass at 0.
A pressure-stopped codeword has pass 0. Every codeword that was started
after its burst's delimiter has a sequence number and exactly one status
word, except a drop beyond the run limit (section Where requests meet).
Data beats and status words are each in sequence order. The framer may
take the data of codeword n only after the status word of codeword n + 3,
or take status word n only after the data beats of codeword n, taking a
status word that shows dropped or truncated without waiting, and the block
never stalls. Waiting for the status word of n + 4 before taking the data
of n can stall it. A framer that holds a status word for the data of a
later codeword can stall the block, because while status word n waits,
codewords after n + 13 may be dropped and carry no data. Under the first
order, the data of the last three codewords before a pause in the input
waits until later codewords arrive.

Where requests meet
-------------------

==========================================  ===============================================================
case                                        outcome
==========================================  ===============================================================
AXI read and write of one register at once  both are taken; the read returns the value before the write
AW before W, or W before AW                 either order; the write happens once both are taken, and the register changes at the ``axi_clk`` edge at which BVALID rises; a read or a burst start beat sampled at that edge or before sees the old value
second write before B is taken              AWREADY and WREADY stay 0 until B is taken
register write during a burst               the open burst keeps the settings taken at its start
register write during a decode              a queued or decoding codeword keeps its own limit
pattern written as two halves               takes effect on the DELIM_HI write, at the next burst start
burst start while a burst is open           the open burst ends before the start beat, also when the new burst is ignored (CONTROL.enable 0)
both slots finish together                  output order is by sequence, whatever the finishing order
framer holds ``out_ready`` low              parked results wait, then slots wait, then the input buffer fills; status words are still sent up to the fourth decoded codeword from the oldest one whose data is not taken, so status runs up to 3 codewords ahead of data
framer holds ``out_status_ready`` low       status words wait; the data channel still runs ahead, as codewords n + 1 to n + 13 start normally while status word n waits, and later ones may be dropped
input buffer full                           the arriving codeword is dropped whole and gets a status word, except beyond the run limit below
==========================================  ===============================================================

The queue of status words holds a run of consecutive dropped codewords as one
entry with a count of up to 2^32 - 1, so a framer stall loses no status word
before 2^32 - 1 drops, 14.6 s at the fastest drop rate of one codeword every
five beats. A drop that finds the queue full joins the run at its tail, and
its status word then carries the run's profile and limit. A drop that finds
the queue full with its last run at the top of the count gets no status
word, and the status words after it keep their own sequence numbers.

PRESSURE, DROPPED and TRUNCATED count when the status word is taken, as
CODEWORDS and FAILED do, so once every status word is out PRESSURE equals
the number of status words with the pressure flag. NO_DELIMITER counts when
a burst's search ends without a match: at the beat that closes its window,
at its end beat, or when the next start beat or an AXI reset closes it.

Resets
------

Each clock domain has its own reset pin, synchronized by two flip-flops and
used synchronously. Cycle k below is the first rising edge at which the pin
is sampled high.

==============  ==============================  =========================================
reset           what it clears                  first transfer accepted
==============  ==============================  =========================================
``rst_n``       front end, buffer, slots,       LLR beat at ``clk`` edge k + 2
                queues, output, counters,
                sequence numbers (the next
                is 0)
``axi_rst_n``   settings, AXI channels          AXI address or data at ``axi_clk`` edge k + 3
==============  ==============================  =========================================

The core domain enters reset at the second ``clk`` edge after the one that
first samples ``rst_n`` low. From that edge until the domain leaves reset,
``out_valid`` and ``out_status_valid`` are 0, LLR beats are discarded, and
register reads of counters whose address is taken after that edge return 0.
A read taken earlier returns the count before the reset. The settings are
kept, because they are on ``axi_clk``.

While ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0. The settings
return to their reset values. The front end sees the AXI domain's reset
through one ``clk`` flip-flop. Let m be the ``clk`` edge that coincides with
the first ``axi_clk`` edge that samples ``axi_rst_n`` low, and K the ``clk``
edge that coincides with ``axi_clk`` edge k of the table. LLR beats are
discarded from ``clk`` edge m + 4, and a burst start beat is taken again from
``clk`` edge K + 4. An open burst is ended as at a burst end, so a remainder
of 16 LLRs or more is a truncated codeword. LLR beats are discarded until the
next burst start after the AXI domain leaves reset, because the settings that
the burst was started with are gone.
Codewords already queued keep their own settings and are decoded normally.

Test
----

In ``shift`` mode the chip drives ``scan_en`` and ``scan_mode`` high and both
clocks at 200 MHz. The chip must bypass its divide-by-2 in shift mode, so that
``axi_clk`` runs at the same 5 ns. There are 16 chains, ``scan_in[n]`` to
``scan_out[n]``. In function, ``scan_en`` and ``scan_mode`` are 0.

With ``scan_mode`` at 1 each reset pin reaches its domain directly, without
the two synchronizer flip-flops. The first transfer after a reset is then
accepted two edges earlier than the Resets table gives (an AXI address or
data at ``axi_clk`` edge k + 1).
