import zlib
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from model import base_matrix, code, rom

LANES = rom.LANES
ROW_GROUPS = rom.ROW_GROUPS
APP_LIMIT = 31
MAGNITUDE_LIMIT = 15
LLR_LIMIT = 7
MAX_LIMIT = 10
MAX_EDGES = max(base_matrix.ROW_WEIGHTS)


@dataclass
class DecodeResult:
    info_bits: np.ndarray                # K hard decisions, 1 for a negative APP
    row_groups: int                      # row groups whose updates were applied
    iterations: int                      # ceil(row_groups / 24)
    passed: bool
    pressure: bool                       # cut short by stop_after
    limit: int                           # limit in force, 1 to 10
    crc_by_row_groups: dict = field(default_factory=dict)
    output_words: list = field(default_factory=list)
    hard_decisions: np.ndarray = None    # all 17664 mother-code bits
    clean_groups: list = field(default_factory=list)
    clean_count: int = 0                 # clean counter at the end
    parity_groups: int = 0               # row groups read by the parity pass

    @property
    def crc(self):
        return output_crc(self.info_bits)


@dataclass(frozen=True)
class GroupPlan:
    edges: np.ndarray                    # edge indices kept, increasing
    words: np.ndarray                    # APP word 2c + w of each kept edge
    rotations: np.ndarray                # t of each kept edge


def effective_limit(limit):
    """Iteration limit in force: 0 is taken as 1, above 10 as 10."""
    return min(max(int(limit), 1), MAX_LIMIT)


@lru_cache(maxsize=None)
def group_plans(profile):
    """Kept edges of every row group of a profile, from the ROM tables:
    edges [0, kept_info) and [parity_first, edge_count)."""
    table = code.shifts()
    edges = rom.edge_table(table)
    groups = rom.group_table(table)
    plans = []
    for g in range(ROW_GROUPS):
        count, parity_first, kept = groups[g]
        keep = list(range(kept[profile])) + list(range(parity_first, count))
        plans.append(GroupPlan(
            edges=np.array(keep, dtype=np.int64),
            words=np.array([2 * edges[g][e][0] + edges[g][e][1] for e in keep], dtype=np.int64),
            rotations=np.array([edges[g][e][2] for e in keep], dtype=np.int64)))
    return tuple(plans)


def output_words(info_bits):
    """64-bit output beats: bit 64n + b of the information on bit b of beat n."""
    packed = np.packbits(np.asarray(info_bits, dtype=np.uint8), bitorder="little")
    return [int(x) for x in packed.view("<u8")]


def output_crc(info_bits):
    """CRC-32 (zlib) of the output beats taken as 64-bit little-endian words."""
    return zlib.crc32(np.packbits(np.asarray(info_bits, dtype=np.uint8), bitorder="little").tobytes())


class Slot:
    """APP words of one decode slot, kept as the RTL keeps them: word 2c + w
    holds the w half of column c, entry i holding variable
    2 ((i + ts) mod 128) + w, where ts is the word's rotation register."""

    def __init__(self, mother_llrs):
        llrs = np.asarray(mother_llrs, dtype=np.int64).reshape(base_matrix.COLUMNS, LANES, 2)
        self.words = np.ascontiguousarray(llrs.transpose(0, 2, 1).reshape(2 * base_matrix.COLUMNS, LANES))
        self.rotation = np.zeros(2 * base_matrix.COLUMNS, dtype=np.int64)

    def read(self, words, rotations):
        """Lane i of edge k receives entry (i + t - ts) mod 128."""
        shift = (rotations - self.rotation[words]) % LANES
        entries = (np.arange(LANES)[None, :] + shift[:, None]) % LANES
        return self.words[words[:, None], entries]

    def write(self, words, rotations, values):
        """Writes go in lane order and the word takes the rotation t."""
        self.words[words] = values
        self.rotation[words] = rotations

    def variables(self, columns):
        """APPs of columns 0 to columns - 1 in natural variable order, the
        rotation of every word undone as the park read does."""
        count = 2 * columns
        entries = (np.arange(LANES)[None, :] - self.rotation[:count, None]) % LANES
        natural = self.words[np.arange(count)[:, None], entries]
        return natural.reshape(columns, 2, LANES).transpose(0, 2, 1).reshape(-1)


def record_words(record):
    """The nine 512-bit check-memory words of a row group's record. Lane i
    owns bits 4i to 4i + 3 of each: min1, min2, idx bits 3..0, the signs of
    edges 0 to 19 four a word, then idx bit 4 with the signs of edges 20
    to 22."""
    min1, min2, index, signs = record
    signs = signs.astype(np.int64)
    nibbles = [min1, min2, index & 15]
    for word in range(5):
        nibbles.append(sum(signs[4 * word + b] << b for b in range(4)))
    nibbles.append((index >> 4) + sum(signs[20 + b] << (b + 1) for b in range(3)))
    return [sum(int(n) << (4 * i) for i, n in enumerate(np.asarray(row, dtype=np.int64))) for row in nibbles]


def record_from_words(words):
    """Inverse of record_words."""
    nibbles = np.array([[(w >> (4 * i)) & 15 for i in range(LANES)] for w in words], dtype=np.int64)
    signs = np.zeros((MAX_EDGES, LANES), dtype=bool)
    for word in range(5):
        for b in range(4):
            signs[4 * word + b] = (nibbles[3 + word] >> b) & 1
    for b in range(3):
        signs[20 + b] = (nibbles[8] >> (b + 1)) & 1
    index = nibbles[2] + 16 * (nibbles[8] & 1)
    return nibbles[0], nibbles[1], index, signs


def check_node(app, edges, record):
    """Steps 1 to 6 of the check node for every lane of one row group.
    app is (E, 128) as read, edges the kept edge indices. Returns the new
    APPs, the new record and the clean flag of the group."""

    # old message and VC
    if record is None:
        cv_old = np.zeros_like(app)
    else:
        min1, min2, index, signs = record
        magnitude = np.maximum(np.where(edges[:, None] == index[None, :], min2, min1) - 1, 0)
        cv_old = np.where(signs[edges], -magnitude, magnitude)
    vc = np.clip(app - cv_old, -APP_LIMIT, APP_LIMIT)

    # magnitudes, signs, two minima
    m = np.minimum(np.abs(vc), MAGNITUDE_LIMIT)
    s = vc < 0
    if len(edges) > 1:
        lowest = np.partition(m, 1, axis=0)
        min1, min2 = lowest[0], lowest[1]
    else:
        min1 = m[0]
        min2 = np.full(m.shape[1], MAGNITUDE_LIMIT, dtype=m.dtype)
    # Take the first edge on a tie and idx 0 when no magnitude is below 15,
    # as the sequential rule of the record update does.
    index = np.where(min1 < MAGNITUDE_LIMIT, edges[np.argmin(m, axis=0)], 0)

    # new message
    total = np.bitwise_xor.reduce(s, axis=0)
    cv_sign = s ^ total[None, :]
    magnitude = np.maximum(np.where(edges[:, None] == index[None, :], min2, min1) - 1, 0)
    cv_new = np.where(cv_sign, -magnitude, magnitude)

    # APP update
    app_new = np.clip(vc + cv_new, -APP_LIMIT, APP_LIMIT)

    # record and clean flag
    signs = np.zeros((MAX_EDGES, app.shape[1]), dtype=bool)
    signs[edges] = cv_sign

    read_sign = app < 0
    clean = (row_parity_even(app)
             and bool(np.all(read_sign == s))
             and bool(np.all((app_new < 0) == s)))
    return app_new, (min1, min2, index, signs), clean


def row_parity_even(app):
    """Every lane's parity of the APP signs as read is even."""
    return not np.bitwise_xor.reduce(app < 0, axis=0).any()


def decode(llrs, profile, limit, stop_after=None):
    """Decode N received LLRs (transmitted order) of a profile, bit for bit
    as the RTL does.

    limit is the register value (0 is taken as 1, above 10 as 10).
    stop_after cuts the decode after that many completed row groups as an
    input-pressure stop does (pass 0), unless an early stop came first.
    The result carries the K output bits, the status fields and the CRC of
    the output after every row-group count from 1 to row_groups."""
    p = code.PROFILES[profile]
    received = np.clip(np.asarray(llrs, dtype=np.int64).reshape(-1), -LLR_LIMIT, LLR_LIMIT)
    slot = Slot(code.mother_llrs(profile, received))
    plans = group_plans(profile)
    limit = effective_limit(limit)
    records = [None] * ROW_GROUPS

    counter = 0
    completed = 0
    passed = False
    pressure = False
    crcs = {}
    clean_groups = []
    while stop_after is None or completed < stop_after:
        g = completed % ROW_GROUPS
        plan = plans[g]
        app = slot.read(plan.words, plan.rotations)
        app_new, records[g], clean = check_node(app, plan.edges, records[g])
        slot.write(plan.words, plan.rotations, app_new)
        completed += 1
        clean_groups.append(clean)
        crcs[completed] = output_crc(slot.variables(p.columns)[:p.info_bits] < 0)

        counter = counter + 1 if clean else 0
        if counter == ROW_GROUPS:
            passed = True
            break
        if completed == ROW_GROUPS * limit:
            break
    else:
        pressure = True

    # parity pass over the row groups the counter has not confirmed
    parity_groups = 0
    if not passed and not pressure:
        parity_groups = ROW_GROUPS - counter
        passed = all(row_parity_even(slot.read(plans[g].words, plans[g].rotations))
                     for g in range(parity_groups))

    hard = (slot.variables(base_matrix.COLUMNS) < 0).astype(np.uint8)
    info = hard[:p.info_bits].copy()
    return DecodeResult(
        info_bits=info,
        row_groups=completed,
        iterations=-(-completed // ROW_GROUPS),
        passed=passed,
        pressure=pressure,
        limit=limit,
        crc_by_row_groups=crcs,
        output_words=output_words(info),
        hard_decisions=hard,
        clean_groups=clean_groups,
        clean_count=counter,
        parity_groups=parity_groups)
