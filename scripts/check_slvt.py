#!/usr/bin/env python3
import argparse
import re
import sys

from layout import read_def

SLVT_LIMIT = 28.0                  # percent of the cells, the specification's limit

# ASAP7 names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT), _SRAM.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Fails when SLVT cells pass their share of a placed or routed DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    design = read_def(args.def_file)
    counts = {}
    for component in design.components.values():
        if PHYSICAL.match(component.master):
            continue
        flavour = FLAVOUR.search(component.master)
        if flavour is None:
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        print("FAIL the DEF holds no standard cells")
        return 1
    share = 100.0 * counts.get("SL", 0) / cells
    print("flavours: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(f"SLVT: {counts.get('SL', 0)} of {cells} cells, {share:.1f}% (limit {SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        print("FAIL SLVT share above the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
