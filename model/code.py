from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from model import base_matrix

Z = base_matrix.Z
MOTHER_BITS = base_matrix.COLUMNS * Z              # 17664
MOTHER_INFO = base_matrix.INFO_COLUMNS * Z          # 14592
PARITY_BITS = MOTHER_BITS - MOTHER_INFO             # 3072
PUNCTURED = 384


@dataclass(frozen=True)
class Profile:
    index: int
    info_bits: int                                   # K, punctured bits included

    @property
    def length(self):
        """Transmitted LLRs N."""
        return self.info_bits - PUNCTURED + PARITY_BITS

    @property
    def columns(self):
        """First column shortened completely, C = ceil(K / 256)."""
        return -(-self.info_bits // Z)

    @property
    def buffer_words(self):
        return 2 * (self.columns - 1 + base_matrix.ROWS)

    @property
    def beats(self):
        return self.info_bits // 64

    @property
    def park_words(self):
        return -(-self.info_bits // 768)


# Same table as profile_info_bits in the RTL package.
PROFILES = tuple(Profile(p, k) for p, k in enumerate(
    (14592, 13056, 11520, 9984, 7296, 5120, 3072, 1024)))


@lru_cache(maxsize=1)
def shifts():
    return base_matrix.load()


def _circulant_product(bits, s):
    """Rows of a circulant with shift s applied to a 256-bit vector: row k
    takes variable (k + s) mod 256."""
    return np.roll(bits, -s)


def _block_row_sum(row, codeword):
    table = shifts()
    total = np.zeros(Z, dtype=np.uint8)
    for c in np.flatnonzero(table[row] >= 0):
        total ^= _circulant_product(codeword[c], int(table[row, c]))
    return total


def encode(profile, info_bits):
    """Encode K information bits (uint8 array, bits K..14591 are taken as
    zero) into the 17664-bit mother codeword, by back-substitution through
    the dual-diagonal parity part."""
    table = shifts()
    k = PROFILES[profile].info_bits
    info = np.asarray(info_bits, dtype=np.uint8).reshape(-1)
    if info.size != k:
        raise ValueError(f"profile {profile} takes {k} information bits, got {info.size}")
    codeword = np.zeros((base_matrix.COLUMNS, Z), dtype=np.uint8)
    codeword.reshape(-1)[:k] = info & 1

    # information part of every block row
    rows = base_matrix.ROWS
    first = base_matrix.INFO_COLUMNS
    partial = np.zeros((rows, Z), dtype=np.uint8)
    for r in range(rows):
        for c in np.flatnonzero(table[r, :first] >= 0):
            partial[r] ^= _circulant_product(codeword[c], int(table[r, c]))

    # column 57 is the sum of all rows, because its outer shifts cancel
    p0 = np.bitwise_xor.reduce(partial, axis=0)
    if table[6, first] != 0 or table[0, first] != table[rows - 1, first]:
        raise ValueError("parity part is not the dual-diagonal form")
    codeword[first] = p0

    # back-substitution down the diagonal
    for j in range(1, rows):
        r = j - 1
        value = partial[r].copy()
        if table[r, first] >= 0:
            value ^= _circulant_product(p0, int(table[r, first]))
        if j > 1:
            value ^= codeword[first + j - 1]
        codeword[first + j] = value
    return codeword.reshape(-1)


def syndrome(mother_bits, columns=None):
    """Syndrome (12, 256) of a mother codeword. With columns given, only the
    information columns below it and the parity columns count, as in a
    decode with column skipping."""
    table = shifts()
    codeword = np.asarray(mother_bits, dtype=np.uint8).reshape(base_matrix.COLUMNS, Z)
    result = np.zeros((base_matrix.ROWS, Z), dtype=np.uint8)
    for r in range(base_matrix.ROWS):
        for c in np.flatnonzero(table[r] >= 0):
            if columns is not None and columns <= c < base_matrix.INFO_COLUMNS:
                continue
            result[r] ^= _circulant_product(codeword[c], int(table[r, c]))
    return result


def transmitted(profile, mother_bits):
    """Transmitted order of a mother codeword: bits 384 to K - 1, then the
    parity bits 14592 to 17663."""
    k = PROFILES[profile].info_bits
    bits = np.asarray(mother_bits).reshape(-1)
    return np.concatenate([bits[PUNCTURED:k], bits[MOTHER_INFO:]])


def mother_llrs(profile, received):
    """Place N received LLRs at their mother-code positions: punctured bits
    as 0 and shortened bits as +7, as the assembler and loader do."""
    p = PROFILES[profile]
    received = np.asarray(received, dtype=np.int64).reshape(-1)
    if received.size != p.length:
        raise ValueError(f"profile {profile} takes {p.length} LLRs, got {received.size}")
    llrs = np.full(MOTHER_BITS, 7, dtype=np.int64)
    llrs[:PUNCTURED] = 0
    llrs[PUNCTURED:p.info_bits] = received[:p.info_bits - PUNCTURED]
    llrs[MOTHER_INFO:] = received[p.info_bits - PUNCTURED:]
    return np.maximum(llrs, -7)


def random_info(profile, seed):
    """K random information bits from a seeded generator."""
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, PROFILES[profile].info_bits, dtype=np.uint8)
