import argparse
from dataclasses import dataclass

import numpy as np

from model import code, decoder, rom

ROW_GROUPS = rom.ROW_GROUPS
LATENCY = 11                     # last read to first write, cycles
PARITY_STAGE = 4                 # row parity of a read is known at this stage
ALWAYS_WORDS = (0, 1, 2, 8)      # min1, min2, idx bits 3..0, idx bit 4 with signs 20..22


@dataclass
class GroupTiming:
    group: int
    edges: int
    hold: int                    # read slots held back for the write phase
    stalls: int                  # read slots lost to the scoreboard
    check_slots: int             # read slots added by the check-port rule
    first_read: int              # cycle of the first read
    last_write: int              # cycle of the last APP write


@dataclass
class SlotRun:
    groups: list
    cycles: int                  # first read to last APP write, inclusive

    def total(self, field):
        return sum(getattr(g, field) for g in self.groups)


def record_words(edges):
    """Check-record words that hold a kept edge: words 0, 1, 2 and 8 always,
    word 3 + e // 4 for every kept edge e below 20."""
    words = set(ALWAYS_WORDS)
    words.update(3 + int(e) // 4 for e in edges if e < 20)
    return len(words)


def run_slot(profile, row_groups, plans=None, parity_groups=0):
    """Cycle timing of one slot through row_groups row groups, with natural
    edge order, the hold rule, the check-port rule and the scoreboard,
    followed by parity_groups read-only row groups of the parity pass.
    Reads fall on even cycles, writes on odd ones. plans (a list of 24
    decoder.GroupPlan) replaces the profile's own when given."""
    plans = decoder.group_plans(profile) if plans is None else plans
    pending = {}
    groups = []
    cursor = 0
    previous_edges = 0
    previous_write = -1
    for n in range(row_groups):
        g = n % ROW_GROUPS
        plan = plans[g]
        count = len(plan.edges)
        hold = max(0, previous_edges - count)
        start = cursor + 2 * hold

        # reads in edge order behind the scoreboard
        read = start - 2
        for k, word in enumerate(plan.words):
            read = max(read + 2, start + 2 * k)
            ready = pending.get(int(word), -1)
            if read <= ready:
                read = ready + 1 + (ready + 1) % 2
        last_read = read
        stalls = (last_read - start) // 2 - (count - 1)

        for k, word in enumerate(plan.words):
            pending[int(word)] = last_read + LATENCY + 2 * k
        if last_read + LATENCY <= previous_write:
            raise AssertionError(f"row group {n} writes before row group {n - 1} has finished")
        previous_write = last_read + LATENCY + 2 * (count - 1)

        # check-port rule, with no record reads in iteration 1
        accesses = record_words(plan.edges) * (1 if n < ROW_GROUPS else 2)
        used = count + stalls
        check_slots = max(0, -(-accesses // 2) - used)
        cursor = start + 2 * (used + check_slots)

        groups.append(GroupTiming(g, count, hold, stalls, check_slots, start,
                                  last_read + LATENCY + 2 * (count - 1)))
        previous_edges = count
    end = groups[-1].last_write + 1 if groups else 0

    # parity pass, reads only
    read = cursor - 2
    for g in range(parity_groups):
        for word in plans[g].words:
            read += 2
            ready = pending.get(int(word), -1)
            if read <= ready:
                read = ready + 1 + (ready + 1) % 2
        end = max(end, read + PARITY_STAGE + 1)
    return SlotRun(groups, end)


def load_park_cycles(profile):
    """T: the load writes 2 (C + 12) words and the park reads 2C words, two
    cycles a word."""
    columns = code.PROFILES[profile].columns
    return 2 * 2 * (columns + 12) + 2 * 2 * columns


def occupancy(profile, row_groups, parity_groups=0):
    """Slot cycles of one codeword that stops after row_groups row groups,
    with its parity pass if it has one."""
    return run_slot(profile, row_groups, parity_groups=parity_groups).cycles + load_park_cycles(profile)


def iteration_figures(profile):
    """Per iteration in steady state (iteration 2 on): read slots, holds,
    check-port slots and stalls; and the same for iteration 1."""
    run = run_slot(profile, 3 * ROW_GROUPS)
    first = run.groups[:ROW_GROUPS]
    steady = run.groups[ROW_GROUPS:2 * ROW_GROUPS]

    def sums(groups):
        return {
            "edges": sum(g.edges for g in groups),
            "hold": sum(g.hold for g in groups),
            "check": sum(g.check_slots for g in groups),
            "stalls": sum(g.stalls for g in groups),
        }
    return sums(first), sums(steady)


# sustained workload: codewords of each profile in one round of the mix
WORKLOAD = {0: 8, 1: 1, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1, 7: 1}


def measured_decodes(profile, count, limit=10, seed=0):
    """Row groups and parity-pass row groups of count codewords at the
    channel operating point."""
    from model import channel
    result = []
    for n in range(count):
        _, _, llrs = channel.codeword(profile, seed + 7919 * n)
        decoded = decoder.decode(llrs, profile, limit)
        result.append((decoded.row_groups, decoded.parity_groups))
    return result


def budget(profile, decodes):
    """Mean slot occupancy and block cycles per codeword, and the same
    scaled to 17280 received bits."""
    p = code.PROFILES[profile]
    slot = float(np.mean([occupancy(profile, n, parity) for n, parity in decodes]))
    block = slot / 2
    return slot, block, block * code.PROFILES[0].length / p.length


def main():
    parser = argparse.ArgumentParser(description="Decode schedule and throughput budget")
    parser.add_argument("--codewords", type=int, default=200)
    parser.add_argument("--seed", type=int, default=0)
    arguments = parser.parse_args()

    rows = []
    for p in code.PROFILES:
        first, steady = iteration_figures(p.index)
        decodes = measured_decodes(p.index, arguments.codewords, seed=arguments.seed)
        slot, block, scaled = budget(p.index, decodes)
        iterations = np.mean([n for n, _ in decodes]) / ROW_GROUPS
        rows.append((p, first, steady, iterations, slot, block, scaled))

    columns = ("profile", "N", "reads", "holds", "check", "stalls", "T", "row groups",
               "slot cycles", "cycles", "per 17280")
    table = []
    for p, first, steady, iterations, slot, block, scaled in rows:
        stalls = f"{first['stalls']}, {steady['stalls']}"
        table.append((p.index, p.length, steady["edges"], steady["hold"], steady["check"], stalls,
                      load_park_cycles(p.index), f"{iterations * ROW_GROUPS:.1f}",
                      f"{slot:.0f}", f"{block:.0f}", f"{scaled:.0f}"))
    widths = [max(len(str(c)), *(len(str(r[i])) for r in table)) for i, c in enumerate(columns)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(f"{c:<{w}}" for c, w in zip(columns, widths)).rstrip())
    print(rule)
    for r in table:
        print("  ".join(f"{str(v):<{w}}" for v, w in zip(r, widths)).rstrip())
    print(rule)

    count = sum(WORKLOAD.values())
    bits = sum(WORKLOAD[r[0].index] * r[0].length for r in rows)
    cycles = sum(WORKLOAD[r[0].index] * r[5] for r in rows)
    print(f"workload {WORKLOAD}: {count} codewords, {bits} bits, {cycles:.0f} block cycles, "
          f"{cycles * code.PROFILES[0].length / bits:.0f} cycles per 17280 bits")


if __name__ == "__main__":
    main()
