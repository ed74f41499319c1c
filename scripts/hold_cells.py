#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

from layout import read_def

HOLD_CELL = re.compile(r"^hold\d+$")
PASSING_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
CLASSES = ("scan", "sram", "functional")


class Netlist:
    def __init__(self, design):
        self.masters = {name: component.master for name, component in design.components.items()}
        self.output_net = {}
        self.input_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            self.loads[net] = []
            for inst, pin in connections:
                if inst == "PIN":
                    if pin in design.pins and design.pins[pin].direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                    self.output_net[inst] = net
                else:
                    self.input_net[(inst, pin)] = net
                    self.loads[net].append((inst, pin))
        self.clock_roots = {}

    def is_output(self, inst, pin):
        master = self.masters.get(inst, "")
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def endpoints(self, inst):
        """Pins that a hold cell reaches through hold cells alone."""
        found = []
        pending = [inst]
        while pending:
            cell = pending.pop()
            for load in self.loads.get(self.output_net.get(cell), []):
                if HOLD_CELL.match(load[0]):
                    pending.append(load[0])
                else:
                    found.append(load)
        return found

    def clock_root(self, load):
        """Port that clocks a register, through buffers, inverters and clock gates."""
        inst, pin = load
        if inst == "PIN":
            return "port"
        net = self.input_net.get((inst, "CLK")) or self.input_net.get((inst, "clk"))
        if net is None:
            return "gate"
        seen = []
        while net is not None and net not in self.clock_roots:
            seen.append(net)
            driver = self.driver.get(net)
            if driver is None:
                net = None
                break
            cell, pin = driver
            if cell == "PIN":
                self.clock_roots[net] = pin
                break
            master = self.masters[cell]
            if master.startswith("ICG"):
                net = self.input_net.get((cell, "CLK"))
            elif PASSING_CELLS.match(master):
                net = self.input_net.get((cell, "A"))
            else:
                net = None
        root = self.clock_roots.get(net, "unknown") if net is not None else "unknown"
        for item in seen:
            self.clock_roots[item] = root
        return root


def classify(netlist, load):
    inst, pin = load
    if inst == "PIN":
        return "functional"
    master = netlist.masters[inst]
    if master.startswith("SDF") and pin == "SI":
        return "scan"
    if inst.startswith("scan_lockup") and pin == "D":
        return "scan"
    if master.startswith("fakeram"):
        return "sram"
    return "functional"


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if HOLD_CELL.match(row["instance"]):
                power[row["instance"]] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description="Counts the hold repair's buffers of a stage by the pin class and clock of their endpoints.")
    parser.add_argument("stage", help="DEF written after the hold repair")
    parser.add_argument("--before", help="DEF of the stage before; its hold cells are left out")
    parser.add_argument("--power", help="instance power table (tab-separated, total_w in W)")
    parser.add_argument("--list", help="writes each counted cell with its class, clock and endpoint")
    args = parser.parse_args()

    design = read_def(args.stage)
    netlist = Netlist(design)
    earlier = set()
    if args.before:
        earlier = {name for name in read_def(args.before).components if HOLD_CELL.match(name)}
    cells = sorted(name for name in design.components if HOLD_CELL.match(name) and name not in earlier)
    if not cells:
        print(f"FAIL {args.stage} holds no new hold cell")
        return 1

    power = read_power(args.power) if args.power else {}
    counts = Counter()
    by_clock = Counter()
    watts = defaultdict(float)
    priced = Counter()
    listing = open(args.list, "w") if args.list else None
    for cell in cells:
        loads = netlist.endpoints(cell)
        kinds = {classify(netlist, load) for load in loads}
        kind = "+".join(name for name in CLASSES if name in kinds) or "unloaded"
        clocks = {netlist.clock_root(load) for load in loads}
        clock = clocks.pop() if len(clocks) == 1 else "several"
        counts[kind] += 1
        by_clock[(kind, clock)] += 1
        if cell in power:
            watts[kind] += power[cell]
            priced[kind] += 1
        if listing:
            endpoint = " ".join(f"{inst}/{pin}" for inst, pin in loads[:3])
            print(cell, design.components[cell].master, kind, clock, endpoint, file=listing)
    if listing:
        listing.close()

    print(f"{len(cells)} hold cells in {args.stage}" + (f", {len(earlier)} earlier ones left out" if earlier else ""))
    print("class             cells  share  clocks" + ("                             power (uW)  priced" if power else ""))
    for kind in sorted(counts, key=lambda name: -counts[name]):
        clocks = ", ".join(f"{clock} {count}" for (name, clock), count in sorted(by_clock.items()) if name == kind)
        line = f"{kind:<16} {counts[kind]:6d} {100.0 * counts[kind] / len(cells):5.1f}%  {clocks:<34}"
        if power:
            line += f" {1e6 * watts[kind]:10.1f}  {priced[kind]:6d}"
        print(line)
    if power:
        print(f"total power {1e6 * sum(watts.values()):.1f} uW over {sum(priced.values())} cells found in the table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
