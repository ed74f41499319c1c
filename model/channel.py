import argparse

import numpy as np

from model import code

LLR_LIMIT = 7

# measured with python3 -m model.channel
OPERATING_POINT = {
    "ebn0_db": 7.0,
    "scale": 8.0,
    "rounding": "half away from zero",
    "limit": 10,
}


def rate():
    """Rate of the full-length codeword, K / N = 14592 / 17280. Eb/N0 is
    referred to it for every profile, so that all profiles see the same
    noise per transmitted bit, as on one line."""
    full = code.PROFILES[0]
    return full.info_bits / full.length


def quantize(samples, scale):
    """4-bit LLRs: round(scale * y) half away from zero, saturated to +-7."""
    scaled = np.asarray(samples, dtype=np.float64) * scale
    rounded = np.sign(scaled) * np.floor(np.abs(scaled) + 0.5)
    return np.clip(rounded, -LLR_LIMIT, LLR_LIMIT).astype(np.int8)


def llrs(tx_bits, ebn0_db=None, seed=0, scale=None):
    """BPSK over AWGN (bit 0 sent as +1), quantized to 4-bit LLRs. The
    noise variance is 1 / (2 R Eb/N0) with R the full-length rate, whatever
    the profile. Defaults are the operating point."""
    ebn0_db = OPERATING_POINT["ebn0_db"] if ebn0_db is None else ebn0_db
    scale = OPERATING_POINT["scale"] if scale is None else scale
    bits = np.asarray(tx_bits, dtype=np.int64).reshape(-1)
    sigma = np.sqrt(1.0 / (2.0 * rate() * 10.0 ** (ebn0_db / 10.0)))
    rng = np.random.default_rng(seed)
    samples = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.size)
    return quantize(samples, scale)


def clean_llrs(tx_bits, magnitude=LLR_LIMIT):
    """Noiseless LLRs of the given magnitude."""
    bits = np.asarray(tx_bits, dtype=np.int64).reshape(-1)
    return (magnitude * (1 - 2 * bits)).astype(np.int8)


def random_llrs(length, seed):
    """LLRs drawn uniformly from -7..7, a codeword that never converges."""
    rng = np.random.default_rng(seed)
    return rng.integers(-LLR_LIMIT, LLR_LIMIT + 1, length).astype(np.int8)


def codeword(profile, seed, ebn0_db=None, scale=None):
    """Random information, its transmitted codeword and channel LLRs, all
    from one seed. Returns (info_bits, tx_bits, llrs)."""
    info = code.random_info(profile, seed)
    tx = code.transmitted(profile, code.encode(profile, info))
    return info, tx, llrs(tx, ebn0_db, seed + 1_000_003, scale)


def measure(profile, count, limit, ebn0_db=None, scale=None, seed=0):
    """Decode count codewords; returns (row groups, failures) where a
    failure is pass 0 or a wrong output bit."""
    from model import decoder
    groups = []
    failures = 0
    for n in range(count):
        info, _, received = codeword(profile, seed + 7919 * n, ebn0_db, scale)
        result = decoder.decode(received, profile, limit)
        groups.append(result.row_groups)
        failures += int(not result.passed or not np.array_equal(result.info_bits, info))
    return np.array(groups), failures


def main():
    parser = argparse.ArgumentParser(description="Decode statistics at the channel operating point")
    parser.add_argument("--profile", type=int, default=0)
    parser.add_argument("--codewords", type=int, default=200)
    parser.add_argument("--ebn0", type=float, default=OPERATING_POINT["ebn0_db"])
    parser.add_argument("--scale", type=float, default=OPERATING_POINT["scale"])
    parser.add_argument("--limit", type=int, default=OPERATING_POINT["limit"])
    arguments = parser.parse_args()
    groups, failures = measure(arguments.profile, arguments.codewords, arguments.limit,
                               arguments.ebn0, arguments.scale)
    iterations = -(-groups // 24)
    print(f"profile {arguments.profile}, Eb/N0 {arguments.ebn0} dB, scale {arguments.scale}, "
          f"limit {arguments.limit}, {arguments.codewords} codewords")
    print(f"mean iterations {iterations.mean():.2f} (status field), "
          f"mean row groups {groups.mean():.1f} ({groups.mean() / 24:.2f} iterations of work)")
    print(f"iterations histogram {np.bincount(iterations, minlength=11)[1:].tolist()}, failures {failures}")


if __name__ == "__main__":
    main()
