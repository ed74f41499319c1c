Verification
============

Testbench
---------

The top-level testbench (``tb/pilotfish_ldpc_tb.sv`` with
``tb/pilotfish_tb_pkg.sv``) drives Pilotfish-LDPC through its ports only and
checks every status word, data beat and counter against the reference
model. It is written from the specification and the interface
specification, and it knows nothing of the RTL beyond the port list. The
stimulus and the expected results come from files that
``tests/make_cases.py`` generates with the reference model's API (encoder,
channel, front end, decoder and status packing) into ``tests/cases/bench/``.

We run it in Verilator with ``--binary --timing`` from the project root,
one process per run, selected with ``+test=NAME``. Every run has a watchdog
and ends with ``BENCH PASS`` only when every check passed. A failed check
prints ``ERROR`` with the cycle, the codeword and the expected and received
values, and the run ends with ``BENCH FAIL`` and ``$error``.

Clocks and drive
~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (0.678 ns). ``axi_clk`` toggles in the same
time step as each rising edge of ``clk``, so it is exactly ``clk`` / 2 with
rising edges aligned. Both resets are held low for 16 cycles at the start.
Inputs change on the falling edge of ``clk`` and outputs are sampled on the
rising edges, so no input races a clock edge. AXI inputs change on the
falling edge of ``clk`` after a rising edge of ``axi_clk``.

Line rate
~~~~~~~~~

The LLR source follows a credit accumulator. 12.44 Gb/s into 1.475 GHz is
8.434 LLRs a cycle, kept exactly as 2488 units a cycle against 4720 units a
beat (16 LLRs of 295 units). A beat goes out whenever a beat's credit is
there, so beats arrive one or two cycles apart. Guard time removes 64 LLR
times of credit before each burst. A burst is a preamble of 256 to 271
alternating LLRs (the length varies so that the delimiter meets every LLR
position of a beat), the 64-LLR delimiter, the codewords, and random
padding to a whole beat. Cycles without a beat carry random data, flags and
profile with ``llr_valid`` at 0, and ``llr_profile`` is random on every beat
but the start beat.

Vector files
~~~~~~~~~~~~

Each run reads ``NAME.stim`` and ``NAME.exp`` with ``$readmemh``. Both start
with a comment line that names the generator command.

A stimulus line is 20 hex digits, with its kind in the top digit.

=====  ======  =========================================================
kind   name    meaning
=====  ======  =========================================================
0      beat    start, end, profile, idle cycles before it, 16 LLRs
1      idle    a number of cycles without a beat
2      mark    tells the run that this point was reached
3      wait    holds the LLR input idle until the run releases it
4      write   register write (strobes, address, data), then 16 idle cycles
5      read    register read, compared under a mask
6      drain   waits until that many status words have been checked
F      end     end of the stimulus
=====  ======  =========================================================

The expectation file holds a header (expected NO_DELIMITER count and the
number of entries), then one entry per status word in sequence order: the
status word that the model gives, flags (may be dropped, may be
pressure-stopped, must be pressure-stopped, limit field free after an AXI
reset), the reset segment, the data beats, their CRC-32, and a replay table
of the CRC-32 of the output after every row-group count from 0 to the
natural end.

The CRC is zlib's CRC-32 over the beats as 64-bit little-endian words, and
the testbench computes it itself.

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Status words arrive in sequence order, one for each expected entry, and
  nothing arrives beyond the last one.
* A decoded codeword's status word equals the model's, and its data beats
  equal the model's beat for beat (with ``out_last`` on the last beat and
  the beat count of its profile).
* A pressure-stopped codeword has pass 0 and iterations equal to
  ceil(row_groups / 24), stops no later than the model's natural end, and
  its data has the CRC that the replay table gives for its row groups. A
  pressure stop is an error unless the entry allows it.
* A dropped codeword has only its profile, limit and sequence set, and is
  an error unless the entry allows it. Truncated codewords match the model
  exactly and send no data.
* Valid and payload hold until taken on both output channels. BVALID and
  RVALID hold until taken, and BRESP and RRESP are OKAY.
* No handshake output is unknown after reset, and no payload is unknown
  while its valid is 1 (this matters in a four-state simulator).
* While ``rst_n`` has been low for more than three edges, ``out_valid`` and
  ``out_status_valid`` are 0. While ``axi_rst_n`` has been low for more
  than three ``axi_clk`` edges, every AXI ready and valid output is 0. The
  three edges cover the two synchronizer flip-flops and the register behind
  them.
* At the end, CODEWORDS, FAILED, PRESSURE, DROPPED, TRUNCATED and
  NO_DELIMITER equal the counts seen since the last core reset.
* The memory wrappers' own assertions (one access a cycle on a single-port
  bank) are active in every run.

Runs
~~~~

===============  ==========================================================  =========================================================
run              stimulus                                                    assertions beyond the common checks
===============  ==========================================================  =========================================================
workload         one round of the specification's sustained workload (eight  no drop, no pressure stop, prints the pressure-stop count
                 codewords of profile 0, one each of profiles 1 to 7) at     and ``FIGURE cycles_per_codeword``
                 the channel operating point, limit 10, 13 bursts at line
                 rate with guard time, preamble and delimiter
profiles         one line-rate burst of 2 to 8 codewords per profile 0 to 7  no drop, no pressure stop; prints each profile's decode
                                                                             cycles a codeword from OCCUPANCY beside its arrival time
framing          delimiter ending on the window's last LLR and one LLR       NO_DELIMITER and TRUNCATED, status words of truncated
                 later, no delimiter, distances 8 and 9, remainders of 16    codewords
                 and 15 LLRs, a long remainder, start beats inside open
                 bursts, beats outside bursts, LLRs of -8, idle cycles in
                 a burst, threshold 0 with a 20-beat window
stall            50 codewords of profile 7 at line rate; the framer holds    at least 14 drops in at least two runs, one ordered status
                 both channels for the first 20 codewords, lets go for 1500  word per codeword, DROPPED equal to the dropped status words
                 cycles, holds again up to codeword 40, then holds the       taken (also while both channels are held), data still sent
                 status channel alone for 2000 cycles                        while only ``out_status_ready`` is held
limits           limit 1 on a clean channel (profiles 0 and 4), a late last  each status word exact; DECODE_CFG reads back what was
                 correction at its limit and one iteration short, a          written
                 non-converging codeword at written limits 10, 3, 0, 15, 11
hard_line_rate   nine full-length codewords at line rate, the third of them  no drop, the non-converging codeword pressure-stopped and
                 never converging, limit 10                                  replayed bit-exact, every other codeword bit-exact
resets           ``rst_n`` alone in mid-burst with a codeword in decode,     see Resets below
                 then again; ``axi_rst_n`` alone in mid-burst with
                 codewords queued, then again in a delimiter search
axi              reset values, write to read-only and unlisted addresses,    each register read exact; bursts decode as the captured
                 strobes, AW before W and W before AW, a second write        settings say
                 before B, read and write of one register together,
                 DELIM_LO staged and DELIM_HI commit, writes inside a
                 burst and during a decode, CONTROL enable 0
review           directed cases of the design review (below)                 OCCUPANCY unchanged over 3000 idle cycles, STATUS idle
pressure         16 codewords of profile 7 at line rate; then, with a fill   no pressure stop in the first part; in the second exactly
                 mark of 64 words, two non-converging codewords of profile   one stop, on the older codeword, and PRESSURE = 1
                 6 in both slots while three short codewords wait
===============  ==========================================================  =========================================================

Resets
~~~~~~

The resets run releases each reset so that the first edge at which the pin
is sampled high (edge k) is known.

* ``rst_n`` falls while a burst is open and a codeword is in decode. While
  it is low, CODEWORDS and OCCUPANCY read 0 and DECODE_CFG keeps the limit
  written before (4). Outputs still queued are lost, and checking goes on
  with the next segment.
* After the first release a burst start beat is sampled at edge k + 1. It
  must be discarded, so the whole burst produces nothing.
* After a second pulse the start beat is sampled at edge k + 2 and must be
  taken. Its codewords restart at sequence 0 and carry limit 4.
* ``axi_rst_n`` falls in mid-burst, after three codewords with limit 3 are
  queued (two never converge). A read of DECODE_CFG is held valid across
  the release and must be taken at ``axi_clk`` edge k + 3 and not before. It
  returns the reset value, as do DELIM_CFG, DELIM_LO and CONTROL. The queued
  codewords must still fail at 72 row groups with limit 3, the open
  codeword must be truncated, and the rest of the burst (two more whole
  codewords) must produce nothing.
* ``axi_rst_n`` is pulsed again while a burst's delimiter is still being
  searched for, with a write of DECODE_CFG (limit 5) held valid, which must
  be taken at edge k + 3. That burst counts as having no delimiter and
  produces nothing. The next burst's non-converging codeword must stop at
  120 row groups.

Design review coverage
~~~~~~~~~~~~~~~~~~~~~~

=====  ===============  ===================================================================
item   run              check
=====  ===============  ===================================================================
R1     workload         the figure comes from OCCUPANCY, and no drop is asserted apart
                        from it; in review, OCCUPANCY stands still while both slots are free
R2     hard_line_rate   no drop, the non-converging codeword pressure-stopped, its output
                        equal to the model's after the reported row groups
R3     profiles         a line-rate burst per profile with no drop and no pressure stop,
                        decode cycles per codeword printed
R4     review           two full-length codewords with weak wrong-sign LLRs on parity
                        columns 58 to 61, which sit on edges 21 and 22 of the weight-23 block
                        rows; the model's records have about 1,500 lanes with the minimum
                        alone on edge 16 or above; bit-exact
R5     limits           limit 1 on a clean channel passes; a codeword whose hard decisions
                        are still wrong 8 row groups before its limit passes through the
                        parity pass, and fails at a limit one lower
R6     every run        the memory wrappers' one-access assertions
R7     every run        wrapper assertions, and bit-exact output of decodes that cross every
                        block-row step, 23 to 22 edges included
R8     review           early stops after 58, 51, 38 and 46 row groups (profiles 0, 3, 5
                        and 7), bit-exact
R9     none             a layout finding, covered by the floorplan checks
R10    resets           LLR start beat at k + 1 lost and at k + 2 taken; AXI read and write
                        taken at k + 3 and not before; readies low in reset
S1     workload         any pressure stop fails the run
S2     pressure         one waiting codeword stops exactly one of two stuck slots
S3     resets           queued codewords keep limit 3 after ``axi_rst_n``; LLR input is
                        discarded until the next burst start
S4     stall            runs of drops, 14 or more in at least two runs, with one status word
                        each in order
S5     pressure         profile 7 back to back at line rate with no pressure stop or drop
=====  ===============  ===================================================================

Results
~~~~~~~

Every run passes on the current RTL, built by Verilator 5.046 with the
memory macros' simulation models. The ten runs take 9.2 seconds together.
Bits are the data bits compared with the model.

===============  ======  =======  ======  =========  =======  =======  ========  =========  ======
run              cycles  seconds  status  codewords  bits     dropped  pressure  truncated  result
                                  words   bit-exact                    stops
===============  ======  =======  ======  =========  =======  =======  ========  =========  ======
workload         28691   1.27     15      15         167808   0        0         0          pass
profiles         48199   2.06     30      30         177280   0        0         0          pass
framing          12493   0.52     18      15         21504    0        0         3          pass
stall            24997   0.97     50      26         26624    24       0         0          pass
limits           22507   0.88     9       9          33152    0        0         0          pass
hard_line_rate   21919   1.01     9       9          131328   0        1         0          pass
resets           16033   0.62     9       8          16384    0        0         1          pass
axi              7153    0.30     7       7          9216     0        0         0          pass
review           16947   0.68     7       7          67200    0        0         0          pass
pressure         14209   0.63     21      21         25600    0        1         0          pass
===============  ======  =======  ======  =========  =======  =======  ========  =========  ======

The workload prints ``FIGURE cycles_per_codeword 1563``: 37,631 slot-cycles
for 208,128 received codeword bits. The specification's budget for the same
round, from the model's schedule over 200 codewords a profile, is 1462. Our
round's codewords average 55.2 row groups against the budget's 54, which
accounts for about 30 of the 101 cycles between the two.

The profiles run gives, per profile, half the OCCUPANCY increase over the
burst divided by its codewords, beside the time one codeword takes to
arrive at line rate.

=======  =========  ================  ==================
profile  codewords  decode cycles     arrival cycles
=======  =========  ================  ==================
0        2          1519              2049
1        2          1429              1867
2        2          1309              1685
3        3          1056              1503
4        3          771               1184
5        4          595               926
6        6          417               683
7        8          307               441
=======  =========  ================  ==================

The non-converging codeword of ``hard_line_rate`` was pressure-stopped after
160 of its 240 row groups, and the older stuck codeword of ``pressure``
after 112. Both outputs equal the model's after those row groups.

Seen while running:

* The codeword truncated by ``axi_rst_n`` reports the limit of its burst
  (3), not the reset value.
* In a four-state simulation, and in Verilator with random initial values,
  the memory wrappers' one-access assertions fire in the first three cycles
  of the initial reset, while the bank enables are still unknown. Each run
  still ends with ``BENCH PASS``, but the simulator's exit status is 1. With
  the RTL's assertions compiled out, all ten runs pass from three random
  initial states.

We checked that the testbench fails on bad input: a single flipped bit in
one expected data beat fails the workload at that beat, a fill mark of 16
words written at the start of the workload gives two pressure stops and
fails it (the replayed outputs of both stops still match), and moving
either core-reset release of the resets run by one cycle fails that run.

Interpretations and gaps
~~~~~~~~~~~~~~~~~~~~~~~~

* A register write is followed by 16 idle cycles before the next beat. The
  interface specification gives no latency from a write to the core, and a
  burst start right behind a write would otherwise test that latency.
* The status word of a codeword truncated by ``axi_rst_n`` may carry the
  limit of its burst or the reset limit (10). The specification says that
  the burst's settings are gone but not what the field shows.
* PRESSURE and NO_DELIMITER are checked only once every status word has
  been sent, since the specification does not say when they count.
* Sequence numbers are taken to restart at 0 after ``rst_n``, since the
  core reset clears the queues and counters.
* A pressure stop is accepted up to the model's natural row-group count.
  Which codewords are stopped in ``stall`` and ``hard_line_rate`` depends
  on the decoder's timing, so those runs allow a stop on any codeword and
  replay its output; ``workload``, ``profiles`` and ``pressure`` do not.
* The dropped codewords in ``stall`` also depend on timing, so any codeword
  there may be dropped; the run requires at least 14 in at least two runs.
* The testbench does not see whether a pressure stop happened on the
  older or the younger slot other than through the status words.

Running it
~~~~~~~~~~

The testbench needs the simulation models of the two SRAM macros and of the
clock-gate cell beside the files of ``design.json``. For example::

    verilator --binary --timing -Wno-fatal --top-module pilotfish_ldpc_tb \
        tb/pilotfish_tb_pkg.sv tb/pilotfish_ldpc_tb.sv RTL_FILES MODELS \
        --Mdir build/tb/obj -o sim
    build/tb/obj/sim +test=workload +period_ns=0.678

``+cases=DIR`` reads the vector files from another folder.

Vectors
~~~~~~~

``python3 tests/make_cases.py`` writes every run's files, and
``python3 tests/make_cases.py --check`` reads them back as the testbench
does, rebuilds each burst from its flags, decodes it again with the model
and compares the result and the line rate. The check fails on a changed
start flag or status word. The files must be written again whenever the
model changes.
