#!/usr/bin/env python3
import argparse
import pathlib
import sys
import zlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import base_matrix, channel, code, decoder, frontend, status  # noqa: E402

COMMAND = "python3 tests/make_cases.py"
OUTPUT = ROOT / "tests" / "cases" / "bench"

# LINE RATE
# 12.44 Gb/s into a 1.475 GHz core is 8.434 LLRs a cycle. Credit is kept in
# units of 1/295 LLR so that the accumulator is exact.
RATE_STEP = 2488
BEAT_STEP = frontend.BEAT_LLRS * 295
GUARD_LLRS = 64
PREAMBLE_LLRS = 256
WRITE_SETTLE = 16                       # idle cycles after a register write

# REGISTERS
ID = 0x000
CONTROL = 0x004
DELIM_LO = 0x008
DELIM_HI = 0x00C
DELIM_CFG = 0x010
DECODE_CFG = 0x014
STATUS = 0x018
DECODE_CFG_RESET = 0x0000E00A
DELIM_CFG_RESET = 0x00400008

# STIMULUS RECORD KINDS
BEAT, IDLE, MARK, WAIT, WRITE, READ, DRAIN, END = 0x0, 0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0xF

# EXPECTATION FLAGS
MAY_DROP = 1 << 0
MAY_PRESSURE = 1 << 1
MUST_PRESSURE = 1 << 2
ANY_LIMIT = 1 << 3

SECOND_PATTERN = 0x3C5AE1F00F1EA5C3


class Stimulus:
    """Lines of a .stim file. Beats follow the line-rate accumulator unless
    the caller waits or idles, which restarts it."""

    def __init__(self, rng):
        self.lines = []
        self.credit = BEAT_STEP - RATE_STEP
        self.rng = rng
        self.cycles = 0

    def _add(self, kind, body):
        self.lines.append(f"{kind:01x}{body:019x}")

    def comment(self, text):
        self.lines.append(f"// {text}")

    def beat(self, word, start=False, end=False, profile=None, extra_idle=0, rush=False):
        idle = extra_idle
        while not rush:
            self.credit += RATE_STEP
            if self.credit >= BEAT_STEP:
                self.credit -= BEAT_STEP
                break
            idle += 1
        if rush:
            self.restart()
        if idle > 15:
            self.idle_cycles(idle - 15, restart=False)
            idle = 15
        if profile is None:
            profile = int(self.rng.integers(0, 8))
        flags = (8 if start else 0) | (4 if end else 0)
        self._add(BEAT, (flags << 72) | (profile << 68) | (idle << 64) | int(word))
        self.cycles += idle + 1

    def guard(self, llrs=GUARD_LLRS):
        self.credit -= llrs * 295

    def idle_cycles(self, cycles, restart=True):
        self._add(IDLE, cycles)
        self.cycles += cycles
        if restart:
            self.restart()

    def restart(self):
        self.credit = BEAT_STEP - RATE_STEP

    def mark(self, ident):
        self._add(MARK, ident)

    def wait(self, ident):
        self._add(WAIT, ident)
        self.restart()

    def write(self, address, value, strobes=0xF):
        self._add(WRITE, (strobes << 44) | (address << 32) | value)
        self.idle_cycles(WRITE_SETTLE)

    def read(self, address, value, mask=0xFFFFFFFF):
        self._add(READ, (address << 64) | (mask << 32) | value)
        self.restart()

    def drain(self, count):
        self._add(DRAIN, count)
        self.restart()

    def end(self):
        self._add(END, 0)


class Run:
    """One bench run: its stimulus, the register state it sets up and the
    status words and data it must produce, in sequence order."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.stim = Stimulus(self.rng)
        self.entries = []
        self.sequence = 0
        self.segment = 0
        self.no_delimiter = 0
        self.control = 1
        self.pattern = frontend.DEFAULT_PATTERN
        self.staged_low = frontend.DEFAULT_PATTERN & 0xFFFFFFFF
        self.delim_cfg = DELIM_CFG_RESET
        self.decode_cfg = DECODE_CFG_RESET
        self.flags = 0
        self.codeword_seed = seed * 1000

    # REGISTERS
    def write(self, address, value, strobes=0xF):
        mask = sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)

        def merge(old):
            return (old & ~mask & 0xFFFFFFFF) | (value & mask)

        if address == CONTROL:
            self.control = merge(self.control)
        elif address == DELIM_LO:
            self.staged_low = merge(self.staged_low)
        elif address == DELIM_HI:
            self.pattern = (merge(self.pattern >> 32) << 32) | self.staged_low
        elif address == DELIM_CFG:
            self.delim_cfg = merge(self.delim_cfg)
        elif address == DECODE_CFG:
            self.decode_cfg = merge(self.decode_cfg)
        self.stim.write(address, value, strobes)

    def reset_settings(self):
        self.control = 1
        self.pattern = frontend.DEFAULT_PATTERN
        self.staged_low = frontend.DEFAULT_PATTERN & 0xFFFFFFFF
        self.delim_cfg = DELIM_CFG_RESET
        self.decode_cfg = DECODE_CFG_RESET

    def settings(self):
        return {
            "enable": self.control & 1,
            "pattern": self.pattern,
            "threshold": self.delim_cfg & 0x7F,
            "window": (self.delim_cfg >> 16) & 0xFF,
            "limit": self.decode_cfg & 0xF,
        }

    # CODEWORDS
    def next_seed(self):
        self.codeword_seed += 1
        return self.codeword_seed

    def channel_codeword(self, profile, ebn0_db=None):
        _, _, llrs = channel.codeword(profile, self.next_seed(), ebn0_db)
        return llrs

    def clean_codeword(self, profile):
        info = code.random_info(profile, self.next_seed())
        return channel.clean_llrs(code.transmitted(profile, code.encode(profile, info)))

    def noise_codeword(self, profile):
        return channel.random_llrs(code.PROFILES[profile].length, self.next_seed())

    # BURSTS
    def burst(self, profile, codewords, preamble=PREAMBLE_LLRS, pattern=None, delimiter=True,
              delimiter_errors=0, tail=0, end=True, start=True, flags=None, events=None,
              gaps=None, guard=True, stop_at=None, rush=0):
        """Send one burst at line rate and record what it must produce.
        events maps a beat index to callables run before that beat (register
        writes and markers inside the burst). stop_at cuts the burst before
        that beat, for a reset; codewords not complete by then are left out.
        The first rush beats go out on consecutive cycles, the full input rate,
        and with rush True every beat does."""
        captured = self.settings()
        flags = self.flags if flags is None else flags
        parts = [frontend.preamble_llrs(preamble)]
        if delimiter:
            signs = frontend.delimiter_llrs(captured["pattern"] if pattern is None else pattern)
            if delimiter_errors:
                flip = self.rng.choice(frontend.PATTERN_BITS, delimiter_errors, replace=False)
                signs = signs.copy()
                signs[flip] = -signs[flip]
            parts.append(signs)
        parts += [np.asarray(c, dtype=np.int8) for c in codewords]
        if tail:
            parts.append(self.rng.integers(-7, 8, tail).astype(np.int8))
        llrs = np.concatenate(parts)
        padding = (-llrs.size) % frontend.BEAT_LLRS
        llrs = np.concatenate([llrs, self.rng.integers(-7, 8, padding).astype(np.int8)])
        words = frontend.beats(llrs)

        # what the front end must make of it
        payload_start = None
        if captured["enable"] and start:
            payload_start = frontend.find_delimiter(llrs, captured["pattern"], captured["threshold"],
                                                    captured["window"])
        expected_start = preamble + frontend.PATTERN_BITS if delimiter else None
        found = []
        truncated = False
        if payload_start is not None:
            sent = llrs.size if stop_at is None else stop_at * frontend.BEAT_LLRS
            found, truncated, _ = frontend.split_payload(llrs[payload_start:], profile)
            length = code.PROFILES[profile].length
            found = [c for n, c in enumerate(found) if payload_start + (n + 1) * length <= sent]
            truncated = truncated and stop_at is None
        elif captured["enable"] and start:
            self.no_delimiter += 1

        self.stim.comment(f"burst: profile {profile}, {len(codewords)} codewords sent, {len(found)} found"
                          f"{', truncated' if truncated else ''}, first sequence {self.sequence % 256}")
        if guard:
            self.stim.guard()
        for index, word in enumerate(words):
            for event in (events or {}).get(index, []):
                event()
            if index == stop_at:
                break
            first = index == 0 and start
            last = index == len(words) - 1 and end
            extra = gaps.get(index, 0) if gaps else 0
            self.stim.beat(word, start=first, end=last, profile=profile if first else None, extra_idle=extra,
                           rush=rush is True or index < rush)

        for llrs_found in found:
            self.decoded(profile, llrs_found, captured["limit"], flags)
        if truncated:
            self.discarded(profile, captured["limit"], flags, truncated=True)
        return payload_start, expected_start, len(found), truncated

    def decoded(self, profile, llrs, limit, flags):
        result = decoder.decode(llrs, profile, limit)
        word = status.decoded(result, profile, self.sequence)
        replay = {0: decoder.decode(llrs, profile, limit, stop_after=0).crc}
        replay.update(result.crc_by_row_groups)
        self.entries.append({
            "status": word, "flags": flags, "segment": self.segment, "words": result.output_words,
            "crc": result.crc, "replay": replay, "result": result, "profile": profile,
        })
        self.sequence += 1
        return result

    def discarded(self, profile, limit, flags, truncated=False):
        word = status.discarded(profile, limit, self.sequence, truncated=truncated)
        self.entries.append({
            "status": word, "flags": flags, "segment": self.segment, "words": [], "crc": 0,
            "replay": {}, "result": None, "profile": profile,
        })
        self.sequence += 1

    # FILES
    def write_files(self, directory):
        self.stim.end()
        header = f"// {COMMAND}"
        stim_path = directory / f"{self.name}.stim"
        stim_path.write_text("\n".join([header] + self.stim.lines) + "\n")

        lines = [header, f"{0xA0:02x}{0:02x}{self.no_delimiter:04x}{len(self.entries):08x}"]
        for number, entry in enumerate(self.entries):
            fields = status.unpack(entry["status"])
            lines.append(f"// entry {number}: sequence {fields['sequence']}, profile {fields['profile']}, "
                         f"row groups {fields['row_groups']}, pass {fields['passed']}, "
                         f"truncated {fields['truncated']}, limit {fields['limit']}")
            lines.append(f"{0xC5:02x}{entry['flags']:02x}{entry['segment']:02x}00{entry['status']:08x}")
            lines.append(f"{len(entry['words']):04x}{len(entry['replay']):04x}{entry['crc']:08x}")
            lines += [f"{w:016x}" for w in entry["words"]]
            lines += [f"000000{n:02x}{crc:08x}" for n, crc in sorted(entry["replay"].items())]
        lines.append(f"{0xE0:02x}{0:014x}")
        (directory / f"{self.name}.exp").write_text("\n".join(lines) + "\n")

    def summary(self):
        decoded = [e["result"] for e in self.entries if e["result"] is not None]
        groups = [r.row_groups for r in decoded]
        text = (f"{self.name}: {len(self.stim.lines)} stimulus lines, about {self.stim.cycles} cycles of input, "
                f"{len(self.entries)} status words, {len(decoded)} decoded")
        if groups:
            text += (f", row groups {min(groups)} to {max(groups)} (mean {np.mean(groups):.1f}), "
                     f"{sum(not r.passed for r in decoded)} failing")
        return text


def check_found(result, what):
    payload_start, expected_start, _, _ = result
    if payload_start != expected_start:
        raise SystemExit(f"{what}: delimiter found at {payload_start}, meant at {expected_start}")


def check_missed(result, what):
    if result[0] is not None:
        raise SystemExit(f"{what}: delimiter found at {result[0]}, meant to be missed")


# RUN: WORKLOAD
# One round of the specification's sustained workload: eight codewords of
# profile 0 and one each of profiles 1 to 7, in bursts of one or two.
WORKLOAD_BURSTS = ((0, 2), (7, 1), (0, 1), (4, 1), (0, 2), (2, 1), (6, 1), (0, 1),
                   (1, 1), (0, 1), (5, 1), (0, 1), (3, 1))


def workload():
    run = Run("workload", 1)
    for profile, count in WORKLOAD_BURSTS:
        codewords = [run.channel_codeword(profile) for _ in range(count)]
        preamble = PREAMBLE_LLRS + int(run.rng.integers(0, 16))
        check_found(run.burst(profile, codewords, preamble=preamble), "workload")
    return run


# RUN: PROFILES
PROFILE_COUNTS = (2, 2, 2, 3, 3, 4, 6, 8)


def profiles():
    run = Run("profiles", 2)
    for profile, count in enumerate(PROFILE_COUNTS):
        codewords = [run.channel_codeword(profile) for _ in range(count)]
        check_found(run.burst(profile, codewords, preamble=PREAMBLE_LLRS + profile), f"profile {profile}")
        run.stim.drain(len(run.entries))
        run.stim.wait(profile + 1)
    return run


# RUN: FRAMING
def framing():
    run = Run("framing", 3)
    window_llrs = 64 * frontend.BEAT_LLRS

    # delimiter ending on the last LLR of the window, then one LLR later
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=window_llrs - 64), "window edge")
    check_missed(run.burst(7, [run.channel_codeword(7)], preamble=window_llrs - 63), "past the window")

    # no delimiter at all
    check_missed(run.burst(7, [run.channel_codeword(7)], delimiter=False), "no delimiter")

    # Hamming distance at the threshold and one above
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=261, delimiter_errors=8), "8 errors")
    check_missed(run.burst(7, [run.channel_codeword(7)], preamble=262, delimiter_errors=9), "9 errors")

    # remainders: 16 LLRs is a truncated codeword, 15 is padding
    result = run.burst(7, [run.channel_codeword(7)], preamble=256, tail=16)
    check_found(result, "remainder 16")
    assert result[3], "remainder of 16 must truncate"
    result = run.burst(7, [run.channel_codeword(7)], preamble=257, tail=15)
    check_found(result, "remainder 15")
    assert not result[3], "remainder of 15 is padding"
    result = run.burst(6, [run.channel_codeword(6), run.channel_codeword(6)], preamble=263, tail=2000)
    assert result[3]

    # a start beat while a burst is open ends it: first with a partial
    # codeword, then with whole codewords only
    result = run.burst(7, [run.channel_codeword(7), run.channel_codeword(7)], preamble=264, tail=500,
                       end=False)
    assert result[3]
    check_found(run.burst(6, [run.channel_codeword(6)], preamble=265, guard=False), "start inside a burst")
    result = run.burst(7, [run.channel_codeword(7)], preamble=256, end=False)
    assert not result[3]
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=267, guard=False), "second start")

    # beats outside any burst are ignored, even with a delimiter in them
    llrs = np.concatenate([frontend.preamble_llrs(256), frontend.delimiter_llrs(run.pattern),
                           run.channel_codeword(7)])
    llrs = np.concatenate([llrs, np.zeros((-llrs.size) % 16, dtype=np.int8)])
    run.stim.comment("beats outside a burst")
    run.stim.guard()
    for word in frontend.beats(llrs):
        run.stim.beat(word)

    # LLRs of -8 are taken as -7, and idle cycles inside a burst change nothing
    codeword = run.channel_codeword(7).copy()
    strong = np.flatnonzero(codeword == -7)
    codeword[strong[::3]] = -8
    gaps = {index: 1 + index % 5 for index in range(40, 260, 7)}
    check_found(run.burst(7, [codeword, run.channel_codeword(7)], preamble=268, gaps=gaps), "gaps and -8")

    # window and threshold from DELIM_CFG: threshold 0, window 20 beats
    run.write(DELIM_CFG, (20 << 16) | 0)
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=20 * 16 - 64), "window 20")
    check_missed(run.burst(7, [run.channel_codeword(7)], preamble=20 * 16 - 63), "past window 20")
    check_missed(run.burst(7, [run.channel_codeword(7)], preamble=100, delimiter_errors=1), "threshold 0")
    run.write(DELIM_CFG, DELIM_CFG_RESET)
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=269), "defaults again")

    # a delimiter that ends on the burst's last beat leaves no payload, and a
    # short burst that ends during its search has no delimiter
    check_found(run.burst(7, [], preamble=0), "delimiter on the last beat")
    check_missed(run.burst(7, [], preamble=160, delimiter=False), "end during the search")

    # a one-beat burst closes a burst in its search, so two bursts without a
    # delimiter end on one beat
    check_missed(run.burst(7, [], preamble=16, delimiter=False, end=False), "closed during the search")
    check_missed(run.burst(7, [], preamble=16, delimiter=False, guard=False), "one-beat burst")

    # bursts back to back at the full input rate: the start beat follows the
    # end beat that completes a codeword, and the next profile's first payload
    # beat comes as early as the delimiter allows; the idle cycles after the
    # rushed beats give back the time they gained
    check_found(run.burst(7, [run.channel_codeword(7)], preamble=256), "before back to back")
    check_found(run.burst(6, [run.channel_codeword(6)], preamble=0, guard=False, rush=5, gaps={5: 4}),
                "back to back")
    return run


# RUN: STALL
def stall():
    run = Run("stall", 4)
    run.flags = MAY_DROP | MAY_PRESSURE
    for burst in range(5):
        check_found(run.burst(7, [run.channel_codeword(7) for _ in range(10)]), "stall")
        if burst in (1, 3):
            run.stim.mark(burst // 2 + 1)
    return run


# RUN: LIMITS
def late_correction(run, profiles_to_try, ebn0_db):
    """A codeword that first passes at limit L, with no early stop by 24 L
    row groups, and whose hard decisions are still not a codeword 8 row
    groups before that. Returns it with L."""
    for attempt in range(200):
        profile = profiles_to_try[attempt % len(profiles_to_try)]
        llrs = run.channel_codeword(profile, ebn0_db)
        natural = decoder.decode(llrs, profile, 10)
        if not natural.passed:
            continue
        for limit in range(2, natural.row_groups // 24 + 1):
            if decoder.decode(llrs, profile, limit).passed:
                break
        else:
            continue
        if decoder.decode(llrs, profile, limit - 1).passed or 24 * limit >= natural.row_groups:
            continue
        before = decoder.decode(llrs, profile, 10, stop_after=24 * limit - 8).hard_decisions
        if code.syndrome(before, code.PROFILES[profile].columns).any():
            return profile, llrs, limit
    raise SystemExit("no late-correction codeword found")


def stop_at_limit(run, profiles_to_try, late):
    """A channel codeword whose early stop falls on the last row group of an
    iteration, or with late on the one before it. Returns it with the
    iteration limit that ends on that iteration."""
    for attempt in range(600):
        profile = profiles_to_try[attempt % len(profiles_to_try)]
        llrs = run.channel_codeword(profile)
        natural = decoder.decode(llrs, profile, 10)
        if natural.passed and natural.row_groups % 24 == (23 if late else 0):
            return profile, llrs, -(-natural.row_groups // 24)
    raise SystemExit("no codeword that stops at the end of an iteration found")


def limits():
    run = Run("limits", 5)

    # limit 1 on a clean channel
    run.write(DECODE_CFG, 0x0000E001)
    for profile in (0, 4):
        check_found(run.burst(profile, [run.clean_codeword(profile)]), "clean")
    run.stim.drain(len(run.entries))

    # a last correction late in the last iteration passes through the parity
    # pass; one iteration less leaves the codeword wrong and failed
    profile, llrs, limit = late_correction(run, (7, 6, 5), 3.0)
    for written, passed in ((limit, True), (limit - 1, False)):
        run.write(DECODE_CFG, 0x0000E000 | written)
        check_found(run.burst(profile, [llrs]), "late correction")
        result = run.entries[-1]["result"]
        assert result.row_groups == 24 * written and result.passed == passed, (written, result.passed)
        run.stim.drain(len(run.entries))
    print(f"limits: late correction on profile {profile} at limit {limit}")

    # a codeword that never converges, at written limits 10, 3, 0, 15 and 11
    for written, effective in ((10, 10), (3, 3), (0, 1), (15, 10), (11, 10)):
        run.write(DECODE_CFG, 0x0000E000 | written)
        run.stim.read(DECODE_CFG, 0x0000E000 | written)
        check_found(run.burst(7, [run.noise_codeword(7)]), "noise")
        entry = run.entries[-1]
        assert entry["result"].row_groups == 24 * effective and not entry["result"].passed
        run.stim.drain(len(run.entries))

    # an early stop on the last row group of the limit needs no parity pass;
    # one on the row group before it drops the last group's updates
    for late in (False, True):
        profile, llrs, limit = stop_at_limit(run, (6, 5), late)
        run.write(DECODE_CFG, 0x0000E000 | limit)
        check_found(run.burst(profile, [llrs]), "stop at the limit")
        result = run.entries[-1]["result"]
        assert result.passed and result.row_groups == 24 * limit - late
        run.stim.drain(len(run.entries))
        print(f"limits: early stop after {result.row_groups} row groups of profile {profile} at limit {limit}")

    # slot symmetry: the same non-converging codeword alone, then twice in one
    # burst, so that the second arrives while the first is still in slot A;
    # the run reads OCCUPANCY at each wait
    for case, (profile, limit) in enumerate(SYMMETRY_CASES):
        slot_symmetry(run, profile, limit, 3 * case)
    return run


# Two profiles whose last row groups take different times to write back,
# because a drain count that is off can still come within the tolerance in one.
SYMMETRY_CASES = ((7, 1), (6, 1))


def slot_symmetry(run, profile, limit, waits_before):
    run.write(DECODE_CFG, 0x0000E000 | limit)
    llrs = run.noise_codeword(profile)
    for copies in (1, 2):
        run.stim.drain(len(run.entries))
        run.stim.wait(waits_before + copies)
        check_found(run.burst(profile, [llrs] * copies), "slot symmetry")
        result = run.entries[-1]["result"]
        assert not result.passed and result.row_groups == 24 * limit
    run.stim.drain(len(run.entries))
    run.stim.wait(waits_before + 3)


# RUN: HARD LINE RATE
def hard_line_rate():
    run = Run("hard_line_rate", 6)
    run.flags = MAY_PRESSURE
    codewords = [run.channel_codeword(0) for _ in range(9)]
    codewords[2] = run.noise_codeword(0)
    check_found(run.burst(0, codewords[:5]), "hard")
    check_found(run.burst(0, codewords[5:]), "hard")
    hard = run.entries[2]
    assert not hard["result"].passed and hard["result"].row_groups == 240
    hard["flags"] |= MUST_PRESSURE
    return run


# RUN: RESETS
def resets():
    run = Run("resets", 7)
    run.write(DECODE_CFG, 0x0000E004)

    # core reset in mid-traffic: the burst stops 1000 LLRs into its third
    # codeword and waits for the reset; the first two may come out before it
    cut = (PREAMBLE_LLRS + 64 + 2 * code.PROFILES[7].length + 1000) // 16
    run.burst(7, [run.channel_codeword(7) for _ in range(3)], events={cut: [lambda: run.stim.wait(1)]},
              stop_at=cut, end=False)
    assert len(run.entries) == 2

    # its start beat lands at edge k + 1 and must be lost
    run.segment = 1
    run.sequence = 0
    run.no_delimiter = 0
    first = len(run.entries)
    run.burst(7, [run.channel_codeword(7)], guard=False)
    del run.entries[first:]
    run.sequence = 0
    run.stim.idle_cycles(64)
    run.stim.wait(2)

    # after the second core reset the start beat lands at edge k + 2 and is taken
    run.segment = 2
    run.burst(6, [run.channel_codeword(6), run.noise_codeword(6)], guard=False)
    assert run.entries[-1]["result"].row_groups == 96
    run.stim.drain(len(run.entries))

    # AXI reset in mid-burst: queued codewords keep limit 3, the open one is
    # truncated and the rest of the burst is discarded
    run.write(DECODE_CFG, 0x0000E003)
    run.write(DELIM_CFG, 0x00400009)
    mark_at = (PREAMBLE_LLRS + 64 + 3 * code.PROFILES[7].length + 800) // 16
    first = len(run.entries)
    queued = [run.noise_codeword(7), run.noise_codeword(7), run.channel_codeword(7)]
    run.burst(7, queued + [run.channel_codeword(7) for _ in range(3)],
              events={mark_at: [lambda: run.stim.mark(3)]})
    del run.entries[first + 3:]
    run.sequence = status.unpack(run.entries[-1]["status"])["sequence"] + 1
    run.discarded(7, 3, ANY_LIMIT, truncated=True)
    assert [e["result"].row_groups for e in run.entries[first:first + 2]] == [72, 72]
    run.reset_settings()
    run.stim.idle_cycles(200)

    # AXI reset while a burst's delimiter is searched for: no delimiter, and
    # DECODE_CFG is written to limit 5 at edge k + 3
    first = len(run.entries)
    run.burst(7, [run.channel_codeword(7)], preamble=600, events={2: [lambda: run.stim.mark(4)]})
    del run.entries[first:]
    run.sequence -= 1
    run.no_delimiter += 1
    run.stim.idle_cycles(100)
    run.stim.wait(5)
    run.decode_cfg = 0x0000E005
    run.burst(6, [run.noise_codeword(6), run.channel_codeword(6)])
    assert run.entries[-2]["result"].row_groups == 120
    run.stim.drain(len(run.entries))
    run.stim.read(DELIM_CFG, DELIM_CFG_RESET)
    return run


# RUN: AXI
def axi():
    run = Run("axi", 8)
    second_low = SECOND_PATTERN & 0xFFFFFFFF
    second_high = SECOND_PATTERN >> 32
    default = frontend.DEFAULT_PATTERN

    # the low half is only staged until the high half is written
    run.write(DELIM_LO, second_low)
    run.stim.read(DELIM_LO, second_low)
    check_found(run.burst(7, [run.channel_codeword(7)]), "staged low half")
    run.write(DELIM_HI, second_high)
    check_found(run.burst(7, [run.channel_codeword(7)]), "second pattern")
    check_missed(run.burst(7, [run.channel_codeword(7)], pattern=default), "old pattern")
    mixed = (second_high << 32) | (default & 0xFFFFFFFF)
    check_missed(run.burst(7, [run.channel_codeword(7)], pattern=mixed), "half of each")

    # writes inside a burst, before its delimiter, change nothing for it
    inside = [
        lambda: run.write(DELIM_LO, default & 0xFFFFFFFF),
        lambda: run.write(DELIM_HI, default >> 32),
        lambda: run.write(DELIM_CFG, (1 << 16) | 0),
        lambda: run.write(DECODE_CFG, 0x0000E002),
    ]
    check_found(run.burst(7, [run.noise_codeword(7), run.channel_codeword(7)], events={4: inside}),
                "writes inside a burst")
    assert run.entries[-2]["result"].row_groups == 240
    run.write(DELIM_CFG, DELIM_CFG_RESET)

    # a write during a decode leaves the decoding codeword its own limit
    check_found(run.burst(6, [run.noise_codeword(6)]), "limit 2")
    assert run.entries[-1]["result"].row_groups == 48
    run.stim.idle_cycles(64)
    run.stim.mark(1)
    run.write(DECODE_CFG, 0x0000E001)
    check_found(run.burst(7, [run.noise_codeword(7)]), "limit 1")

    # bursts that start while disabled are ignored, with or without a delimiter
    run.write(CONTROL, 0)
    run.burst(7, [run.channel_codeword(7)])
    run.burst(7, [run.channel_codeword(7)], delimiter=False)
    run.write(CONTROL, 1)
    check_found(run.burst(7, [run.channel_codeword(7)]), "enabled again")

    run.stim.drain(len(run.entries))
    run.stim.read(STATUS, 0, 0x0001FF03)
    run.stim.read(DECODE_CFG, 0x0000E001)
    run.stim.read(ID, 0x50464C44)
    return run


# RUN: BYPASS
def bypass():
    run = Run("bypass", 12)
    for profile in (7, 6):
        check_found(run.burst(profile, [run.channel_codeword(profile) for _ in range(2)]), f"bypass profile {profile}")
    run.stim.drain(len(run.entries))
    run.stim.read(ID, 0x50464C44)
    return run


# RUN: REVIEW
def weak_parity_codeword(run):
    """Clean codeword with weak wrong-sign LLRs on parity columns 58 to 61,
    which sit on edges 21 and 22 of the weight-23 block rows 0 to 4."""
    profile = 0
    info = code.random_info(profile, run.next_seed())
    mother = code.encode(profile, info)
    llrs = channel.clean_llrs(code.transmitted(profile, mother)).astype(np.int8)
    offset = code.PROFILES[profile].info_bits - code.PUNCTURED - code.MOTHER_INFO
    for column in range(58, 62):
        positions = run.rng.choice(256, 12, replace=False)
        index = offset + column * 256 + positions
        llrs[index] = np.where(llrs[index] > 0, -1, 1)
    return llrs


def high_index_records(llrs, profile):
    """Lanes of weight-23 row groups whose record has a single smallest
    magnitude on edge 16 or above, over the first two iterations."""
    plans = decoder.group_plans(profile)
    slot = decoder.Slot(code.mother_llrs(profile, np.clip(llrs, -7, 7)))
    records = [None] * decoder.ROW_GROUPS
    count = 0
    for completed in range(48):
        g = completed % decoder.ROW_GROUPS
        plan = plans[g]
        app = slot.read(plan.words, plan.rotations)
        app_new, records[g], _ = decoder.check_node(app, plan.edges, records[g])
        slot.write(plan.words, plan.rotations, app_new)
        if base_matrix.ROW_WEIGHTS[g // 2] == 23:
            min1, min2, index, _ = records[g]
            count += int(np.sum((index >= 16) & (min1 < min2)))
    return count


def review():
    run = Run("review", 9)

    # R4: minimum on a high edge of a weight-23 row
    for _ in range(2):
        llrs = weak_parity_codeword(run)
        count = high_index_records(llrs, 0)
        assert count > 0
        print(f"review: R4 codeword has {count} lane records with min1 alone on edge 16 or above")
        check_found(run.burst(0, [llrs]), "R4")

    # R8: early stops in mid-iteration, over several profiles
    for profile in (0, 3, 5, 7):
        for _ in range(20):
            llrs = run.channel_codeword(profile)
            result = decoder.decode(llrs, profile, 10)
            if result.passed and result.row_groups % 24 not in (0, 23):
                break
        check_found(run.burst(profile, [llrs]), "R8")
        print(f"review: R8 profile {profile} stops after {run.entries[-1]['result'].row_groups} row groups")
    run.stim.drain(len(run.entries))

    # R1: OCCUPANCY stands still while both slots are free
    run.stim.wait(1)
    check_found(run.burst(4, [run.channel_codeword(4)]), "R1")
    return run


# RUN: PRESSURE
def pressure():
    run = Run("pressure", 10)

    # the shortest profile at line rate is never pressure-stopped
    for _ in range(2):
        check_found(run.burst(7, [run.channel_codeword(7) for _ in range(8)]), "shortest")
    run.stim.drain(len(run.entries))

    # one waiting codeword stops one decode: both slots hold non-converging
    # codewords, three short ones fill the buffer past a mark of 64 words,
    # and only the older slot may stop
    run.write(DECODE_CFG, 0x0000400A)
    check_found(run.burst(6, [run.noise_codeword(6), run.noise_codeword(6)]), "stuck pair")
    run.entries[-2]["flags"] |= MUST_PRESSURE
    check_found(run.burst(7, [run.channel_codeword(7) for _ in range(3)]), "waiting three")
    run.stim.drain(len(run.entries))
    run.write(DECODE_CFG, DECODE_CFG_RESET)
    return run


# RUN: LANES
# In a clean codeword of profile 7 only the first four row groups are unclean,
# while the punctured variables settle. One weak wrong-sign LLR on variable
# 2 i + h of parity column 60 adds one unclean row group, group 4 + h, the
# first to read it, where only lane i sees the error. The decode stops 24 row
# groups after it. Had lane i's flag missed the error, it would stop 24 row
# groups after the punctured ones, one or two groups sooner.
LANE_COLUMN = 60
LANE_GROUP = 4


def clean_lanes(app, edges, record, app_new):
    """Clean flag of each lane of a row group: even parity of the APP signs as
    read, and read and new APP signs equal to the VC sign on every edge."""
    if record is None:
        cv_old = np.zeros_like(app)
    else:
        min1, min2, index, signs = record
        magnitude = np.maximum(np.where(edges[:, None] == index[None, :], min2, min1) - 1, 0)
        cv_old = np.where(signs[edges], -magnitude, magnitude)
    vc_sign = np.clip(app - cv_old, -decoder.APP_LIMIT, decoder.APP_LIMIT) < 0
    read_sign = app < 0
    parity_even = ~np.bitwise_xor.reduce(read_sign, axis=0)
    return parity_even & (read_sign == vc_sign).all(axis=0) & ((app_new < 0) == vc_sign).all(axis=0)


def lane_codeword(run, lane, half):
    profile = 7
    info = code.random_info(profile, run.next_seed())
    llrs = channel.clean_llrs(code.transmitted(profile, code.encode(profile, info))).astype(np.int8)
    offset = code.PROFILES[profile].info_bits - code.PUNCTURED - code.MOTHER_INFO
    index = offset + LANE_COLUMN * 256 + 2 * lane + half
    llrs[index] = -1 if llrs[index] > 0 else 1

    # unclean lanes of every row group, checked against the model's flag
    result = decoder.decode(llrs, profile, 10)
    plans = decoder.group_plans(profile)
    slot = decoder.Slot(code.mother_llrs(profile, llrs))
    records = [None] * decoder.ROW_GROUPS
    unclean = []
    for n in range(result.row_groups):
        plan = plans[n % decoder.ROW_GROUPS]
        app = slot.read(plan.words, plan.rotations)
        app_new, record, _ = decoder.check_node(app, plan.edges, records[n % decoder.ROW_GROUPS])
        flags = clean_lanes(app, plan.edges, records[n % decoder.ROW_GROUPS], app_new)
        assert flags.all() == result.clean_groups[n]
        unclean.append(np.flatnonzero(~flags).tolist())
        records[n % decoder.ROW_GROUPS] = record
        slot.write(plan.words, plan.rotations, app_new)
    groups = [n for n, lanes in enumerate(unclean) if lanes]
    assert result.passed and groups[-1] == LANE_GROUP + half and unclean[groups[-1]] == [lane], (lane, half, groups)
    assert groups[-2] < LANE_GROUP and result.row_groups == groups[-1] + 25
    return llrs


def lanes():
    run = Run("lanes", 11)

    # One burst at the full input rate: a codeword arrives every 232 cycles
    # and takes longer than that in its slot but less than twice as long, so
    # the slots take the codewords in turn and every lane is tried in both.
    codewords = [lane_codeword(run, n // 2, int(run.rng.integers(0, 2))) for n in range(2 * decoder.LANES)]
    check_found(run.burst(7, codewords, preamble=0, rush=True), "lanes")
    return run


# SELF-CHECK
# Reads the written files back as the bench does, rebuilds every burst from
# its start and end flags, and decodes it again with the settings that the
# stimulus wrote, so that an encoding slip in the files shows here.
def read_records(path):
    records = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        value = int(line, 16)
        records.append((value >> 76, value))
    return records


def replay(directory, name):
    registers = Run(name, 0)
    expected = []
    burst = None
    cycles = 0
    rates = []

    def close(burst):
        llrs = frontend.llrs_from_beats(burst["words"])
        found = frontend.burst_codewords(llrs, burst["profile"], burst["pattern"], burst["threshold"],
                                         burst["window"])
        if found is None:
            return
        for llrs_found in found[0]:
            result = decoder.decode(llrs_found, burst["profile"], burst["limit"])
            expected.append((status.decoded(result, burst["profile"], len(expected)), result.crc))
        if found[1]:
            expected.append((status.discarded(burst["profile"], burst["limit"], len(expected), truncated=True), 0))
        if burst["gapless"] and not burst["rushed"] and len(burst["words"]) > 100:
            rates.append(16 * (len(burst["words"]) - 1) / (cycles - 1 - burst["first"]))

    for kind, value in read_records(directory / f"{name}.stim"):
        if kind == BEAT:
            cycles += ((value >> 64) & 0xF) + 1
            start, end = value >> 75 & 1, value >> 74 & 1
            if start:
                if burst is not None:
                    close(burst)
                settings = registers.settings()
                burst = None
                if settings["enable"]:
                    burst = dict(settings, profile=(value >> 68) & 7, words=[], first=cycles - 1, gapless=True,
                                 rushed=True)
            if burst is not None:
                if burst["words"]:
                    burst["gapless"] &= ((value >> 64) & 0xF) <= 1
                    burst["rushed"] &= ((value >> 64) & 0xF) == 0
                burst["words"].append(value & (2**64 - 1))
                if end:
                    close(burst)
                    burst = None
        elif kind == IDLE:
            cycles += value & 0xFFFFFFFF
            if burst is not None:
                burst["gapless"] = False
        elif kind == WRITE:
            registers.stim = Stimulus(registers.rng)
            registers.write((value >> 32) & 0xFFF, value & 0xFFFFFFFF, (value >> 44) & 0xF)
    if burst is not None:
        close(burst)

    exp = [v for _, v in read_records(directory / f"{name}.exp")]
    entries = []
    index = 1
    while exp[index] >> 56 == 0xC5:
        info = exp[index + 1]
        words = exp[index + 2:index + 2 + (info >> 48)]
        crc = zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words)) if words else 0
        if crc != info & 0xFFFFFFFF:
            raise SystemExit(f"{name}: entry {len(entries)} data CRC {crc:08x} against {info & 0xFFFFFFFF:08x}")
        entries.append((exp[index] & 0xFFFFFFFF, info & 0xFFFFFFFF))
        index += 2 + (info >> 48) + ((info >> 32) & 0xFFFF)
    if entries != expected:
        raise SystemExit(f"{name}: {len(entries)} entries written, replay gives {len(expected)}; first difference at "
                         f"{next((i for i, (a, b) in enumerate(zip(entries, expected)) if a != b), None)}")
    line_rate = RATE_STEP / 295
    if rates and not all(line_rate - 0.2 < r <= line_rate + 0.01 for r in rates):
        raise SystemExit(f"{name}: burst rates {min(rates):.3f} to {max(rates):.3f} LLRs a cycle")
    return len(entries), rates


# runs whose expectations follow from the stimulus alone, without resets
SELF_CHECKED = ("workload", "profiles", "framing", "stall", "limits", "hard_line_rate", "axi", "review", "pressure",
                "lanes", "bypass")


RUNS = {
    "workload": workload,
    "profiles": profiles,
    "framing": framing,
    "stall": stall,
    "limits": limits,
    "hard_line_rate": hard_line_rate,
    "resets": resets,
    "axi": axi,
    "review": review,
    "pressure": pressure,
    "lanes": lanes,
    "bypass": bypass,
}


def main(argv):
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expectation files.")
    parser.add_argument("runs", nargs="*", choices=[[]] + list(RUNS), help="runs to write, default all")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("--check", action="store_true", help="only read the files back and check them")
    args = parser.parse_args(argv)
    args.output.mkdir(parents=True, exist_ok=True)
    for name in args.runs or RUNS:
        if not args.check:
            run = RUNS[name]()
            run.write_files(args.output)
            print(run.summary())
        if name in SELF_CHECKED:
            count, rates = replay(args.output, name)
            rate_text = f", {min(rates):.3f} to {max(rates):.3f} LLRs a cycle in bursts" if rates else ""
            print(f"{name}: {count} entries agree with a replay of the stimulus{rate_text}")


if __name__ == "__main__":
    main(sys.argv[1:])
