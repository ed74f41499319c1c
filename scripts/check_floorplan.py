#!/usr/bin/env python3
import argparse
import json
import re
import sys

import block_pins
from layout import footprint, read_def, read_lef_sizes

# TARGETS
START_UTILIZATION = 56.0           # percent of the core, cells and macros of the first synthesis
START_TOLERANCE = 2.0              # points either way
PLACED_UTILIZATION_LIMIT = 70.0    # cells, taps and macros after placement and repair
HALO_UM = 2.0                      # keep-out around every macro
CLOCK_CENTER_SHARE = 0.05          # clock pins within this share of the width from the middle
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.02                # longest less shortest chain, as a share of the mean length
SIGNAL_TOP = 7                     # signals on M1 to M7
STRAP_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}
ASYNCHRONOUS_INPUTS = {"rst_n", "axi_rst_n"}

PIN_SIDES = [
    (r"llr_", "west"),
    (r"out_", "east"),
    (r"s_axi_", "south"),
    (r"(clk|axi_clk|rst_n|axi_rst_n)$", "north"),
    (r"scan_", "north"),
]
CLOCK_PINS = ("clk", "axi_clk")

# DEF orientations: R0 is N, MY is FN, R180 is S and MX is FS.
NORTH_ORIENTS = {"N", "FN"}
SOUTH_ORIENTS = {"S", "FS"}
PINS_WEST = {"N", "FS"}            # macro pins on the west edge
PINS_EAST = {"FN", "S"}

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PASSING_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL " + text)

    def note(self, text):
        print("     " + text)


def classify(sizes, master):
    if master not in sizes:
        raise SystemExit(f"no LEF gives the size of {master}")
    return sizes[master][2]


# UTILIZATION
def check_utilization(design, sizes, settings, report):
    x0, y0, x1, y1 = design.die
    core = design.um(x1 - x0) * design.um(y1 - y0)
    used = 0.0
    for component in design.components.values():
        kind = classify(sizes, component.master)
        if kind.startswith("BLOCK") or kind == "CORE" or kind.startswith("CORE WELLTAP") \
                or kind.startswith("CORE TIE") or kind.startswith("ENDCAP"):
            used += sizes[component.master][0] * sizes[component.master][1]
    placed = 100.0 * used / core
    start = settings["start_utilization_pct"]
    report.note(f"utilization: {start:.1f}% at the floorplan, {placed:.1f}% placed")
    if abs(start - START_UTILIZATION) > START_TOLERANCE:
        report.fail(f"utilization at the floorplan is {start:.1f}%, not {START_UTILIZATION:.0f}%")
    if placed > PLACED_UTILIZATION_LIMIT:
        report.fail(f"placed utilization {placed:.1f}% is above {PLACED_UTILIZATION_LIMIT:.0f}%")


# MACROS
def macro_boxes(design, sizes):
    boxes = {}
    for component in design.components.values():
        if classify(sizes, component.master).startswith("BLOCK"):
            boxes[component.name] = footprint(component, sizes[component.master], design.units)
    return boxes


def check_keepouts(design, sizes, macros, settings, report):
    halo = round(HALO_UM * design.units)
    if settings["halo_um"] < HALO_UM:
        report.fail(f"the flow's halo of {settings['halo_um']} um is under {HALO_UM} um")
    grown = {name: (x0 - halo, y0 - halo, x1 + halo, y1 + halo) for name, (x0, y0, x1, y1) in macros.items()}
    intruders = 0
    for component in design.components.values():
        if component.name in macros:
            continue
        x0, y0, x1, y1 = footprint(component, sizes[component.master], design.units)
        for name, (mx0, my0, mx1, my1) in grown.items():
            if x0 < mx1 and x1 > mx0 and y0 < my1 and y1 > my0:
                intruders += 1
                if intruders <= 5:
                    report.fail(f"{component.name} lies within {HALO_UM} um of macro {name}")
    report.note(f"keep-outs: {intruders} cells within {HALO_UM} um of a macro")


def check_macros(design, macros, settings, report):
    middle = (design.die[1] + design.die[3]) / 2
    least_channel = round(2 * settings["halo_um"] * design.units)
    for name, (x0, y0, x1, y1) in sorted(macros.items()):
        orient = design.components[name].orient
        north = (y0 + y1) / 2 > middle
        allowed = NORTH_ORIENTS if north else SOUTH_ORIENTS
        if orient not in allowed:
            report.fail(f"macro {name} is {orient}, the {'north' if north else 'south'} row takes "
                        f"{' or '.join(sorted(allowed))}")
            continue
        # The pin edge must face a macro across a channel, whose pins face back.
        facing_east = orient in PINS_EAST
        partner = None
        for other, (ox0, oy0, ox1, oy1) in macros.items():
            if other == name or oy0 >= y1 or oy1 <= y0:
                continue
            gap = ox0 - x1 if facing_east else x0 - ox1
            if gap <= least_channel:
                continue
            if partner is None or gap < partner[1]:
                partner = (other, gap)
        if partner is None:
            report.fail(f"macro {name} has its pins to the {'east' if facing_east else 'west'} with no macro facing them")
            continue
        other, gap = partner
        other_orient = design.components[other].orient
        if (other_orient in PINS_WEST) != facing_east:
            report.fail(f"macro {name} faces {other}, whose pins look away ({other_orient})")
    report.note(f"macros: {len(macros)} placed")


# PINS
def check_pins(design, report):
    x0, y0, x1, y1 = design.die
    edge = round(0.1 * design.units)
    for pin in design.pins.values():
        if pin.direction == "INOUT":
            continue
        layer = re.match(r"M(\d+)$", pin.layer)
        if not layer or int(layer.group(1)) > SIGNAL_TOP:
            report.fail(f"pin {pin.name} is on {pin.layer}, above M{SIGNAL_TOP}")
        if pin.x <= x0 + edge:
            side = "west"
        elif pin.x >= x1 - edge:
            side = "east"
        elif pin.y <= y0 + edge:
            side = "south"
        elif pin.y >= y1 - edge:
            side = "north"
        else:
            side = "inside"
        wanted = next((want for pattern, want in PIN_SIDES if re.match(pattern, pin.name)), None)
        if wanted is None:
            report.fail(f"pin {pin.name} has no side in the floorplan")
        elif side != wanted:
            report.fail(f"pin {pin.name} is on the {side} edge, not the {wanted}")
        if pin.name in CLOCK_PINS and abs(pin.x - (x0 + x1) / 2) > CLOCK_CENTER_SHARE * (x1 - x0):
            report.fail(f"clock pin {pin.name} is {design.um(abs(pin.x - (x0 + x1) / 2)):.1f} um from the north center")
    report.note(f"pins: {len(design.pins)} checked")


# PIN LIST
# The list gives every signal pin's layer and centre, and the size of its shape, in um.
def read_pin_list(path):
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or line.startswith("pin\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, the pin list has 7")
            name, edge, layer, *numbers = fields
            if name in pins:
                raise SystemExit(f"{path}:{number}: {name} is listed twice")
            pins[name] = (edge, layer, *(float(value) for value in numbers))
    if not pins:
        raise SystemExit(f"{path} lists no pin")
    return pins


def check_pin_list(def_file, listed, report):
    block = block_pins.read_def(def_file)
    placed = {name: pin for name, pin in block.pins.items() if pin.use not in ("POWER", "GROUND")}
    for name in sorted(set(listed) - set(placed)):
        report.fail(f"pin {name} is in the pin list but not in the layout")
    for name in sorted(set(placed) - set(listed)):
        report.fail(f"pin {name} is in the layout but not in the pin list")
    moved = 0
    for name in sorted(set(placed) & set(listed)):
        edge, layer, x, y, width, height = listed[name]
        box = tuple(round(value * block.units) for value in
                    (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        shapes = placed[name].shapes
        found = block_pins.nearest_edge(shapes[0][1:], block.die) if len(shapes) == 1 else None
        if len(shapes) != 1 or shapes[0] != (layer, *box) or found != edge:
            moved += 1
            drawn = ", ".join(f"{shape[0]} ({', '.join(f'{block.um(v):.3f}' for v in shape[1:])})" for shape in shapes)
            report.fail(f"pin {name} is {drawn} on the {found} edge, the list has {layer} "
                        f"({', '.join(f'{block.um(v):.3f}' for v in box)}) on the {edge} edge")
    report.note(f"pin list: {len(listed)} listed, {len(placed)} placed, {moved} moved")


# ROUTING LAYERS
def check_layers(design, settings, report):
    low, high = settings["signal_layers"]
    if int(high[1:]) > SIGNAL_TOP or int(settings["clock_layers"][1][1:]) > SIGNAL_TOP:
        report.fail(f"the flow routes signals up to {high}, above M{SIGNAL_TOP}")
    straps = {layer for shapes in design.special_layers.values() for layer, shape in shapes if shape == "STRIPE"}
    if straps != STRAP_LAYERS:
        report.fail(f"the supply straps are on {', '.join(sorted(straps)) or 'no layer'}, not on M8 and M9")
    for net, shapes in design.special_layers.items():
        for layer, shape in shapes:
            if shape == "STRIPE" and layer not in STRAP_LAYERS:
                report.fail(f"supply {net} has straps on {layer}")
            if shape == "FOLLOWPIN" and layer not in RAIL_LAYERS:
                report.fail(f"supply {net} has rails on {layer}")
    report.note(f"layers: signals {low} to {high}, straps on {', '.join(sorted(STRAP_LAYERS))}")


# SCAN CHAINS
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, members in design.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design.components[inst].master

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins[pin].direction == "INPUT":
                    return inst, pin
            elif pin in OUTPUT_PINS:
                return inst, pin
        return None

    def clock_domain(self, inst):
        net = self.net_of.get((inst, "CLK"))
        inverted = False
        while net is not None:
            source = self.driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin, "fall" if inverted else "rise"
            master = self.master(cell)
            if master.startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
            elif PASSING_CELLS.match(master):
                net = self.net_of.get((cell, "A"))
                inverted ^= "INV" in master
            else:
                return None
        return None

    def first_stage(self, inst):
        net = self.net_of.get((inst, "D"))
        while net is not None:
            source = self.driver(net)
            if source is None:
                return False
            cell, pin = source
            if cell == "PIN":
                return pin in ASYNCHRONOUS_INPUTS
            if not self.master(cell).startswith(("BUF", "HB", "INV")):
                return False
            net = self.net_of.get((cell, "A"))
        return False

    def scan_loads(self, net):
        """Scan inputs and scan outputs that the net reaches through buffers and inverters."""
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                    continue
                master = self.master(inst)
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, pin))
                elif PASSING_CELLS.match(master) and pin == "A":
                    todo.append(self.net_of.get((inst, "Y")))
        return found


def check_chains(design, report):
    netlist = Netlist(design)
    scan_flops = {name for name, component in design.components.items() if component.master.startswith("SDF")}
    chained = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        port = f"scan_in[{index}]"
        if port not in design.pins:
            report.fail(f"port {port} is missing")
            continue
        net = netlist.net_of.get(("PIN", port))
        flops, previous_domain, latched, last = 0, None, False, None
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                report.fail(f"chain {index} forks or stops after {flops} flops ({len(loads)} scan loads)")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    report.fail(f"chain {index} ends on {pin}")
                if last is not None and netlist.first_stage(last):
                    report.fail(f"chain {index} ends on synchroniser first stage {last}")
                break
            if pin == "D":
                latched = True
                net = netlist.net_of.get((inst, "Q"))
                continue
            if inst in chained:
                report.fail(f"chain {index} loops back to {inst}")
                break
            domain = netlist.clock_domain(inst)
            if domain is None:
                report.fail(f"flop {inst} has a clock that comes from no port")
            if previous_domain is not None and domain != previous_domain and not latched:
                report.fail(f"chain {index} passes from {previous_domain} to {domain} at {inst} without a lockup latch")
            chained.add(inst)
            flops += 1
            previous_domain, latched, last = domain, False, inst
            net = netlist.net_of.get((inst, "QN"))
        lengths.append(flops)
    missing = scan_flops - chained
    if missing:
        report.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) > 0:
        mean = sum(lengths) / len(lengths)
        if max(lengths) - min(lengths) > max(2, CHAIN_SPREAD * mean):
            report.fail(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    report.note(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                f"{len(chained)} of {len(scan_flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True, help="the committed pin list")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    with open(args.settings) as file:
        settings = json.load(file)

    report = Report()
    macros = macro_boxes(design, sizes)
    check_utilization(design, sizes, settings, report)
    check_keepouts(design, sizes, macros, settings, report)
    check_macros(design, macros, settings, report)
    check_pins(design, report)
    check_pin_list(args.def_file, read_pin_list(args.pins), report)
    check_layers(design, settings, report)
    check_chains(design, report)
    if report.failures:
        print(f"floorplan check: {len(report.failures)} failures")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
