#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from functools import partial

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
sys.path.insert(0, str(ROOT))

import make_cases as cases  # noqa: E402

# KINDS
# Each draw is a list of (profile, noise) codewords, one burst each, at line
# rate with the framer taking both channels. Noise codewords never converge.
REPORTED = (0, 0, 0, 0, 3, 0, 7, 0, 0, 5, 0, 0, 0)
FULL_BEHIND = (0, 0, 0, 0, 0, 0, 7, 0, 0, 7, 0, 0, 0)


def plan(kind, rng, seed):
    if kind == "reported":
        return [(p, n == 3) for n, p in enumerate(REPORTED)]
    if kind == "full_behind":
        codewords = [(p, n == 3) for n, p in enumerate(FULL_BEHIND)]
        if seed % 2:
            codewords[6] = (7, True)
        return codewords
    if kind == "reported_order":
        codewords = [(int(rng.choice([0, 0, 0, 3, 5, 7])), False) for _ in range(13)]
        codewords[3] = (0, True)
        return codewords
    if kind == "random":
        return [(int(rng.integers(0, 8)), bool(rng.random() < 0.4)) for _ in range(16)]
    if kind == "noisy":
        return [(int(rng.choice([0, 0, 0, 3, 5, 6, 7, 7])), bool(rng.random() < 0.5)) for _ in range(18)]
    if kind == "behind":
        codewords = []
        while len(codewords) < 16:
            pick = int(rng.integers(0, 4))
            if pick == 0:
                codewords += [(0, True), (int(rng.choice([5, 6, 7])), False), (0, bool(rng.random() < 0.5)),
                              (7, bool(rng.random() < 0.5))]
            elif pick == 1:
                codewords += [(0, True), (int(rng.choice([0, 3])), False), (0, False),
                              (int(rng.choice([6, 7])), bool(rng.random() < 0.3))]
            else:
                codewords += [(int(rng.choice([0, 0, 2, 4, 7])), bool(rng.random() < 0.3))]
        return codewords
    if kind in ("limit_end", "paused"):
        return None
    raise SystemExit(f"unknown kind {kind}")


def paused_plan(kind, rng):
    """Codewords and the idle cycles before some of their bursts."""
    if kind == "limit_end":
        # a short noise codeword ahead of a long one, so the older slot can reach its
        # limit while the fill rises
        codewords = [(0, False), (int(rng.choice([3, 4, 5, 6])), True), (0, True)]
        codewords += [(int(rng.choice([0, 0, 3, 7])), bool(rng.random() < 0.2)) for _ in range(8)]
        pauses = {int(rng.integers(1, 4)): int(rng.integers(0, 4000))}
    else:
        codewords = [(int(rng.integers(0, 8)), bool(rng.random() < 0.4)) for _ in range(16)]
        pauses = {int(n): int(rng.integers(0, 6000)) for n in rng.choice(16, 3, replace=False)}
    return codewords, pauses


KINDS = ("reported", "full_behind", "reported_order", "random", "noisy", "behind", "limit_end", "paused",
         "workload", "parity_stop")
PARITY_STOP_BURSTS = 4
PARITY_STOP_PAUSE = 800              # largest pause before a burst's third codeword, in cycles


def parity_stop(run, rng):
    """Limit 2 and fill mark 0, so the third codeword of a burst stops the older slot as soon
    as it waits: two noise codewords and a good one at the full input rate, with a drawn
    pause before the third, put the stop anywhere from the older slot's decode through its
    parity pass to its park."""
    run.write(cases.DECODE_CFG, 0x00000002)
    length = cases.code.PROFILES[7].length
    for _ in range(PARITY_STOP_BURSTS):
        codewords = [run.noise_codeword(7), run.noise_codeword(7), run.channel_codeword(7)]
        preamble = cases.PREAMBLE_LLRS + int(run.rng.integers(0, 16))
        third = (preamble + 64 + 2 * length) // 16
        pause = int(rng.integers(0, PARITY_STOP_PAUSE))
        cases.check_found(run.burst(7, codewords, preamble=preamble, gaps={third: pause}, rush=True),
                          "parity_stop")


def make(kind, seed, directory):
    rng = np.random.default_rng(seed)
    if kind == "workload":
        # the sustained workload's bursts in a drawn order
        run = cases.Run("workload", 5000 + seed)
        order = rng.permutation(len(cases.WORKLOAD_BURSTS)) if seed else range(len(cases.WORKLOAD_BURSTS))
        for index in order:
            profile, count = cases.WORKLOAD_BURSTS[index]
            codewords = [run.channel_codeword(profile) for _ in range(count)]
            preamble = cases.PREAMBLE_LLRS + int(run.rng.integers(0, 16))
            cases.check_found(run.burst(profile, codewords, preamble=preamble), "workload")
    elif kind == "parity_stop":
        run = cases.Run("hard_line_rate", 1000 + seed)
        run.flags = cases.MAY_PRESSURE
        parity_stop(run, rng)
    else:
        run = cases.Run("hard_line_rate", 1000 + seed)
        run.flags = cases.MAY_PRESSURE
        codewords = plan(kind, rng, seed)
        pauses = {}
        if codewords is None:
            codewords, pauses = paused_plan(kind, rng)
        for number, (profile, noise) in enumerate(codewords):
            if number in pauses:
                run.stim.idle_cycles(pauses[number])
            codeword = run.noise_codeword(profile) if noise else run.channel_codeword(profile)
            preamble = cases.PREAMBLE_LLRS + int(run.rng.integers(0, 16))
            cases.check_found(run.burst(profile, [codeword], preamble=preamble), kind)
    directory.mkdir(parents=True, exist_ok=True)
    run.write_files(directory)
    return run.name


SCORE = re.compile(r"^SCORE \S+: (\d+) status words, (\d+) codewords .* (\d+) dropped, (\d+) pressure stops")
PROBE = re.compile(r"^PROBE largest fill (\d+)")


def draw(bench, out, random_init, job):
    kind, seed = job
    directory = out / f"{kind}{seed}"
    test = make(kind, seed, directory)
    # Random initial values (a bench built with --x-initial unique) are drawn from the
    # draw's own seed; otherwise every flop starts at zero.
    start = ["+verilator+rand+reset+2", f"+verilator+seed+{seed + 1}"] if random_init else ["+verilator+seed+1"]
    result = subprocess.run([str(bench), f"+cases={directory}", f"+test={test}", *start],
                            capture_output=True, text=True, timeout=600)
    (directory / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    score = [m for m in map(SCORE.match, lines) if m]
    fill = [m for m in map(PROBE.match, lines) if m]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    if not score:
        return kind, seed, passed, None, None, None
    return kind, seed, passed, int(score[0].group(3)), int(score[0].group(4)), int(fill[0].group(1)) if fill else None


def main():
    parser = argparse.ArgumentParser(description="Line-rate draws through the top-level testbench")
    parser.add_argument("--bench", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--random-init", action="store_true",
                        help="start every flop and memory from random values")
    arguments = parser.parse_args()

    jobs = [(kind, seed) for kind in arguments.kinds.split(",") for seed in
            range(arguments.first, arguments.first + arguments.count)]
    with ProcessPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(partial(draw, arguments.bench, arguments.out, arguments.random_init), jobs))

    failed = 0
    for kind in arguments.kinds.split(","):
        rows = [r for r in results if r[0] == kind]
        unscored = [r[1] for r in rows if r[3] is None]
        dropping = [r[1] for r in rows if r[3]]
        failing = [r[1] for r in rows if not r[2]]
        fills = [r[5] for r in rows if r[5] is not None]
        print(f"{kind}: {len(rows)} draws, {len(dropping)} with a drop {dropping}, "
              f"{sum(r[4] or 0 for r in rows)} pressure stops, {len(failing)} failing {failing}, "
              f"largest fill {max(fills) if fills else 'not seen'}")
        if unscored:
            print(f"{kind}: no score line in draws {unscored}")
        failed += len(failing) + len(unscored)
    print(f"line-rate draws: {len(results)} run, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
