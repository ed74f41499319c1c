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

Two places go faster than the line rate, since the interface allows a beat
in every cycle. In the framing run a burst starts in the cycle after the end
beat of the one before and sends its first five beats on consecutive cycles,
and the lanes run sends its whole burst that way.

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
                 a burst, threshold 0 with a 20-beat window, a delimiter
                 on a burst's last beat, a short burst that ends in its
                 search, a one-beat burst that closes a burst in its
                 search, two bursts back to back at the full input rate
stall            50 codewords of profile 7 at line rate; the framer holds    at least 14 drops in at least two runs, one ordered status
                 both channels for the first 20 codewords, lets go for 1500  word per codeword, DROPPED equal to the dropped status words
                 cycles, holds again up to codeword 40, then holds the       taken (also while both channels are held), data still sent
                 status channel alone for 2000 cycles                        while only ``out_status_ready`` is held
limits           limit 1 on a clean channel (profiles 0 and 4), a late last  each status word exact; DECODE_CFG reads back what was
                 correction at its limit and one iteration short, a          written; the pair has both slots busy at once and adds
                 non-converging codeword at written limits 10, 3, 0, 15      twice the slot-cycles of the codeword alone, within 2
                 and 11, early stops on the last row group of limit 2 and
                 on the one before it, then a non-converging codeword of
                 profile 7 alone and twice in one burst at limit 1, and
                 the same for profile 6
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
lanes            256 clean codewords of profile 7 in one burst at the full   each status word and data beat exact, so a lane whose
                 input rate, each with one weak wrong-sign LLR that only     clean flag misses the error stops the decode too early
                 one lane sees; the slots take them in turn, so each of
                 the 128 lanes is tried in both slots
bypass           ``scan_mode`` at 1 from before the first reset; DECODE_CFG  DECODE_CFG back at its reset value; a read held over the
                 written, ``axi_rst_n`` pulsed, then two bursts of profiles  release taken at ``axi_clk`` edge k + 1 and not before;
                 7 and 6                                                     every codeword bit-exact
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

The figures below were taken at commit 88243c0, and those of
``hard_line_rate`` at ac110df, which restores the specification's locked
case with the same RTL. Every run passes, built by Verilator 5.046 with the
memory macros' simulation models as Running it shows, and run with
``+verilator+seed+1``, as the sign-off bench check runs them. The twelve
runs take 14.0 seconds when run one after another, of
which the lanes run takes 3.0. Bits are the data bits compared with the
model.

===============  ======  =======  ======  =========  =======  =======  ========  =========  ======
run              cycles  seconds  status  codewords  bits     dropped  pressure  truncated  result
                                  words   bit-exact                    stops
===============  ======  =======  ======  =========  =======  =======  ========  =========  ======
workload         28691   1.31     15      15         167808   0        0         0          pass
profiles         48199   2.02     30      30         177280   0        0         0          pass
framing          13995   0.60     20      17         25600    0        0         3          pass
stall            23725   0.99     50      27         27648    23       0         0          pass
limits           33741   1.59     17      17         55680    0        0         0          pass
hard_line_rate   21919   1.60     9       9          131328   0        1         0          pass
resets           16033   0.66     9       8          16384    0        0         1          pass
axi              7145    0.44     7       7          9216     0        0         0          pass
review           16947   0.75     7       7          67200    0        0         0          pass
pressure         14209   0.73     21      21         25600    0        1         0          pass
lanes            60307   2.97     256     256        262144   0        0         0          pass
bypass           3725    0.30     4       4          8192     0        0         0          pass
===============  ======  =======  ======  =========  =======  =======  ========  =========  ======

The cycle counts of framing and axi depend on the seed, which drives the
testbench's random choices. Without a seed they take 13979 and 7153
cycles, and with seed 5 13973 and 7137. Every other figure is the same
without a seed. In stall, 23 codewords were dropped in three runs, which
start at sequences 12, 28 and 42.

The sign-off bench check (``signoff run signoff/pilotfish_ldpc.toml --only
design,bench -j 4``) passed its design items (14 of 14, 5 s) and bench
items (16 of 16, 32.2 s with the build), and its twelve runs printed the
same scores as the table.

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

In ``hard_line_rate`` the non-converging codeword (sequence 2) was
pressure-stopped after 160 of its 240 row groups, and the older stuck
codeword of ``pressure`` after 112. Both outputs equal the model's after
their row groups.

Seen while running:

* The codeword truncated by ``axi_rst_n`` reports the limit of its burst
  (3), not the reset value.
* In a four-state simulation, and in Verilator with random initial values,
  the memory wrappers' one-access assertions fire in the first three cycles
  of the initial reset, while the bank enables are still unknown. In the
  four-state simulator each run still ends with ``BENCH PASS`` but exits 1.
  Verilator stops the run at the first failed assertion. With the RTL's
  assertions compiled out (``--no-assert``), all twelve runs pass from
  random initial values (``+verilator+rand+reset+2``, seeds 2, 3 and 4).

We checked that the testbench fails on bad input: a single flipped bit in
one expected data beat fails the workload at that beat, a fill mark of 16
words written at the start of the workload gives two pressure stops and
fails it (the replayed outputs of both stops still match), and moving
either core-reset release of the resets run by one cycle fails that run.
The newer cases fail on copies of the RTL with a fault put in: a front end
that counts one missing delimiter a cycle fails framing on NO_DELIMITER (7
for 8), a slot that ignores an early stop while it drains fails limits (48
row groups for 47), and a clean flag stuck at 1 on lane 25 of slot B or
lane 127 of slot A fails lanes (28 row groups for 30 and for 29).

Interpretations and gaps
~~~~~~~~~~~~~~~~~~~~~~~~

* A register write is followed by 16 idle cycles before the next beat. The
  interface specification (section Where requests meet) says that a write
  takes effect at the ``axi_clk`` edge at which BVALID rises, and that a
  read or a start beat sampled at that edge or before sees the old value.
  The testbench does not send a start beat at or next to that edge, so it
  checks the new settings only once they have long been in force.
* The status word of a codeword truncated by ``axi_rst_n`` may carry the
  limit of its burst or the reset limit (10). The specification says that
  the burst's settings are gone but not what the field shows.
* The interface specification (section Where requests meet) says that
  PRESSURE counts when a status word with the pressure flag is taken, and
  NO_DELIMITER when a burst's search ends without a match. The testbench
  reads both, with CODEWORDS, FAILED, DROPPED and TRUNCATED, at the end of
  each run, after the stimulus has ended and every status word has been
  taken. By then every flagged word has been taken and every search has
  ended, so PRESSURE must equal the flagged status words and NO_DELIMITER
  the bursts the vectors give without a match. The cycle at which either
  counter moves is not checked at the top level. Only DROPPED is also read
  in mid-run, in ``stall`` while both channels are held. The formatter's
  unit testbench checks the pressure count word by word (see Unit
  testbenches).
* Sequence numbers restart at 0 after ``rst_n``, as the interface
  specification (section Resets) states. The resets run checks it on the
  burst after its second ``rst_n`` pulse.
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

``+cases=DIR`` reads the vector files from another folder, and
``+verilator+seed+N`` sets the seed of the testbench's random choices.

Vectors
~~~~~~~

``python3 tests/make_cases.py`` writes every run's files, and
``python3 tests/make_cases.py --check`` reads them back as the testbench
does, rebuilds each burst from its flags, decodes it again with the model
and compares the result and the line rate of every burst sent at line rate.
The check fails on a changed start flag or status word. The files must be written again whenever the model changes.

Mutants
-------

The sign-off mutant check's default draw left five survivors. Four of them
cannot change anything at the ports. The fifth changes only OCCUPANCY, and
the limits run now catches it.

=========================  ============  ===============================================  ===========================
place                      signal        change                                           outcome
=========================  ============  ===============================================  ===========================
layer_scheduler.sv:672     step_span     the then-arm's 3 becomes 11                      equivalent
codeword_assembler.sv:349  done_profile  loaded in every cycle, not only on a             equivalent; framing comes
                                         codeword's last beat                             within one cycle of it
layer_scheduler.sv:1144    pending       slot B never marks APP word 101                  equivalent
layer_scheduler.sv:1027    countdown     slot A counts down while its last row groups     caught by limits
                                         are still in flight
layer_scheduler.sv:324     take_parity   the state term is left out                       equivalent
=========================  ============  ===============================================  ===========================

* step_span. The then-arm is used only by a row group with fewer than three
  kept edges. Over all 8 profiles and 24 row groups of the group ROM the
  fewest kept edges are 3 (profile 7, which keeps one or two information
  edges beside two or three parity edges), so the arm is dead, which is also
  why coverage never reaches it.
* done_profile. The register is read only with ``cw_push``, which the
  codeword's last job raises 3 or 4 cycles after the codeword's last beat
  (the job queue is empty then, since the column's low job was queued 8
  beats earlier and takes at most 4 cycles). What the register is loaded
  from changes only with the first payload beat of the next burst, and that
  beat comes 5 cycles after the last beat at the earliest: the next start
  beat may follow at once, but its delimiter needs beats 0 to 3. The
  framing run now sends exactly this case,
  a codeword that ends on its burst's end beat and a profile 6 burst that
  starts in the next cycle with its delimiter first and its beats on
  consecutive cycles. A probe in a copy of the RTL showed the push 4 cycles
  and the new profile 5 cycles after the last beat.
* pending, word 101. Word 101 is the odd half of column 50, which only
  profiles 0 and 1 decode. With the reads as close as the hold rule allows
  and no check-port slots, the model's schedule puts every read of word 101
  at least 35 cycles after the write it follows (39 in profile 0), and
  stalls, holds and output reads only move reads later, so the scoreboard
  bit is never needed. The scoreboard itself is covered: profile 7 stalls on
  it in ten of the eleven runs, and a scoreboard that never marks a word
  fails the same ten.
* countdown. A slot that reaches its limit or is stopped by pressure waits
  until its last row group is done and then four more cycles. With the
  mutant, slot A counts down while the groups are still in flight, so it
  leaves 0 to 7 cycles after them instead of 4. The park reads only
  information columns, the last edges of every row group are parity
  columns, and the parity pass waits on the scoreboard, so no output or
  status changes. Only OCCUPANCY moves, by -4 to +3 slot-cycles for each
  such codeword in slot A. No absolute slot-cycle count is fixed that
  closely (eight codewords decoded alone took 16 to 91 slot-cycles more than
  the budget's model gives), but the interface specification (section
  Registers) requires both slots to add the same slot-cycles for a codeword,
  within one cycle. The limits run sends a non-converging codeword alone,
  which slot A decodes, then the same codeword twice in one burst, so that
  the second arrives while slot A is still busy, and requires the pair to
  add twice the slot-cycles of the lone codeword, within 2. It does this at
  limit 1 for profiles 7 and 6.

  ==========  ==================  =====================  ====================
  profile     RTL: alone, pair    mutant: alone, pair    pair against twice
                                                         alone (RTL, mutant)
  ==========  ==================  =====================  ====================
  7           518, 1035           520, 1037              -1, -3
  6           810, 1619           806, 1615              -1, +3
  ==========  ==================  =====================  ====================

  The mutant was put into a copy of the RTL, and the limits run failed on
  both cases while the other ten runs passed. Two profiles are used because
  the mutant's error depends on how long the last row groups take to write
  back. Of ten profile and limit pairs tried (limits 1 to 3), the RTL gave
  -1 in every one, and the mutant gave -3 or +3 in six and stayed within the
  tolerance in four (+1 for profiles 4 and 5, -1 for profile 3). The run
  also checks that the pair had both slots busy at once. Sent as two bursts
  2000 cycles apart, the pair is decoded twice in slot A, adds exactly
  twice (1036), and fails that check.

* take_parity. ``candidate_mode`` is the state of the same slot one cycle
  earlier, because the lookup slot of one cycle is the decide slot of the
  next. The mutant therefore differs only in the cycle after a slot leaves
  PARITY, which happens when the pass's last row group reaches stage 8, long
  after its last read set ``parity_issue_done``. ``take_parity`` is 0 in that
  cycle either way.

Once the reset bypass was built from kit cells, the default draw also took
the bypass input of the AXI reset synchronizer (reset_sync.sv:28, pin A2 of
the AO22 stuck at 0). It survived, because no run drove ``scan_mode`` high.
The bypass run now does, and fails on that mutant at its first AXI write. In
the sign-off run r16 the default draw left only the four equivalent
survivors of the table above.

In runs r38 (commit 250e017) to r41 (b74148d) the default draw left the
same four survivors: the
step_span, done_profile and pending mutants of the table, and one in the
stop of a parity pass (layer_scheduler.sv:1087 in r40 and r41, 1082
before, ``parity_issue_done[s]`` stuck at 1 in the condition that ends the
pass). The twelve top-level runs
never stop a parity pass, so they cannot see it. The core tests limit_end
and parity_reset do: in a copy of the RTL of b74148d with that mutant, the
slot stops reading its parity pass and never leaves PARITY, and both tests
end on their watchdog at 200,001 cycles, from zero and from random initial
values, while the other seven core tests pass.

A second draw (seed 2) left six survivors. The lanes run was added for one
of them, and the others are equivalent or out of reach.

=========================  =================  ==========================================  ===========================
place                      signal             change                                      outcome
=========================  =================  ==========================================  ===========================
axi_regs.sv:84             TRUNCATED bit 13   stuck at 0                                  needs 8192 truncated
                                                                                          codewords
node_lane.sv:187           flag, lane 25 of   stuck at 1                                  caught by lanes
                           slot B
layer_scheduler.sv:1146    pending            slot B clears word 7 on a write of word 6   equivalent
layer_scheduler.sv:1144    pending            slot A never marks APP word 83              equivalent
layer_scheduler.sv:912     parity_issue_done  slot A clears it in every cycle             equivalent
layer_scheduler.sv:323     take_decode        a pressure stop no longer holds the next    equivalent
                                              group's first read
=========================  =================  ==========================================  ===========================

* Lane flag. A lane whose clean flag is stuck at 1 lets the clean counter
  run through a row group that only this lane finds unclean. The lanes run
  gives every lane of both slots such a group as the last unclean one, so
  with a stuck flag the decode stops 24 row groups after the punctured
  variables settle (28 row groups) instead of 24 after the error (29 or
  30). Stuck flags on lane 25 of slot B and lane 127 of slot A each fail
  the run.
* Word 7. Row groups 2r and 2r + 1 read the even and the odd half of column
  3 in that order, and the even half's write lands after the odd half's
  read, so the bit is cleared before its own write instead of at it. The
  next read of word 7 comes at least 3 cycles after that write (profile 7,
  tightest schedule), so the early clear is never seen. Over all runs the
  even write came 5 to 9 cycles after the odd read. Only an output read can
  delay that read, by 2 cycles, and the output reads a park word at most
  once in 15 cycles, so the order never turns.
* Word 83. As for word 101: the odd half of column 41 (profiles 0 to 2) is
  read at least 25 cycles after the write it follows.
* parity_issue_done. The pass issues a few reads past its last row group
  before the last group's flags arrive. They belong to the next row group
  (or to none after row group 23), whose flags would come after the slot
  has left PARITY, so they count for nothing.
* take_decode. At a pressure stop the slot issues the first read of the
  next group in the cycle that it enters its drain. The read ends in no
  write and no group count, the park does not look at the scoreboard, and
  the next load clears the scoreboard bit it set.
* TRUNCATED bit 13 needs 8192 truncated codewords, which no run of the
  testbench's length reaches. The same holds for the high bits of every
  counter.

Coverage
~~~~~~~~

Coverage reached 99.8 % of lines and 99.4 % of branches before the framing
and limits runs were extended, and 99.8 % (1989 of 1993 lines) and 99.6 %
(1276 of 1281 branches) after. Of the branches it left before:

* burst_frontend.sv:305 and 307 (a delimiter on the burst's last beat, and a
  burst that ends during its search) are reached by the new framing bursts.
* layer_scheduler.sv:1016 (an early stop while the slot drains after its
  limit) is reached by the new limits codewords.
* burst_frontend.sv:320 cannot be reached. Two bursts without a delimiter
  end in one cycle only when a start beat closes a burst in its search and
  is itself a miss. No burst is in its search after that, so a cycle
  without a miss, which empties the pending count, must come before the
  next such pair. The pending count never exceeds 1 and ``missed_total``
  never exceeds 2, which an exhaustive search over the stage's states and
  inputs confirms.
* codeword_assembler.sv:239 cannot be reached. A high job of a partly
  received column needs 9 to 15 received beats in it, and the only partial
  column of any profile (column 28 of profile 4, K = 7296) has 8.
* layer_scheduler.sv:318, else-arm, cannot be reached. The edge ROM gives
  columns up to 68 and 0 by default, and park addresses stay below 116, so
  every candidate address is below 138.
* layer_scheduler.sv:672, then-arm, cannot be reached (see step_span above).
* reset_sync.sv:17, the scan bypass, needed ``scan_mode`` at 1. The bypass
  is now built from kit cells and the bypass run drives ``scan_mode`` at 1.

Scan and reset checks
---------------------

Two short simulations of our own cover what the testbench does not: the
scan chains of the placed netlist in shift mode, and the control outputs
after reset in four-state logic. CI runs both, the scan shift on the routed
netlist (``make ci-scan``) and the reset check in the function lane.

Scan shift
~~~~~~~~~~

``make scan-sim`` runs the flow's last netlist (``$(BUILD)/placed.v``, or
``SCAN_NETLIST``) in the simulator with the testbench
``tests/scan/scan_shift_tb.sv``. The cells are simulated by their function.
``scripts/liberty_cells.py`` writes a model of every cell of the slow
Liberty files (LVT and SLVT) from its ``function``, ``ff`` and ``latch``
groups. The kit describes its clock gates by a state table, which the
script does not read, so it writes the latch and AND gate of the clock gate
from the roles of its pins. The SRAM macros run on ``models/``.

The testbench holds ``scan_en`` and ``scan_mode`` at 1 and drives ``clk``
and ``axi_clk`` from one 5 ns test clock, as the chip does in shift mode
with its divider bypassed. ``scripts/scan_chains.py`` reads the chain order
that the layout wrote to ``reports/scan_chains.txt`` and fails unless it
holds chains 0 to 15, each with consecutive elements, at least one flop
and no latch at either end. It gives the testbench each chain's flop count
L.

* Each chain gets its own pseudo-random bit stream on ``scan_in[n]``,
  changed on the falling edge.
* From cycle L on, ``scan_out[n]`` must show the bit applied L cycles
  earlier, inverted when L is odd, because the scan flops have QN only. A
  lockup latch passes its bit on within the cycle and counts for neither.
* 256 bits are compared on every chain after it has filled. Every flop
  starts unknown, so a chain that is too long, cut or undriven shows X or Z
  and fails, and a chain that is too short or carries another chain's bits
  disagrees within a few bits.

==========  ======  =======  ========  =============  ======
chain       flops   latches  polarity  bits compared  result
==========  ======  =======  ========  =============  ======
0 to 14     2022    0        true      256            pass
15          2020    1        true      258            pass
==========  ======  =======  ========  =============  ======

This is the placed netlist of the current flow (32,350 scan flops). The run
takes about 18 s, of which 5 s write the cell models and 10 s simulate
2,278 cycles. Every chain has an even length, so only the failure run below
shows an inverted output.

We saw it fail on three bad inputs:

* The SI pins of element 100 of chain 3 and element 1500 of chain 7
  exchanged in a copy of the netlist. Chain 3 became 3,422 flops long and
  showed X on all 256 bits, and chain 7 became 622 flops long and had 146 of
  256 bits wrong.
* The output buffer of ``scan_out[0]`` replaced by an inverter. Chain 0 had
  256 of 256 bits wrong.
* A chain order without chain 15, or with one element missing. The script
  failed before the simulation.

The check covers shift only. Capture cycles, timing and the netlist's
behaviour in function are not simulated here.

Reset
~~~~~

``make reset-x-sim`` runs the RTL in four-state logic with the testbench
``tests/reset_x/reset_x_tb.sv`` and the models of the SRAM macros and the
clock gate. Every input is known from time 0, with ``scan_en`` and
``scan_mode`` at 0 and the ready inputs low while idle, so that an unknown
valid is held rather than taken. Both resets are held low for 16 cycles of
``clk`` and released together.

These outputs are sampled on every falling edge of ``clk`` and must never be
X or Z: ``out_valid``, ``out_last``, ``out_status_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``,
``s_axi_rvalid`` and every bit of ``scan_out``. While a reset is held, the
check starts once three edges of its clock have passed (two in the
synchroniser and one in the registers). After release, it starts in the
cycle before edge k + 2 of ``clk`` and edge k + 3 of ``axi_clk``, the first
transfers that the interface specification allows (section Resets).

The run then has 400 idle cycles, one burst (the 64-LLR delimiter and one
all-zero codeword of profile 7) with a DECODE_CFG write and an ID read
beside it, 200 cycles with the framer ready, and 200 cycles with it not
ready.

==================================================  ====================================  ======
check                                               outcome                               result
==================================================  ====================================  ======
``out_valid``, ``out_last``, ``out_status_valid``   known at all 1399 edges               pass
the five AXI handshake outputs, ``scan_out``        known at all 1394 edges               pass
burst                                               1 status word (0x00A17118), 16 beats  pass
registers                                           write answered, ID reads 0x50464C44   pass
==================================================  ====================================  ======

The run takes under 1 s. We saw it fail on a copy of the RTL in which
``s_axi_bvalid`` lost its reset: ``s_axi_bvalid`` was unknown at 1392 of
1394 edges, ``s_axi_awready`` and ``s_axi_wready`` at 1383, and the
register write got no response, so 4 of 11 checks failed.

Unit testbenches
----------------

The front end, the assembler, the output formatter, the registers and the
decode core each have a testbench of their own. ``tests/periphery/run.sh``
builds and runs the first four, each in Verilator with ``--assert``, and
passes a testbench only on ``PASS`` with no ``FAIL`` or ``%Error``. ``tests/core/run.sh`` builds the decode core with the memory
models, writes its vector file from the reference model
(``tests/core/make_vectors.py``) and runs nine tests, which check every
status word and park word against the model. It runs each test twice over:
once with every flop and memory starting at zero, and once from each of
``SEEDS`` (default 8) draws of random initial values, in a second build
with ``--x-initial unique``. In that build the memory wrappers' one-access
checks are held off until the first cycle out of reset, since before the
reset's first edge the bank enables hold drawn values. ``make unit-sim``
runs both scripts, and CI runs it as a step of the function lane. In the
CI dry run at 32f74ce it passed in 234 s with four threads, the core's 81
runs among them, most of it in the core's two builds.

The formatter's testbench replaces the decode core by a model that parks
as the scheduler does: one result per park area, the status word published
while a slot is decided, and parking 2 to 12 cycles after the park area is
free. The core's testbench drives the load port itself and times its tests
by the scheduler's state. Its line_rate test models the input buffer, the
loader and the formatter around the core instead: words arrive at line
rate as the assembler allocates them, the fill falls at the loader's reads,
complete codewords load in order into the free slot, and park words are
read in codeword order at the formatter's pace with ``out_ready`` high. A
codeword that would take the buffer past 256 words is dropped and fails the
test. The model loads each word 2 to 4 cycles sooner than the input
buffer's read pipeline, and it leaves out the status queue.

The table gives the tests added for the formatter's and the scheduler's
mends, each with the failure it gave before the mend, as the commits that
added them record it, and its result at 88243c0 (at 250e017 for the two
tests added then, and at 1e7db1c for parity_reset, the runs from random
initial values and the latency check). The frozen RTL is 2943005.
Two of the formatter's tests were first run on later formatters, and the
saturated run on a variant, as the table says.

===============================  ==================================  ======================================  ==============================
test                             checks                              before the mend                         at 88243c0
===============================  ==================================  ======================================  ==============================
formatter: data ahead of status  status word n is taken only once    2943005: ``stuck: 81 of 141 status      pass
                                 the data of n + 13 is in; no        words, 13 codewords of data left``
                                 codeword up to n + 13 may be
                                 dropped, and data must run 13
                                 ahead at some time
formatter: status ahead of data  the data of n is taken only once    5a14487: ``stuck: 205 of 261 status     pass; with n + 4 the formatter
                                 status word n + 3 is in (and, with  words, 10 codewords of data left``,     stalls (208 of 261, 16 left)
                                 one slot slowed, once its own is    and stuck with n + 2 too
                                 in); both slots must at some time
                                 hold a parked and a decided
                                 codeword
formatter: long drop run         65,600 drops behind a held status   2943005: assertion ``status queue       pass
                                 channel, each with its own status   overflow`` (a 16-bit run count)
                                 word
formatter: saturated run         a second formatter with ``RUN_BITS  a variant that appends to a full        pass
                                 = 3``: 16 full runs queued, five    queue: ``status word 71642000,
                                 more drops with no status word,     expected 01642000`` (2943005 has no
                                 later words with their own          run width to set)
                                 sequence numbers
formatter: sequence wrap         codeword a decodes for 3,000        937fb2a: 174 errors, the first          pass
                                 cycles in slot 0, 255 drops         ``sequence 261 beat 0 is
                                 follow, and a + 256 is parked       e1c3c3c787870f0f, expected
                                 first in slot 1; its data must      0e1e1e3c3c3c7878``
                                 follow that of a
formatter: pressure count        the pressure count pulses equal     2943005: ``counter pulses 32 23 0 90    pass
                                 the status words taken with the     19, expected 32 23 17 90 19``
                                 pressure flag
core: race                       pressure in the cycle of the        2943005: ``case 4: status 2ca25688,     pass: 0 and 0, 0 and 0, then 1
                                 younger slot's early stop, in that  model 2ca05af0``; raised and flagged 1  raised and 0 flagged where the
                                 of the older slot's, and while the  and 1, 1 and 0, 1 and 0; 3 errors       stop gives way
                                 older slot's last group is in
                                 flight
core: blocked                    slot B parks a codeword younger     2943005: status 2ea00af0 after 240 row  pass: slot A stopped after 135
                                 than slot A's and waits with the    groups, no stop raised                  row groups (2ea20687)
                                 next; slot A must be
                                 pressure-stopped and match the
                                 model cut at the same row group
core: held                       slot A waits with a result older    passes on 2943005 too; a probe that     pass: no stop raised
                                 than slot B's codeword in decode;   let every waiting slot count failed it
                                 no stop may be raised               (slot B stopped, 2ea2067a) and failed
                                                                     race
core: line_rate                  thirteen one-codeword bursts of     15fa483: ``codeword 8 dropped at cycle  pass at 250e017: stop after 139
                                 profiles 0 0 0 0 3 0 7 0 0 5 0 0 0  16486: fill 256 words``, the buffer 6   row groups, largest fill 230
                                 at line rate, the fourth never      words short                             words
                                 converging: no drop, the fourth
                                 pressure-stopped, the rest decoded
core: limit_end                  slot A runs its parity pass at the  85cf8da: ``case 4: pressure status      pass at 250e017: 1 raised, 1
                                 limit while slot B decodes; the     2ca05af0 after 240 row groups``, no     flagged, status 2ca25af0
                                 stop must end the parity pass, and  stop raised
                                 slot A's output must match the
                                 model after 240 row groups
core: parity_reset               a core reset while slot A's parity  3767605: ``BENCH FAIL watchdog at       pass at 1e7db1c: stop after 48
                                 pass has a row group read and not   cycle 200001``: slot A never leaves     row groups, status 2b227230
                                 yet checked, then slot A's next     PARITY
                                 parity pass stopped by pressure:
                                 the stop must end it, with the
                                 model's output after 48 row groups
core: random initial values      every core test from 8 draws of     3767605: limit_end hung in 7 of 8       pass at 1e7db1c: 72 of 72
                                 random initial values of every      seeds and parity_reset in 5 of 8; the
                                 flop and memory                     other seven tests passed in all 8
core: row-group latency          in every test, the read of a        two registers added on the APP write    pass: worst 11 cycles over
                                 group's last edge at the macros     path in a local edit: every test        3,320 row groups at 1e7db1c
                                 against the macro write of its      failed with ``latency 13 cycles, bound
                                 first updated word, at most 11      11``
                                 cycles; the timed groups must
                                 equal the row groups reported
===============================  ==================================  ======================================  ==============================

The 3,320 row groups of the latency check at 1e7db1c, from zero initial
values, come from pair (114), limits (117), pressure (123), race (867),
blocked (249), held (354), limit_end (480), parity_reset (288, those of
the codeword that the reset cut off not counted) and line_rate (728). The formatter's testbench ends with
66,134 status words and 9,846 data beats checked.

Line-rate draws
~~~~~~~~~~~~~~~

``tests/line_rate/run.sh`` builds the top-level testbench in Verilator, with
a probe bound into the input buffer that prints the largest fill, and runs
it unchanged on cases that ``tests/line_rate/draws.py`` generates with the
case generator's ``Run`` class. Every codeword is a burst of its own at line
rate, and the framer takes both channels at full speed. A draw fails on any
failing or unscored run, so any drop fails it, and so does a hang, which
the testbench's watchdog ends without a score. ``make line-rate-sim`` runs
ten draws of each kind with every flop and memory starting at zero, then
eight draws of each of parity_stop, limit_end, paused and behind from
random initial values (a second build with ``--x-initial unique``, each
draw's values from its own seed; the design's checks start with the first
core cycle out of reset, and the fill probe counts from then on). CI runs
it. The kinds are:

==============  ===========================================================
kind            codewords
==============  ===========================================================
reported        profiles 0 0 0 0 3 0 7 0 0 5 0 0 0, the fourth a noise codeword
full_behind     the same with profile 0 parked behind the noise codeword, and
                in odd draws a noise codeword of profile 7 after it
reported_order  thirteen codewords of profiles 0, 3, 5 and 7, the fourth a
                noise codeword of profile 0
random          sixteen codewords of any profile, four in ten noise codewords
noisy           eighteen codewords, half of them noise codewords, mostly
                profiles 0 and 7
behind          noise codewords of profile 0 with short codewords behind them
limit_end       a noise codeword of profile 3 to 6 ahead of one of profile 0,
                with a pause of up to 4,000 cycles before one of the first bursts
paused          sixteen codewords as in random, with pauses of up to 6,000
                cycles before three bursts
workload        the sustained workload's bursts in a drawn order
parity_stop     limit 2 and fill mark 0; four bursts of two noise codewords
                and a good one of profile 7 at the full input rate, with a
                pause of up to 800 cycles before the third, so that the
                stop its wait raises falls anywhere from the older slot's
                decode through its parity pass to its park
==============  ===========================================================

The table gives the draws with a drop, 100 draws of each kind (24 of the
first two), on the RTL before the first mend (15fa483), with the 192-word
stop level alone (85cf8da) and with both mends (250e017). The figures come
from ``tests/line_rate/run.sh`` with ``COUNT`` set, and ``RTL`` set to a copy
of each commit's ``rtl/``.

==============  ========  ========  ========  ====================
kind            15fa483   85cf8da   250e017   largest fill, 250e017
==============  ========  ========  ========  ====================
reported        24        0         0         232
full_behind     18        0         0         246
reported_order  4         0         0         242
random          3         0         0         246
noisy           6         0         0         246
behind          35        0         0         246
limit_end       8         4         0         246
paused          17        6         0         246
workload        0         0         0         170
==============  ========  ========  ========  ====================

No workload draw had a pressure stop on any of the three. With 250e017 the
largest fill comes from the plain stop of a full-length codeword, which
takes about 340 cycles to free its slot.

The kind parity_stop and the draws from random initial values were added
for the parity-flight mend (2e78395). On the RTL before it (3767605), 7
of 16 parity_stop draws from random initial values hung until the
testbench's watchdog (``ERROR watchdog: hard_line_rate still running after
60000 cycles``), while the same 16 draws from zero passed, as did 32 draws
of limit_end, paused, behind and random from random initial values: in
those kinds only 1 of 102 stops fell in a parity pass, against 16 of 72
in parity_stop. In the CI dry run at 32f74ce the script passed: 100 draws
from zero and 32 from random initial values, none dropped or hung, in 162 s
with four processes.

Known weaknesses
~~~~~~~~~~~~~~~~

* A drop that finds the status queue full with its last run at 2^32 - 1
  gets no status word, is not counted in DROPPED and raises no assertion.
  The interface specification (section Where requests meet) states the
  limit. At the fastest drop rate it takes 14.6 s of held status channel.
  Only the saturated run of the formatter's testbench, at a run width of 3
  bits, reaches it.
* The framer-order bounds (status 3 ahead of data, data 13 ahead of
  status), the long drop run and the sequence wrap are tested only in the
  formatter's testbench, with its model of the decode core. The top-level
  testbench already has the twelve runs that the sign-off bench check
  allows. The bounds were checked once at the top level, on a copy of the
  workload run that was not committed: status 3 ahead ran with no stall, 4
  ahead stalled, and data 13 ahead had no drop.
* The formatter's data-ahead test fails a drop of codewords up to n + 13
  and requires data to run 13 ahead, but it does not check how far beyond
  that codewords still start. The formatter also starts n + 14 and n + 15
  (in the test's draw the first drop is n + 16), so a formatter that
  dropped n + 14 would pass.
* A pressure stop can still be raised on the older slot when the younger
  slot's early stop is already decided by row groups in flight but not yet
  seen. The younger slot then frees when those groups complete anyway, and
  the stop ends the older decode early without need. The hardware cannot
  see that early stop sooner, because a row group's clean flags come only
  when it completes.
* The scheduler clears a slot's parked-behind record when the other slot
  parks and when its own park area is given back. Neither clear is needed
  for correct function. The record is read only for the younger slot (for
  its wait in PARK_WAIT and for the 192-word stop level) and is computed
  again at each of the slot's park ends. After the other slot parks, that
  slot stays free, so no stop can be raised, until its next load makes it
  the younger one, and a park area behind an unparked older codeword
  cannot be given back. A mutant on either clear would survive.
* The scheduler's ``younger`` register takes ``load_slot`` at every
  ``load_start``, while a slot takes a load only when it is free. The
  design relies on the loader starting a load only into a free slot. The
  formatter's assertion refuses only a load into a decided slot.
* The top-level testbench and its cases are the specification's locked
  copies, so the twelve runs that the sign-off command checks do not fail
  without the 192-word stop level or the stop of a parity pass
  (``hard_line_rate`` raises its stop at 192 words now, and at 224 before,
  and passes either way), nor without the parity-flight mend, since they
  start from zero and stop no parity pass. A mutant of those lines survives the sign-off
  command's mutant check. The core's tests line_rate and limit_end and the
  line-rate draws fail without them, but they are not part of that check.
* The condition that ends a parity pass at a stop and the two lines under
  it (layer_scheduler.sv:1087 to 1089) are the only ones the twelve
  top-level runs leave uncovered (run r41: lines 99.85%, branches 99.92%,
  the sign-off command listing line 1087). The core
  test limit_end reaches them.
* The stop always lands on the slot with the older codeword, so it can end
  a codeword that would have converged while the younger slot holds one
  that never will. Draw 91 of the behind kind on 85cf8da shows it: codeword
  11, of profile 0 at the operating point, is stopped while codeword 12, a
  noise codeword of profile 6, decodes. The specification states the rule,
  and no drop results, but that codeword's output is cut.
* The line-rate draws are samples, not a proof. No bound on the fill has
  been derived for every order of profiles, noise codewords and input
  pauses. The largest fill seen with the current RTL is 246 of 256 words,
  set by the plain stop of a full-length codeword.
* The pressure-stop rules on the early-stop race and on a slot waiting
  behind the older codeword are not tested together in one top-level
  case with an assertion on each. Each is tested alone in the core's
  testbench (race, blocked and held), and the line-rate draws mix them
  without telling them apart.
* A core reset that cuts off a parity row group in flight is tested only
  in the core's testbench (parity_reset). The top-level resets run resets
  the core in mid-traffic but not during a parity pass, and no line-rate
  draw resets the core.
* The runs from random initial values are samples: 8 draws of initial
  values for each core test and 8 for each of four line-rate kinds. No
  proof shows that every state the power-up can leave is cleared before
  it decides anything. In those builds the design's own checks are off
  until the first core cycle out of reset, so a check that would fail
  only in the reset's first cycles is not seen.
* The core's testbench times its stimulus and the row-group latency
  through hierarchical references into the scheduler and the APP memory.
  A renamed signal breaks its build rather than letting it pass.
