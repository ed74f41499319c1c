#!/usr/bin/env python3
"""Plan the bump lattice's offset in the block's frame: the drop spread through M8 and M9.

The two top layers of each rail are taken as one sheet, M9 carrying current north-south and
M8 east-west, with the sheet resistances that their straps give (floorplan notes, section
Power grid). Each instance draws its workload current from the sheet where it stands, an
SRAM evenly over its outline, since its stripes join every M9 strap of their net that crosses
it. The sheet is held at the supply at the feed points of the offset (scripts/feed_points.py)
and solved on a 1 um grid. The result is the spread share only: the rails, the stacks and the
SRAM connection come on top and do not move with the offset.
"""
import argparse
import csv
import itertools
import math
import multiprocessing
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points  # noqa: E402

SUPPLY_V = 0.7
MACRO_PREFIX = "fakeram"
# Sheet resistance in ohm a square of each rail's top layers.
M9_OHMS = 0.401 / (1.7 / 5.4)      # 1.7 um straps every 5.4 um: 1.27
M8_CORE_OHMS = 0.401 / (0.4 / 1.62)  # 0.4 um straps every 1.62 um: 1.62
M8_MACRO_OHMS = 0.401 / (0.42 / 2.304)  # 0.42 um straps every 2.304 um: 2.20
STEP_UM = 1.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise SystemExit("no cell sizes in the LEF files")
    return sizes


def read_placement(def_path, sizes):
    """Instance name to (master, x0, y0, x1, y1) in um, from the DEF's COMPONENTS."""
    placed = {}
    units = None
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = int(x) / units
                y0 = int(y) / units
                placed[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
    if not placed:
        raise SystemExit(f"{def_path} has no placed components")
    return placed, die


def read_power(path, limits_path):
    macro_mw = {}
    with open(limits_path) as file:
        for line in file:
            match = re.match(r"^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)", line)
            if match:
                macro_mw[match.group(1)] = float(match.group(2))
    power = {}
    with open(path) as file:
        reader = csv.reader(file, delimiter="\t")
        next(reader)
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                watts = float(row[5])
            except (ValueError, IndexError):
                raise SystemExit(f"{path}:{number}: unreadable line")
            power[row[0]] = watts + macro_mw.get(row[1], 0.0) * 1e-3
    if not power:
        raise SystemExit(f"{path} holds no instances")
    return power


class Sheet:
    """One rail's M8 and M9 as an anisotropic sheet on a square grid."""

    def __init__(self, die, placed, power, joined=False):
        self.columns = int(math.ceil(die[0] / STEP_UM))
        self.rows = int(math.ceil(die[1] / STEP_UM))
        self.load = numpy.zeros((self.rows, self.columns))
        self.macro = numpy.zeros((self.rows, self.columns), dtype=bool)
        self.macros = []
        self.cells = numpy.zeros((self.rows, self.columns), dtype=bool)
        total = 0.0
        for name, (master, x0, y0, x1, y1) in placed.items():
            watts = power.get(name, 0.0)
            amperes = watts / SUPPLY_V
            if master.startswith(MACRO_PREFIX):
                c0, c1 = int(x0 / STEP_UM), max(int(x0 / STEP_UM) + 1, int(x1 / STEP_UM))
                r0, r1 = int(y0 / STEP_UM), max(int(y0 / STEP_UM) + 1, int(y1 / STEP_UM))
                self.macro[r0:r1, c0:c1] = True
                self.load[r0:r1, c0:c1] += amperes / ((r1 - r0) * (c1 - c0))
                self.macros.append((name, master, (r0, r1, c0, c1)))
            elif watts > 0:
                column = min(self.columns - 1, int((x0 + x1) / 2 / STEP_UM))
                row = min(self.rows - 1, int((y0 + y1) / 2 / STEP_UM))
                self.load[row, column] += amperes
                self.cells[row, column] = True
            total += watts
        self.total_w = total
        # Conductance of each link between neighbours, in siemens (a square's worth).
        # Unless the grids are joined at the macro edges, the macro grids' M8 straps and the
        # core mesh's meet only through M9 straps in the band, and no current crosses a
        # macro's east or west edge in M8 (floorplan notes, section Feed offset).
        m8 = numpy.where(self.macro, 1 / M8_MACRO_OHMS, 1 / M8_CORE_OHMS)
        self.gx = numpy.minimum(m8[:, 1:], m8[:, :-1])
        if not joined:
            self.gx[self.macro[:, 1:] != self.macro[:, :-1]] = 0.0
        self.gy = numpy.full((self.rows - 1, self.columns), 1 / M9_OHMS)

    def apply(self, v):
        out = numpy.zeros_like(v)
        dx = self.gx * (v[:, 1:] - v[:, :-1])
        out[:, 1:] += dx
        out[:, :-1] -= dx
        dy = self.gy * (v[1:, :] - v[:-1, :])
        out[1:, :] += dy
        out[:-1, :] -= dy
        return out

    def solve(self, fixed, tolerance=1e-9, limit=20000):
        """Drop in volts at each node, with the fixed nodes at none (preconditioned CG)."""
        free = ~fixed
        diagonal = numpy.zeros((self.rows, self.columns))
        diagonal[:, 1:] += self.gx
        diagonal[:, :-1] += self.gx
        diagonal[1:, :] += self.gy
        diagonal[:-1, :] += self.gy
        b = numpy.where(free, self.load, 0.0)
        v = numpy.zeros_like(b)
        r = b.copy()
        z = r / diagonal
        p = z.copy()
        rz = numpy.sum(r * z)
        norm = math.sqrt(numpy.sum(b * b))
        for _ in range(limit):
            q = numpy.where(free, self.apply(p), 0.0)
            alpha = rz / numpy.sum(p * q)
            v += alpha * p
            r -= alpha * q
            if math.sqrt(numpy.sum(r * r)) < tolerance * norm:
                return v
            z = r / diagonal
            rz_new = numpy.sum(r * z)
            p = z + (rz_new / rz) * p
            rz = rz_new
        raise SystemExit("the sheet did not converge")


def fixed_nodes(sheet, points):
    fixed = numpy.zeros((sheet.rows, sheet.columns), dtype=bool)
    half = feed_points.SQUARE / 2
    for x, y in points:
        c0 = max(0, int((x - half) / STEP_UM))
        c1 = min(sheet.columns, int(math.ceil((x + half) / STEP_UM)))
        r0 = max(0, int((y - half) / STEP_UM))
        r1 = min(sheet.rows, int(math.ceil((y + half) / STEP_UM)))
        fixed[r0:r1, c0:c1] = True
    return fixed


def judge(sheet, drop):
    cell = numpy.where(sheet.cells, drop, 0.0)
    row, column = numpy.unravel_index(numpy.argmax(cell), cell.shape)
    worst_cell = (cell[row, column], (column + 0.5) * STEP_UM, (row + 0.5) * STEP_UM)
    worst_macro = (0.0, "")
    for name, _, (r0, r1, c0, c1) in sheet.macros:
        peak = float(drop[r0:r1, c0:c1].max())
        if peak > worst_macro[0]:
            worst_macro = (peak, name)
    return worst_cell, worst_macro


SHARED = None


def try_offset(candidate):
    """Both rails' spread at one offset (in a worker that shares the sheet)."""
    sheet, die, inside = SHARED
    kind, offset = candidate
    points = feed_points.feed_points(die[0], die[1], offset, inside)
    row = {"kind": kind, "x": offset[0], "y": offset[1]}
    for net in ("VDD", "VSS"):
        drop = sheet.solve(fixed_nodes(sheet, points[net]))
        (cell_v, cell_x, cell_y), (macro_v, macro_name) = judge(sheet, drop)
        row[net] = (cell_v, cell_x, cell_y, macro_v, macro_name, len(points[net]))
    row["worst"] = max(max(row[net][0], row[net][3]) for net in ("VDD", "VSS"))
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("power", help="the sign-off power report (power/instances.tsv)")
    parser.add_argument("--limits", required=True, help="the limits file with the memory figures")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--offset", type=float, nargs=2, action="append", metavar=("X", "Y"),
                        help="a candidate: centre of a VDD bump in the block's frame (repeat)")
    parser.add_argument("--inside", action="store_true", help="only pads wholly inside the die")
    parser.add_argument("--scan", type=float, default=0.0, metavar="STEP",
                        help="also try every offset on a STEP um lattice over one period")
    parser.add_argument("--top", type=int, default=8, help="scanned offsets to print")
    parser.add_argument("--joined", action="store_true",
                        help="the macro grids and the core mesh joined in M8 at the macro edges")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="offsets tried side by side")
    parser.add_argument("-o", "--output", help="table of every offset tried (TSV)")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    placed, die = read_placement(args.def_file, sizes)
    power = read_power(args.power, args.limits)
    missing = [name for name in power if name not in placed and power[name] > 0]
    if missing:
        raise SystemExit(f"{len(missing)} instances with power are not in the layout, such as {missing[0]}")
    sheet = Sheet(die, placed, power, args.joined)
    print(f"plan: {len(placed)} instances, {sheet.total_w * 1e3:.1f} mW, "
          f"{die[0]:.3f} x {die[1]:.3f} um, {sheet.rows} x {sheet.columns} nodes")

    candidates = []
    if args.offset:
        candidates += [("given", tuple(offset)) for offset in args.offset]
    if args.scan:
        steps = int(round(2 * feed_points.BUMP_PITCH / args.scan))
        for i, j in itertools.product(range(steps), range(steps // 2)):
            candidates.append(("scan", (i * args.scan, j * args.scan)))
    if not candidates:
        raise SystemExit("no offset to try: give --offset or --scan")

    global SHARED
    SHARED = (sheet, die, args.inside)
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(try_offset, candidates)

    def line(row):
        parts = [f"offset ({row['x']:.2f}, {row['y']:.2f})"]
        for net in ("VDD", "VSS"):
            cell_v, cell_x, cell_y, macro_v, macro_name, count = row[net]
            parts.append(f"{net}: cell {cell_v * 1e3:.1f} mV at ({cell_x:.0f}, {cell_y:.0f}), "
                         f"SRAM {macro_v * 1e3:.1f} mV at {macro_name}, {count} points")
        return "; ".join(parts)

    for row in results:
        if row["kind"] == "given":
            print("given " + line(row))
    scanned = sorted((row for row in results if row["kind"] == "scan"), key=lambda row: row["worst"])
    for row in scanned[:args.top]:
        print("scan  " + line(row))
    if args.output:
        with open(args.output, "w") as file:
            file.write("# Generated by scripts/feed_plan.py; spread through M8 and M9 in mV.\n")
            file.write("kind\tx_um\ty_um\tvdd_cell_mv\tvdd_sram_mv\tvss_cell_mv\tvss_sram_mv\n")
            for row in results:
                file.write(f"{row['kind']}\t{row['x']:.2f}\t{row['y']:.2f}\t"
                           f"{row['VDD'][0] * 1e3:.2f}\t{row['VDD'][3] * 1e3:.2f}\t"
                           f"{row['VSS'][0] * 1e3:.2f}\t{row['VSS'][3] * 1e3:.2f}\n")


if __name__ == "__main__":
    sys.exit(main())
