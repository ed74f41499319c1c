import numpy as np

from model import code

BEAT_LLRS = 16
PATTERN_BITS = 64
DEFAULT_PATTERN = 0xB2F16C3A945E0DA7
DEFAULT_THRESHOLD = 8
DEFAULT_WINDOW = 64
TRUNCATION_MINIMUM = 16


def pattern_bits(pattern):
    """Pattern bit i at index i; bit 0 meets the earliest LLR."""
    return np.array([(pattern >> i) & 1 for i in range(PATTERN_BITS)], dtype=np.uint8)


def find_delimiter(llrs, pattern, threshold, window_beats):
    """Index of the first payload LLR of a burst, or None.

    llrs are the burst's LLRs from its start beat on. The delimiter is the
    earliest 64-LLR span inside the burst whose signs (negative = 1) are
    within threshold of the pattern in Hamming distance, and it must end
    within the first window_beats beats."""
    signs = (np.asarray(llrs) < 0).astype(np.uint8)
    last = min(signs.size, BEAT_LLRS * window_beats)
    if last < PATTERN_BITS:
        return None
    spans = np.lib.stride_tricks.sliding_window_view(signs[:last], PATTERN_BITS)
    distances = (spans != pattern_bits(pattern)[None, :]).sum(axis=1)
    matches = np.flatnonzero(distances <= threshold)
    if matches.size == 0:
        return None
    return int(matches[0]) + PATTERN_BITS


def split_payload(payload, profile):
    """Cut a burst's payload into codewords of N LLRs.
    Returns (codewords, truncated, padding): a remainder of 16 LLRs or more
    is a truncated codeword, a shorter one is padding."""
    length = code.PROFILES[profile].length
    payload = np.asarray(payload)
    whole = payload.size // length
    codewords = [payload[n * length:(n + 1) * length] for n in range(whole)]
    remainder = payload.size - whole * length
    truncated = remainder >= TRUNCATION_MINIMUM
    return codewords, truncated, 0 if truncated else remainder


def delimiter_llrs(pattern, magnitude=7):
    """LLRs that carry the pattern, bit 1 as a negative LLR."""
    return np.where(pattern_bits(pattern) == 1, -magnitude, magnitude).astype(np.int8)


def preamble_llrs(count, magnitude=7):
    """Alternating signs, earliest positive."""
    return np.where(np.arange(count) % 2 == 1, -magnitude, magnitude).astype(np.int8)


def assemble_burst(codewords, pattern=DEFAULT_PATTERN, preamble=48, tail=0, fill=0):
    """LLRs of one burst: preamble, delimiter, the codewords and tail extra
    LLRs, padded with fill to a whole number of beats. Returns the LLRs
    and the index of the first payload LLR."""
    parts = [preamble_llrs(preamble), delimiter_llrs(pattern)]
    parts += [np.asarray(c, dtype=np.int8) for c in codewords]
    parts.append(np.full(tail, fill, dtype=np.int8))
    llrs = np.concatenate(parts)
    padding = (-llrs.size) % BEAT_LLRS
    llrs = np.concatenate([llrs, np.full(padding, fill, dtype=np.int8)])
    return llrs, preamble + PATTERN_BITS


def beats(llrs):
    """64-bit beats of a burst, LLR k of a beat in bits 4k+3 to 4k as 4-bit
    two's complement. The LLR count must be a whole number of beats."""
    values = np.asarray(llrs, dtype=np.int64)
    if values.size % BEAT_LLRS:
        raise ValueError("LLR count is not a whole number of beats")
    nibbles = (values & 0xF).astype(np.uint64).reshape(-1, BEAT_LLRS)
    shifts = (4 * np.arange(BEAT_LLRS)).astype(np.uint64)
    return [int(w) for w in np.bitwise_or.reduce(nibbles << shifts[None, :], axis=1)]


def llrs_from_beats(words):
    """Inverse of beats: LLRs from 64-bit beats."""
    result = []
    for word in words:
        for k in range(BEAT_LLRS):
            nibble = (int(word) >> (4 * k)) & 0xF
            result.append(nibble - 16 if nibble & 8 else nibble)
    return np.array(result, dtype=np.int8)


def burst_codewords(llrs, profile, pattern=DEFAULT_PATTERN, threshold=DEFAULT_THRESHOLD,
                    window_beats=DEFAULT_WINDOW):
    """What the front end and assembler make of one burst: None when no
    delimiter is found, else (codewords, truncated)."""
    start = find_delimiter(llrs, pattern, threshold, window_beats)
    if start is None:
        return None
    codewords, truncated, _ = split_payload(np.asarray(llrs)[start:], profile)
    return codewords, truncated
