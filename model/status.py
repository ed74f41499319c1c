FIELDS = (
    # name, low bit, width
    ("row_groups", 0, 8),
    ("iterations", 8, 4),
    ("profile", 12, 3),
    ("reserved", 15, 1),
    ("passed", 16, 1),
    ("pressure", 17, 1),
    ("dropped", 18, 1),
    ("truncated", 19, 1),
    ("limit", 20, 4),
    ("sequence", 24, 8),
)


def pack(row_groups, iterations, profile, passed, pressure, dropped, truncated, limit, sequence):
    """32-bit status word. The sequence number is taken modulo 256; every
    other field must fit its width."""
    values = {
        "row_groups": row_groups,
        "iterations": iterations,
        "profile": profile,
        "reserved": 0,
        "passed": int(bool(passed)),
        "pressure": int(bool(pressure)),
        "dropped": int(bool(dropped)),
        "truncated": int(bool(truncated)),
        "limit": limit,
        "sequence": sequence % 256,
    }
    word = 0
    for name, low, width in FIELDS:
        value = int(values[name])
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(word):
    """Fields of a status word as a dict, names as in pack."""
    return {name: (int(word) >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def decoded(result, profile, sequence):
    """Status word of a decoded codeword from a decoder result."""
    return pack(result.row_groups, result.iterations, profile, result.passed, result.pressure,
                False, False, result.limit, sequence)


def discarded(profile, limit, sequence, dropped=False, truncated=False):
    """Status word of a dropped or truncated codeword: no row groups, no pass."""
    from model.decoder import effective_limit
    return pack(0, 0, profile, False, False, dropped, truncated, effective_limit(limit), sequence)
