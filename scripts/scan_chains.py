#!/usr/bin/env python3
import argparse
import sys

CHAINS = 16                        # scan_in[n] to scan_out[n]


def main():
    parser = argparse.ArgumentParser(description="Reads the layout's scan chain order and writes each chain's flop count for the shift simulation.")
    parser.add_argument("report", help="reports/scan_chains.txt of a build")
    parser.add_argument("-o", "--output", required=True, help="flop counts, one hexadecimal line a chain")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    chains = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            print(f"FAIL {args.report}:{number}: cannot read {line!r}")
            return 1
        chain, element, name, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
        members = chains.setdefault(chain, [])
        if element != len(members):
            print(f"FAIL {args.report}:{number}: element {element} of chain {chain} follows {len(members) - 1}")
            return 1
        members.append((name, domain))

    if sorted(chains) != list(range(CHAINS)):
        print(f"FAIL the report holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        return 1

    # A lockup latch passes its input on within the cycle without inverting it, so only the
    # flops count towards the delay and the polarity.
    print("chain  flops  latches  polarity")
    counts = []
    for chain in range(CHAINS):
        members = chains[chain]
        latches = sum(1 for name, domain in members if domain == "latch")
        flops = len(members) - latches
        if flops == 0:
            print(f"FAIL chain {chain} holds no flop")
            return 1
        if members[0][1] == "latch" or members[-1][1] == "latch":
            print(f"FAIL chain {chain} starts or ends on a latch")
            return 1
        counts.append(flops)
        print(f"{chain:5d}  {flops:5d}  {latches:7d}  {'inverted' if flops % 2 else 'true'}")

    with open(args.output, "w") as handle:
        handle.write("".join(f"{count:x}\n" for count in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
