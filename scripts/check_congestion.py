#!/usr/bin/env python3
import argparse
import re
import sys

from layout import read_def

USE_LIMIT = 90.0                   # percent of each layer's capacity in the rotator's region
REGION_SHARE = 0.02                # the region drops this share of rotator registers at each side
REGION_CELLS = re.compile(r"(^|\.)u_rotator\.")   # the rotator's registers, at any depth


def read_map(path):
    """The router's gcell map: origins in x and y, and capacity and use by layer, row and column."""
    layers = {}
    xs = ys = None
    units = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "die":
                die = (int(words[1]), int(words[2]))
            elif words[0] == "x":
                xs = [int(value) for value in words[1:]]
            elif words[0] == "y":
                ys = [int(value) for value in words[1:]]
            else:
                try:
                    row = [tuple(float(part) for part in cell.split("/")) for cell in words[2:]]
                    layers.setdefault(words[0], {})[int(words[1])] = row
                except ValueError:
                    raise SystemExit(f"{path}:{number}: unreadable line")
    if units is None or xs is None or ys is None or not layers:
        raise SystemExit(f"{path} is not a complete congestion map")
    for name, rows in layers.items():
        if len(rows) != len(ys) or any(len(row) != len(xs) for row in rows.values()):
            raise SystemExit(f"{path}: layer {name} does not cover the gcell grid")
    return units, die, xs, ys, layers


def region(design):
    """The box of the rotator's registers, less the farthest few at each side."""
    places = [(c.x, c.y) for name, c in design.components.items() if REGION_CELLS.search(name)]
    if len(places) < 10:
        raise SystemExit(f"the DEF has {len(places)} rotator cells, too few for a region")
    drop = int(len(places) * REGION_SHARE)
    xs = sorted(x for x, _ in places)
    ys = sorted(y for _, y in places)
    return xs[drop], ys[drop], xs[-1 - drop], ys[-1 - drop]


def main():
    parser = argparse.ArgumentParser(description="Fails when a routing layer is used above its limit in the rotator's region.")
    parser.add_argument("congestion_map")
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, die, xs, ys, layers = read_map(args.congestion_map)
    design = read_def(args.def_file)
    x0, y0, x1, y1 = region(design)
    print(f"rotator region: ({x0 / units:.1f}, {y0 / units:.1f}) to ({x1 / units:.1f}, {y1 / units:.1f}) um")

    edges_x = xs + [die[0]]
    edges_y = ys + [die[1]]
    columns = [i for i in range(len(xs)) if edges_x[i] < x1 and edges_x[i + 1] > x0]
    rows = [j for j in range(len(ys)) if edges_y[j] < y1 and edges_y[j + 1] > y0]
    failed = False
    for name in sorted(layers, key=lambda layer: int(layer[1:])):
        capacity = sum(layers[name][j][i][0] for j in rows for i in columns)
        use = sum(layers[name][j][i][1] for j in rows for i in columns)
        share = 100.0 * use / capacity if capacity else 0.0
        mark = "FAIL" if share > USE_LIMIT else "    "
        print(f"{mark} {name}: {share:5.1f}% of {capacity:.0f} tracks used")
        failed |= share > USE_LIMIT
    if failed:
        print(f"congestion check: a layer passes {USE_LIMIT:.0f}% in the rotator's region")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
