#!/usr/bin/env python3
"""Summarise the flow's static drop analysis: worst drop per rail, at cells and at each SRAM, and a drop map."""
import argparse
import csv
import os
import statistics
import subprocess
import sys

import numpy

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
MACRO_PREFIX = "fakeram"
BIN_UM = 2.0


def read_masters(def_path):
    """Instance name to master from the DEF's COMPONENTS."""
    masters = {}
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        raise SystemExit(f"{def_path} has no components")
    return masters


def read_drops(path, net):
    """Drop in volts at each instance pin, with its place in microns."""
    drops = []
    with open(path) as file:
        reader = csv.reader(file)
        header = [field.strip().lower() for field in next(reader)]
        try:
            name_column = next(i for i, field in enumerate(header) if field.startswith("instance"))
            x_column = next(i for i, field in enumerate(header) if field.startswith("x"))
            y_column = next(i for i, field in enumerate(header) if field.startswith("y"))
            volt_column = next(i for i, field in enumerate(header) if field.startswith("voltage"))
        except StopIteration:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                volts = float(row[volt_column])
                x = float(row[x_column])
                y = float(row[y_column])
            except (ValueError, IndexError):
                raise SystemExit(f"{path}:{number}: unreadable line")
            drop = SUPPLY[net] - volts if net == "VDD" else volts
            drops.append((row[name_column].strip().replace("\\", ""), x, y, drop))
    if not drops:
        raise SystemExit(f"{path} holds no pins")
    return drops


def write_map(drops_by_net, width, height, path):
    """One panel a rail, the worst drop in each bin, from no drop (black) to 2% (red) and over (white)."""
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    panels = []
    for net in ("VDD", "VSS"):
        grid = numpy.zeros((rows, columns))
        for _, x, y, drop in drops_by_net[net]:
            row = min(rows - 1, int(y / BIN_UM))
            column = min(columns - 1, int(x / BIN_UM))
            grid[row, column] = max(grid[row, column], drop)
        share = numpy.clip(grid / (0.02 * 0.7), 0.0, None)
        image = numpy.zeros((rows, columns, 3))
        image[..., 0] = numpy.clip(share, 0, 1)
        image[..., 1] = numpy.clip(share - 1, 0, 1) + numpy.clip(0.5 - abs(share - 0.5), 0, 0.5)
        image[..., 2] = numpy.clip(share - 1, 0, 1) + numpy.clip(0.5 - share, 0, 0.5)
        panels.append(numpy.flipud(image))
        panels.append(numpy.ones((rows, 4, 3)))
    picture = (numpy.concatenate(panels[:-1], axis=1) * 255).astype(numpy.uint8)
    ppm = path + ".ppm"
    with open(ppm, "wb") as file:
        file.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
        file.write(picture.tobytes())
    subprocess.run(["convert", ppm, "-scale", "300%", path], check=True)
    os.remove(ppm)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the analysis folder with NET.voltage.csv")
    parser.add_argument("def_file", help="the analysed layout")
    args = parser.parse_args()

    masters = read_masters(args.def_file)
    drops_by_net = {}
    lines = []
    width = height = 0.0
    for net in ("VDD", "VSS"):
        drops = read_drops(os.path.join(args.folder, f"{net}.voltage.csv"), net)
        drops_by_net[net] = drops
        width = max(width, max(x for _, x, _, _ in drops))
        height = max(height, max(y for _, _, y, _ in drops))
        cells = [d for d in drops if not masters.get(d[0], "").startswith(MACRO_PREFIX)]
        worst = max(drops, key=lambda d: d[3])
        worst_cell = max(cells, key=lambda d: d[3])
        median = statistics.median(d[3] for d in cells)
        lines.append(f"{net}: worst {worst[3] * 1e3:.1f} mV ({worst[3] / 0.7 * 100:.2f}%) at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f})")
        lines.append(f"{net}: cells worst {worst_cell[3] * 1e3:.1f} mV ({worst_cell[3] / 0.7 * 100:.2f}%) at {worst_cell[0]} "
                     f"({worst_cell[1]:.1f}, {worst_cell[2]:.1f}), median {median * 1e3:.1f} mV")
        macros = {}
        for name, _, _, drop in drops:
            if masters.get(name, "").startswith(MACRO_PREFIX):
                macros[name] = max(macros.get(name, 0.0), drop)
        if not macros:
            raise SystemExit(f"{net}: no SRAM pin in the analysis")
        for name, drop in sorted(macros.items(), key=lambda item: -item[1])[:3]:
            lines.append(f"{net}: SRAM {name} {drop * 1e3:.1f} mV ({drop / 0.7 * 100:.2f}%)")
    write_map(drops_by_net, width, height, os.path.join(args.folder, "drop_map.png"))
    with open(os.path.join(args.folder, "summary.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
