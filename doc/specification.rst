Pilotfish-LDPC specification
============================

Pilotfish-LDPC decodes the 50G-PON upstream LDPC code for one PON port. LLRs
from the burst-mode receiver DSP are searched for the burst delimiter,
rebuilt into mother-code codewords and decoded by a layered offset min-sum
decoder with 128 node lanes. Two codewords are in decode at once and share
the lanes on alternate cycles. The block is one flat level on ASAP7, clocked
at 1.475 GHz (678 ps), with 18 single-port SRAM macros.

This document is the plan of the block. The ports and registers, and what is
seen at them, are given in the interface specification. The reference model
(``model/``) implements every rule here bit for bit.

Code
----

The mother code is a (17664, 14592) quasi-cyclic code, a 12 x 69 array of
256 x 256 circulants (Z = 256). Columns 0 to 56 carry information and
columns 57 to 68 parity. See "High-Throughput Phased Decoder with Persistent
Candidate Tracking for 50G-PON LDPC Codes", Section 2.1.

The standard's shift table is not available to us, so we use a base matrix
of the same shape from our own generator (``model/base_matrix.py``). It has
six rows of weight 23 and six of weight 22 (270 circulants), a dual-diagonal
parity part and no 4-cycles, and all circulants of one column have shifts of
the same parity (see Read and write order). The parity part is the usual one for
dual-diagonal codes: column 57 has three circulants (rows 0, 6 and 11, with
shifts a, 0 and a, a even), and column 57 + j for j = 1 to 11 has identity
circulants on rows j - 1 and j. The table is held in the scheduler's ROM, so
the standard's table can be dropped in by regenerating the ROM. This is an
open item until the standard's table is available.

A circulant with shift s at (row r, column c) connects check row k of block
row r to variable (k + s) mod 256 of column c. Mother-code bit j lies in
column j / 256 at position j mod 256.

Profiles
~~~~~~~~

The burst-start marker selects one of eight profiles. A profile sets the
number of information bits K, counted with the punctured ones. Bits 0 to 383
are punctured, bits K to 14591 are shortened (known zero), and the
transmitted codeword is bits 384 to K - 1 followed by the parity bits 14592
to 17663, in that order. Its length is N = K + 2688. Columns at or above
C = ceil(K / 256) are shortened completely and are skipped in decode.

=======  =======  ======  ====  ===============  =================
profile  K        N       C     buffer words     output beats
=======  =======  ======  ====  ===============  =================
0        14592    17280   57    136              228
1        13056    15744   51    124              204
2        11520    14208   45    112              180
3        9984     12672   39    100              156
4        7296     9984    29    80               114
5        5120     7808    20    62               80
6        3072     5760    12    46               48
7        1024     3712    4     30               16
=======  =======  ======  ====  ===============  =================

Profile 0 is the full-length codeword (17280 bits, 12.44 Gb/s at one
codeword per 2048 cycles). Every N is a multiple of 16 and every K a
multiple of 64. The profile table is a ROM, not a register, so a codeword's
shape never changes while it is queued. Buffer words are the words that hold
at least one received LLR, 2 (C - 1 + 12).

Number formats
--------------

========================  ===========================================
quantity                  format
========================  ===========================================
channel LLR               4-bit two's complement, -7 to +7
APP, variable-to-check    6-bit two's complement, saturated to -31..31
check magnitude           4 bits, 0 to 15
check-to-variable         sign and magnitude 0 to 14
========================  ===========================================

A negative LLR or APP means bit 1. A zero APP gives bit 0. An LLR of -8
received on the input is taken as -7. Punctured bits load as 0 and
shortened bits as +7.

Check node
~~~~~~~~~~

The lanes run offset min-sum with an offset of 1 LSB and no scaling. Check
messages are kept compressed as in "High-Throughput Phased Decoder with
Persistent Candidate Tracking for 50G-PON LDPC Codes", Section 2.2: the two
smallest magnitudes, the edge index of the smallest and one sign per edge.

The edge index e of a circulant is its position among the nonzero
circulants of its block row, in increasing column order (0 to 22). Skipped
circulants keep their index. For each row of a row group, with edges taken
in any order:

1. ``CVold(e)`` comes from the stored record of the previous iteration:
   magnitude ``max((e == idx ? min2 : min1) - 1, 0)``, with the stored
   sign of edge e. In the first iteration it is 0.
2. ``VC(e) = sat(APP(e) - CVold(e))``, with ``sat`` clipping to -31..31.
3. ``m(e) = min(|VC(e)|, 15)`` and ``s(e) = VC(e) < 0``.
4. The new record starts at min1 = min2 = 15, idx = 0. For each edge, if
   ``m < min1`` then min2 takes min1, min1 takes m and idx takes e;
   otherwise if ``m < min2`` then min2 takes m. Signs of skipped edges are
   stored as 0.
5. ``CVnew(e)`` has magnitude ``max((e == idx ? min2 : min1) - 1, 0)``, and
   is negative when the XOR of all new signs s differs from ``s(e)``. Its
   sign is what the record stores for edge e.
6. ``APP(e) = sat(VC(e) + CVnew(e))``.

Equal magnitudes give equal messages whatever the edge order, so results do
not depend on the read order.

Decode schedule
---------------

Row groups
~~~~~~~~~~

A row group is 128 check rows of one block row, the even rows (h = 0) or
the odd rows (h = 1). Row group g = 2r + h runs block row r, and an
iteration runs g = 0 to 23 in order. Lane i serves check row 2i + h. For a
circulant with shift s, let w = (h + s) mod 2 and t = floor((h + s) / 2)
mod 128. Lane i then meets variable 2 ((i + t) mod 128) + w of the column,
so the row group reads one 128-variable half of each column, and the lanes
need a rotation of t on 128 entries. The two row groups of one block row
touch opposite halves of every column.

APP words hold the even (w = 0) or odd (w = 1) variables of one column, at
word address 2c + w. A word is stored with a rotation ts: entry i holds
variable 2 ((i + ts) mod 128) + w. A read for rotation t is rotated by
(t - ts) mod 128, so that lane i receives entry (i + t - ts) mod 128. Writes
are in lane order, and the word's rotation becomes t. The scheduler keeps ts
in a 7-bit register per APP word and slot (138 x 7 x 2 flops), cleared when
a codeword is loaded, because a decode can stop after any row group and
parking must undo the rotation each word really has.

Slots and cycle parity
~~~~~~~~~~~~~~~~~~~~~~

Slot A owns APP bank A, VC bank A and check bank A; slot B the B banks. A
one-bit phase toggles every core cycle from reset. Slot A reads its APP and
VC banks on even cycles (phase 0) and writes them on odd cycles; slot B the
other way. Check banks are private to their slot and take one access in any
cycle. Every memory wrapper asserts at most one access a cycle.

Read and write order
~~~~~~~~~~~~~~~~~~~~

Within a row group, edges are read and written in increasing edge index,
skipped edges left out. The base matrix is built so that this order races
no write. Every circulant of one column has the same shift parity, so two
consecutive row groups (also row group 23 and row group 0 of the next
iteration) always touch opposite halves of a shared column. A race is then
only possible between row groups g and g + 2, where the early reads of
g + 2 meet the late writes of g. A scoreboard of APP words with a pending
write stalls any read that would still race a write, so results never
depend on the schedule, and the model counts the stalls that remain
(``model/schedule.py``). The edge table (column, half and rotation of each
edge of each row group) and the per-profile edge counts are a ROM that the
model generates.

We chose a fixed order over a per-group order ROM because the stored check
signs can then be read and written a word at a time in edge order, which
saves about 6,000 flip-flops over the lanes.

A row group's write phase must not overlap the previous one's. When a group
has fewer edges than the one before it, its reads are held back by the
difference. A slot's check bank takes one access a cycle, so a short row
group can make more record accesses than it has cycles (the check-port
rule). An APP read is therefore held until the record words and the sign
word that its edge needs have been fetched, and a row group takes at least
three read slots, so that its record is written before the next group's
finalize replaces the lane registers. Word 8 is read twice from the second
iteration on: early for idx bit 4, and again for the signs of edges 20 to
22.

Column skipping
~~~~~~~~~~~~~~~

Circulants in columns at or above C (and below 57) are left out of the row
groups. A known zero then adds no sign and never sets a minimum, which is
the exact message for it. The partly shortened column C - 1 keeps its +7
LLRs. The model skips the same circulants.

Early stop
~~~~~~~~~~

A row group is clean when every row's parity of the APP signs as read is
even, and every edge of every lane has ``sign(APP as read) == s(e)`` and
``sign(new APP) == s(e)``. The second condition is stronger than "no APP
sign changes", and is cheaper, because both signs are compared with the VC
sign at the stage where each is at hand. A counter of consecutive clean row
groups runs across iteration boundaries and starts at 0 for each codeword.
The decode stops with pass when it reaches 24.

The clean flag of group g is known at its last APP write. Group g + 1 has
not written yet at that point, so the stop discards the reads of g + 1 and
g + 2 and nothing else.

Iteration limit and parity pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit L (1 to 10) is captured at burst start and goes with each
codeword. A written 0 is taken as 1, and values above 10 as 10. After 24 L
row groups without an early stop, a read-only parity pass reads the
row groups 0 to 23 - n, where n is the clean counter. The other n row
groups were confirmed by the counter. The codeword passes when every row
parity in the pass is even, which is the same as a zero syndrome of the
final hard decisions, so a valid codeword is never flagged as failed,
unless a pressure stop ends the pass (section Input-pressure stop).

Input-pressure stop
~~~~~~~~~~~~~~~~~~~

A pressure stop is raised when all of the following hold:

* a complete codeword waits in the input buffer,
* the input buffer's fill is at or above the fill mark (``DECODE_CFG``),
  or at or above 192 words while the other slot's park area holds a
  codeword younger than the older slot's codeword,
* the slot holding the older codeword is in decode and not stopping, or
  it has reached its limit and its parity pass has row groups left to
  read,
* the other slot is in decode and not stopping, or it has finished and
  waits for its park area while that area holds a codeword younger than
  the older slot's codeword.

A slot is stopping from the cycle in which its early stop is decided, once
a pressure stop is set for it, and while it reads the last row group of its
limit, so a pressure stop never lands on the limit boundary. A slot that
waits for a park area holding an older codeword waits only for the framer,
and allows no stop.

The slot holding the older codeword then stops at its next row-group
boundary in the same way as an early stop. Its status gives the row groups
run and the pressure-stop flag, and its pass flag is 0. The condition is
evaluated again only after the next load has finished, so one waiting
codeword stops one decode. When an early stop and a pressure stop fall on
the same row-group boundary, the early stop wins. A pressure stop raised
while row groups in flight still complete the older slot's early stop gives
way to it. The status then carries the pass flag and no pressure flag. The
condition is not armed again, because the slot frees as the pressure stop
would have freed it, and the load that follows arms it.

A stop set after the limit ends the parity pass at its next row-group
boundary, once the row groups already read have been checked. The status
then gives all 24 L row groups, the pressure-stop flag and pass 0, and the
output is the decode after those row groups. A stop that comes after the
parity pass has read its last row group does not change the status.

The fill levels follow from line rate, at which a full-length codeword's
136 words arrive in 2,049 cycles, one word every 15.1 cycles. The stopped
slot frees after its current row group, the drain and its park, about 340
cycles for a full-length codeword, while 23 words arrive. The reset fill
mark of 224 leaves 32. A park area that holds a codeword younger than the
older slot's codeword frees later. The stopped codeword must park and be
sent, the parked codeword must be sent, and only then can the other slot
park its own result. With full-length codewords that is about 1,130 cycles
from the stop, or 75 words. The slot that the stop freed has meanwhile
loaded the oldest waiting codeword, which can be as short as 30 words
(profile 7), so at least 45 words of room are needed, and 192 words leaves
64. A slot that reaches its limit runs a parity pass of up to 24 row groups
before it parks, about 1,100 cycles for a full-length codeword, so a stop
can end the parity pass too.

Parking and output order
~~~~~~~~~~~~~~~~~~~~~~~~

A finished slot parks its hard decisions: it reads the information words
of columns 0 to C - 1 through the rotator with a target rotation of 0,
packs their signs in natural order and writes them to the park area of its
own APP bank (19 words of 768 bits, bits 768 p to 768 p + 767 of the
information in word p). Bits at and above K are 0. The slot is then free to
load its next codeword, while the output sends the parked words. A slot
that finishes while its park area still holds an unsent codeword waits.
Its status word is final when it finishes and goes to the status queue at
once, so a status word never waits for a park area. A park area is free
once its last park word has been read, whether or not its status word has
been taken.
One slot parks at a time, slot A first when both are ready, because the
even half of a column waits in one 128-bit register until its odd half is
read.

Results leave in arrival order. Every codeword that is started gets a
sequence number, including those later dropped or truncated.

Pipeline
--------

Cycles count from the APP read of a row group's last edge (cycle 0, slot
A, even). The row-group latency is the time from that read to the APP
write of the group's first updated word, and is at most 11 cycles.

=====  ===========================================================
cycle  step
=====  ===========================================================
0      APP read address at the macros (A even, B odd)
1      read data, A/B select, register
2, 3   rotator, two register stages
4      VC = APP - CVold, saturate, register; read sign and parity
5      VC buffer write (A odd); min1, min2, idx and sign update
6      finalize; VC buffer read address from the write order (A even)
7      VC data, CVnew, APP = VC + CVnew, saturate, register
8-10   write data to the APP macros, one register near the macros
11     APP write (A odd)
=====  ===========================================================

Each edge takes the same steps, so the k-th edge of the write order is
written at cycle 11 + 2k.

======================  =================  ==========  ============
bank                    access             stage       parity (A)
======================  =================  ==========  ============
APP                     decode read        0           even
APP                     decode write       11          odd
APP                     load write         n/a         odd
APP                     park read, write   n/a         even, odd
APP                     output read        n/a         even
VC buffer               write              5           odd
VC buffer               read               6           even
check                   record read/write  any         any
input buffer            assembler write    n/a         odd
input buffer            loader read        n/a         even
======================  =================  ==========  ============

Slot B uses the opposite parities on its own banks. The input buffer has
one port for both slots, and its parities are absolute.

A write must land on its bank's write parity, so a stage added anywhere
costs two cycles a row group.

Memories
--------

======================  =====================  ============  ====================
memory                  macros                 word          words used
======================  =====================  ============  ====================
input buffer            2 x fakeram7_256x256   512 bits      circular, 256
APP                     6 x fakeram7_256x256   768 bits      138 a slot, 19 park
VC buffer               6 x fakeram7_64x256    768 bits      64 a slot
check                   4 x fakeram7_256x256   512 bits      216 a slot
======================  =====================  ============  ====================

Macro k of a bank holds data bits 256k to 256k + 255.

* Input buffer: LLR i of a word is bits 4i to 4i + 3. Words are written in
  the order of the loaded codeword, column by column, even word first.
* APP: entry i of a word is bits 6i to 6i + 5. Decode words are at 2c + w
  (0 to 137). Park word p is at 192 + p.
* VC buffer: address 32 (g mod 2) + e holds the VC word of edge e of row
  group g. Two row groups are live at most, because of the hold rule.
* Check: row group g of a slot uses words 9g to 9g + 8. Lane i owns bits
  4i to 4i + 3 of every word, so the words are lane-local. The record holds
  min1, min2, idx and, for each edge, the sign of its check-to-variable
  message (the XOR of all VC signs but its own). Storing that sign in place
  of the VC sign means a lane never needs the whole row's sign before the
  first edge. The nibbles are: word 0 min1, word 1 min2, word 2 idx bits 3
  to 0, words 3 to 7 the signs of edges 0 to 19 (four a word, the lowest
  edge in bit 0), word 8 idx bit 4 in bit 0 and the signs of edges 20 to 22
  in bits 1 to 3. Only the words that hold a present edge are read and
  written, so a short row group makes fewer accesses.

Input
-----

Bursts
~~~~~~

A burst starts with the beat that has ``llr_burst_start`` and ends with the
beat that has ``llr_burst_end`` (one beat may carry both). LLR k of a beat
is ``llr_data[4k+3:4k]``, and k = 0 is the earliest. The profile is taken
from ``llr_profile`` on the start beat, and the delimiter pattern,
threshold, window and iteration limit from the registers at the same
moment. A start beat while a burst is open ends the open burst before that
beat. Beats outside a burst are ignored. A burst that ends, is closed by a new
start, or is ended by an AXI reset while its delimiter is still being
searched for counts as having no delimiter. A partial last payload beat is
dropped by the front end, so a truncated codeword always has at least one
whole beat.

Delimiter search
~~~~~~~~~~~~~~~~

The front end compares the last 64 received signs with the 64-bit pattern
at each of the 16 LLR positions of a beat. Pattern bit 0 is compared with
the earliest of the 64 LLRs. A position matches when the Hamming distance is
at most the threshold, and the earliest match wins. The delimiter must end
within the first ``window`` beats of the burst; otherwise the burst is
discarded and counted as having no delimiter. Only 64-LLR spans that lie
wholly inside the burst are compared, so the earliest match ends at the
burst's LLR 63. The payload begins with the
LLR after the delimiter, and the front end realigns it to 16-LLR beats.

Assembly
~~~~~~~~

The payload is cut into codewords of N LLRs. The assembler places each LLR
at its mother-code position, fills punctured positions of a partly
received column with 0 and shortened ones with +7, and writes each column
as its even word and then its odd word. At burst end, a remainder of 16 or
more LLRs is a truncated codeword, which is discarded and gets a status
word. A shorter remainder is padding and is ignored.

A codeword whose next word finds the input buffer full is dropped whole:
its words already written are given back, the rest of its beats are
ignored, and it gets a status word with the dropped flag, except beyond
the status queue's run limit (interface specification, section Where
requests meet).

Input buffer writes
~~~~~~~~~~~~~~~~~~~

The assembler writes half words of 256 bits, one macro at a time. For each
column it writes the even and odd halves into the low macro and then into
the high macro, always on odd cycles. Only two 8-beat half buffers are held
this way, not a whole column. A column's first write needs two free words.
The status queue holds 16 entries, each a started codeword or a run of
drops, besides the word on ``out_status``. A codeword starts normally only
while two of them are free; otherwise it is dropped at its start.

A drop gives back the words of its codeword from the address where the
codeword began, because a drop can come before the previous codeword's last
write has finished.

Loading
~~~~~~~

A free slot loads the oldest complete codeword. The loader writes words 0
to 2C - 1 and 114 to 137 of the slot's APP bank in increasing address
order. Column 0 is written as zero words, and every other word comes from
the input buffer with each LLR sign-extended to 6 bits. The slot's rotation
registers are cleared.

Output
------

Data beats carry information bits 0 to K - 1 of each decoded codeword, 64
a beat, with bit 64n + b of the information on ``out_data[b]`` of beat n,
and ``out_last`` on the last beat. The status channel carries one word per
codeword in the same order. Dropped and truncated codewords send a status
word and no data. The fields are given in the interface specification.

Units
-----

================== ========================================================
unit               job
================== ========================================================
burst_frontend     sign history, 16 Hamming distances a beat, window,
                   profile and settings capture, payload realignment
codeword_assembler codeword count, column assembly, input buffer writes,
                   drop and truncation, sequence numbers, status queue
input_buffer       two macros, circular queue, codeword queue, loader
app_memory         six macros, write-port select (decode, load, park)
rotator            128-entry rotation of 6-bit words, two stages
node_lane          VC, record update, finalize, APP update, parity, flags
vc_buffer          six 64-word macros
check_memory       four macros, per-slot access sequencer
layer_scheduler    slot control, ROM, scoreboard, rotation registers,
                   early stop, limit, parity pass, pressure stop, parking
output_formatter   status queue, park word reads, data and status channels
axi_regs           AXI4-Lite slave, settings, counters
================== ========================================================

Wrappers: ``sram_256x256`` and ``sram_64x256`` (fakeram7 macros),
``clock_gate`` (ICG cell, test enable on ``scan_en``) and ``reset_sync``.

Unit interfaces
~~~~~~~~~~~~~~~

Signals between the units that more than one unit must agree on. All are on
``clk`` and active high, and ``phase`` is the scheduler's cycle parity
(0 = even), which every unit that touches a bank receives.

============================  ====================  ===================================================
signal                        from, to              meaning
============================  ====================  ===================================================
pay_valid, pay_data[63:0]     front end, assem.     payload beat, realigned to the delimiter's end
pay_start                     front end, assem.     with the first payload beat of a burst
pay_end                       front end, assem.     burst over (with or without a beat)
pay_profile, pay_limit        front end, assem.     captured at burst start, held for the burst
ib_wr_*                       assem., buffer        word write (odd cycles), address, 512-bit data
cw_push_*                     assem., buffer        a complete codeword: profile, limit, sequence
ib_rewind                     assem., buffer        give back the words of a dropped codeword
ib_fill[8:0], ib_full         buffer                words held, no room for one more word
status_push_*                 assem., output        queue entry: kind, profile, limit, sequence, count
slot_free[1:0]                scheduler, loader     slot can be loaded
load_start, load_slot         loader, sched., out.  load begins: profile, limit, sequence; the output records the slot
load_wr_en/addr/data          loader, APP           768-bit APP write on the slot's write parity
load_done                     loader, scheduler     last word written
cw_waiting                    buffer, scheduler     a complete codeword waits (pressure stop)
decided[1:0]                  scheduler, output     slot's decode has ended and its status word is final, until its park ends
decided_status0/1[31:0]       scheduler, output     the decided slot's status word
result_valid[1:0]             scheduler, output     slot's park area holds a result: profile
park_rd_req/slot/index        output, scheduler     read park word index of a slot
park_rd_grant                 scheduler, output     the read is issued this cycle
park_rd_valid, park_rd_data   APP, output           park word, a fixed two cycles after the grant
result_release[1:0]           output, scheduler     last park word of the slot's result read, park area free
slot_busy[1:0]                scheduler, regs       occupancy, for OCCUPANCY and STATUS
============================  ====================  ===================================================

Channel operating point
-----------------------

Performance figures and the sustained workload use BPSK over AWGN, with bit
0 sent as +1. The noise variance is 1 / (2 R Eb/N0), where R = 14592 / 17280
is the rate of the full-length codeword. Every profile uses the same R, so
all profiles see the same noise per transmitted bit, as they do on one line.
A received sample y becomes the LLR ``clip(round(8 y), -7, 7)``, rounded half
away from zero, so one LSB is 1/8 of the signal amplitude.

The operating point is Eb/N0 = 7.0 dB at that scale. Most LLRs saturate at
this scale, yet an offset of 1 LSB converges faster with it than with a
smaller one: at scales of 5 and 6 the same command gives 62.7 and 58.6 mean
row groups over 100 codewords.

We measured it with ``python3 -m model.channel``: 200 full-length codewords at
limit 10, seeded, decoded by the reference model.

====================================  ========================
result                                value
====================================  ========================
mean iterations (status field)        2.87
mean row groups                       54.0 (2.25 iterations)
codewords at 2, 3 and 4 iterations    32, 163 and 5
failures                              0 of 200
====================================  ========================

The early stop needs 24 clean row groups in a row, so a decode runs at least
one full iteration after its last correction.
The figures hold for our base matrix and will change with the standard's
table. Limit tests use codewords of LLRs drawn uniformly from -7 to 7, which
never converge.

Throughput budget
-----------------

A slot holds a codeword for its load, its decode and its park. The load
writes 2 (C + 12) words and the park reads 2C information words, two cycles
a word, so T = 4 (C + 12) + 4C cycles. The decode takes two cycles for every
read slot. A row group has one read slot per kept edge, plus its hold slots,
plus the slots that the check-port rule adds, plus the slots lost to the
scoreboard. The model adds check-port slots after a group's reads and
stalls, until the group has half its check-bank accesses in slots, and does
not count hold slots towards them. The decode ends with the last APP write
of the final row group, 11 + 2 (E - 1) cycles after its last read. Two slots
work side by side, so the block spends half a codeword's slot cycles on it.

The table below comes from ``python3 -m model.schedule``, with 200 codewords
of each profile at the channel operating point and limit 10. Reads, holds and
check-port slots are per iteration from the second iteration on. Stalls are
given for the first iteration and for each later one. Row groups are the
mean per codeword, and cycles per 17280 received bits scale the block cycles
to the full-length codeword.

=======  =====  =====  =====  ==========  ======  ===  ==========  ===========  ============  =========
profile  N      reads  holds  check-port  stalls  T    row groups  slot cycles  block cycles  per 17280
=======  =====  =====  =====  ==========  ======  ===  ==========  ===========  ============  =========
0        17280  540    1      0           0, 0    504  54.0        2997         1498          1498
1        15744  488    3      0           0, 0    456  53.3        2691         1345          1477
2        14208  438    4      0           0, 0    408  52.4        2390         1195          1454
3        12672  386    2      0           0, 0    360  51.6        2070         1035          1411
4        9984   300    1      0           0, 0    280  51.1        1598         799           1383
5        7808   222    3      0           0, 0    208  49.9        1174         587           1299
6        5760   154    2      0           0, 0    144  47.7        786          393           1179
7        3712   84     2      37          25, 1   80   46.5        546          273           1270
=======  =====  =====  =====  ==========  ======  ===  ==========  ===========  ============  =========

Natural edge order leaves no scoreboard stall in profiles 0 to 6, because
the base matrix keeps a column shared by block rows r and r + 1 within five
edge positions in both rows. Profile 7 keeps three or four edges a row group,
so its row groups follow each other closely. It stalls in the first
iteration, where the check-port rule adds no slots because no records are
read, and the check-port rule sets its pace after that.

The sustained workload repeats a round of 15 codewords: eight of profile 0
and one each of profiles 1 to 7, 208,128 bits in all. At the operating point
the round takes 17,614 block cycles, which is 1462 cycles per 17280 bits
against the specification's 2048. A codeword that reaches the limit adds its
parity pass, about 1030 slot cycles at full length, and none did at the
operating point.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload is what the block must sustain on one PON port: back-to-back
bursts at the 12.44 Gb/s line rate, which is 8.434 LLRs a core cycle
delivered in beats of 16. Each burst starts after a guard time of 64 LLR
times, and holds a preamble of 256 to 271 alternating LLRs (the length
varies, so that the delimiter ends at every LLR position of a beat), the
64-LLR delimiter, its codewords, and padding to a whole beat. The profile
mix is the round above, at the channel operating point and limit 10.

The testbench runs one round and measures the figure from the OCCUPANCY
register (slot cycles, halved, scaled to 17280 bits over the bits of the
decoded codewords). It fails on any dropped input and on any pressure stop,
because a pressure-stopped codeword was cut before it converged. The RTL
gives 1563 cycles per 17280 bits against the model's 1462: the RTL's
check-port rule and the parking order cost about 7% over the model's
schedule, and the goal of 2048 is met.

Size
----

LANES is 128, the planned value. A row group must tile a circulant, so the
legal values are 64 and 128. The first full synthesis gave 99,950 cells at
128 lanes (32,350 of them registers), inside the estimate of 80,000 to
100,000 cells for 128 lanes. At 64 lanes the lane-proportional part (lanes,
rotator and write path, about 72,000 cells) halves, so about 64,000 cells
are expected, but the throughput halves too, to about 3,000 cycles per
codeword, and misses the specification's 2048. We keep 128 and record the
count. The frozen RTL (commit 2943005) synthesizes to 100,276 cells. The 64-lane memory map (276 words of 384 bits) is not specified,
because 64 lanes are not used.

Floorplan and clocking
----------------------

The outline and the macro rows are derived in the floorplan notes
("Floorplan", sections Outline, Rows and macros, and Channels). In short:
the outline comes from the first synthesis at 56% utilization, 339.98 x
315.63 um (aspect 1.08). The north row holds the three lane-group blocks of
APP and VC macros in facing pairs with 44.2 um pin channels (35 um needed
for about 1,580 signals). The band of 92.8 um holds the rotator next to the
north row and the lanes below it. The south row holds the input buffer pair
by the LLR pins and the two check-memory pairs under their lanes.

The outline was fixed at RTL freeze. The die is the core, because the
macros stand flush with its edges.

==============================  ================
quantity                        value
==============================  ================
die and core width              339.984 um
die and core height             315.630 um
die and core area               107,309 um2
aspect (width over height)      1.08
utilization at the floorplan    55.6% (RTL of 2943005)
==============================  ================

Both clocks enter at the middle of the north edge. Clock gates sit per
slot and per register group, with the test enable on ``scan_en``. The core
insertion delay is held to 380 ps at the slow corner, so the tree is built
with a trunk toward the band and buffers of the main flavour (LVT).

Power grid
----------

VDD and VSS run as M1 and M2 rails along the rows, M8 straps of 0.4 um
every 1.62 um per net over the cells and of 0.42 um every 2.304 um per net
over the macros, and M9 straps of 1.7 um every 5.4 um per net, with stacked
vias down to the rails and to every crossing of the macros' M4 supply
stripes (floorplan notes, section Power grid, which derives the grid).
Signals stay on M2 to M7. The static drop is held to 2% a rail at the
workload's power, with the macros counted at their Liberty power plus the
memory figure of the limits (0.85 mW for a 256 x 256, none for a 64 x 256),
and the chip's bumps over the block as feed points.
