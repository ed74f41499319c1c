#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

from block_pins import edge_of, position_along, read_def, read_technology, routed_layers

SUPPLY_USES = ("POWER", "GROUND")


@dataclass
class LefPin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)      # (layer, x0, y0, x1, y1) in DEF units


@dataclass
class Abstract:
    name: str = ""
    size: tuple = None
    origin: tuple = (0, 0)
    pins: dict = field(default_factory=dict)
    obstructions: dict = field(default_factory=dict)


def read_abstract(path, units):
    """The one MACRO of a LEF abstract, with its shapes in DEF units."""
    abstract = Abstract()
    scope = []                              # MACRO, PIN, PORT, OBS
    pin = None
    layer = None
    macros = 0

    def to_units(values):
        return tuple(round(float(value) * units) for value in values)

    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros += 1
                abstract.name = words[1]
                scope = ["MACRO"]
            elif not scope:
                continue
            elif keyword == "SIZE":
                abstract.size = to_units((words[1], words[3]))
            elif keyword == "ORIGIN":
                abstract.origin = to_units(words[1:3])
            elif keyword == "PIN" and scope == ["MACRO"]:
                pin = LefPin(words[1])
                abstract.pins[pin.name] = pin
                scope.append("PIN")
            elif keyword == "DIRECTION" and scope[-1] == "PIN":
                pin.direction = words[1]
            elif keyword == "USE" and scope[-1] == "PIN":
                pin.use = words[1]
            elif keyword == "PORT":
                scope.append("PORT")
                layer = None
            elif keyword == "OBS":
                scope.append("OBS")
                layer = None
            elif keyword == "LAYER" and scope[-1] in ("PORT", "OBS"):
                layer = words[1]
            elif keyword == "RECT" and scope[-1] in ("PORT", "OBS"):
                values = [value for value in words[1:] if value != "MASK"]
                if layer is None or len(values) != 4:
                    raise ValueError(f"{path}:{number}: RECT without a layer or with {len(values)} numbers")
                x0, y0, x1, y1 = to_units(values)
                box = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if scope[-1] == "PORT":
                    pin.shapes.append(box)
                else:
                    abstract.obstructions.setdefault(layer, []).append(box[1:])
            elif keyword in ("POLYGON", "PATH", "VIA"):
                raise ValueError(f"{path}:{number}: {keyword} shapes are not read by this check")
            elif keyword == "END":
                if len(words) == 1 and scope[-1] in ("PORT", "OBS"):
                    scope.pop()
                elif scope[-1] == "PIN" and len(words) == 2 and words[1] == pin.name:
                    scope.pop()
                elif scope == ["MACRO"] and len(words) == 2 and words[1] == abstract.name:
                    scope = []
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, not one")
    if abstract.size is None:
        raise ValueError(f"{path} gives no SIZE")
    return abstract


def covered_area(boxes, area):
    """Area of the union of boxes within area, by a sweep over x."""
    clipped = []
    for x0, y0, x1, y1 in boxes:
        x0, y0, x1, y1 = max(x0, area[0]), max(y0, area[1]), min(x1, area[2]), min(y1, area[3])
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        length, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        total += length * (right - left)
    return total


class Report:
    def __init__(self):
        self.faults = 0

    def fail(self, text):
        self.faults += 1
        print(f"FAIL {text}")


def describe(block, shape):
    layer, *box = shape
    edge = edge_of(box, block.die)
    where = f"on the {edge} edge at {block.um(position_along(box, edge, block.die)):.3f} um" if edge else "on no edge"
    corners = ", ".join(f"{block.um(value):.3f}" for value in box)
    return f"{layer} ({corners}) {where}"


def check_outline(abstract, block, report):
    width, height = block.die[2] - block.die[0], block.die[3] - block.die[1]
    if abstract.size != (width, height):
        report.fail(f"outline: LEF {block.um(abstract.size[0]):.3f} x {block.um(abstract.size[1]):.3f} um, "
                    f"DEF {block.um(width):.3f} x {block.um(height):.3f} um")
    if abstract.origin != (0, 0):
        report.fail(f"outline: LEF origin {abstract.origin}, not at the outline's corner")


def check_signal_pins(abstract, block, report):
    """Every signal pin of the DEF with its direction, layer, edge and position, and no other."""
    offset = (block.die[0], block.die[1])
    signals = {name: pin for name, pin in block.pins.items() if pin.use not in SUPPLY_USES}
    for name in sorted(set(signals) - set(abstract.pins)):
        report.fail(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(abstract.pins) - set(block.pins)):
        report.fail(f"pin {name} is in the LEF, not in the DEF")
    for name in sorted(set(signals) & set(abstract.pins)):
        pin, lef = signals[name], abstract.pins[name]
        if lef.direction != pin.direction:
            report.fail(f"pin {name} is {lef.direction or 'without direction'} in the LEF, {pin.direction} in the DEF")
        if lef.use != pin.use:
            report.fail(f"pin {name} has use {lef.use} in the LEF, {pin.use} in the DEF")
        expected = sorted((layer, x0 - offset[0], y0 - offset[1], x1 - offset[0], y1 - offset[1])
                          for layer, x0, y0, x1, y1 in pin.shapes)
        found = sorted(lef.shapes)
        if found != expected:
            report.fail(f"pin {name}: LEF {'; '.join(describe(block, shape) for shape in found) or 'no shape'}, "
                        f"DEF {'; '.join(describe(block, shape) for shape in expected)}")
        for shape in found:
            if edge_of(shape[1:], (0, 0) + abstract.size) is None:
                report.fail(f"pin {name}: LEF shape {describe(block, shape)} touches no edge of the outline")
    return len(signals)


def check_supply_pins(abstract, block, layer, report):
    """The supply pins of the DEF, each carrying every strap of its net on the supply layer."""
    offset = (block.die[0], block.die[1])
    supplies = {name: pin for name, pin in block.pins.items() if pin.use in SUPPLY_USES}
    if not supplies:
        report.fail("the DEF has no supply pin")
    counts = []
    for name, pin in sorted(supplies.items()):
        lef = abstract.pins.get(name)
        if lef is None:
            report.fail(f"the LEF carries no supply pin {name}")
            continue
        if lef.use != pin.use:
            report.fail(f"supply pin {name} has use {lef.use} in the LEF, {pin.use} in the DEF")
        shapes = {(shape[0],) + tuple(value - offset[index % 2] for index, value in enumerate(shape[1:]))
                  for shape in pin.shapes}
        missing = shapes - set(lef.shapes)
        if missing:
            report.fail(f"supply pin {name}: {len(missing)} of the DEF pin's {len(shapes)} shapes are not in the LEF, "
                        f"first {describe(block, sorted(missing)[0])}")
        straps = [strap for strap in block.straps.get(name, []) if strap[0] == layer]
        if not straps:
            report.fail(f"net {name} has no strap on {layer} in the DEF")
        lef_boxes = [shape[1:] for shape in lef.shapes if shape[0] == layer]
        uncovered = [strap for strap in straps
                     if not any(box[0] <= strap[1] - offset[0] and box[2] >= strap[3] - offset[0]
                                and box[1] <= max(strap[2] - offset[1], 0)
                                and box[3] >= min(strap[4] - offset[1], abstract.size[1]) for box in lef_boxes)]
        if uncovered:
            report.fail(f"supply pin {name}: {len(uncovered)} of its {len(straps)} straps on {layer} are not pins "
                        f"in the LEF, first at x {block.um((uncovered[0][1] + uncovered[0][3]) / 2 - offset[0]):.3f} um")
        counts.append(f"{name} {len(straps)}")
    return counts


def check_obstructions(abstract, block, layers, report):
    """Each routing layer of the signal nets is blocked over the outline, but for the pins on it."""
    outline = (0, 0) + abstract.size
    whole = abstract.size[0] * abstract.size[1]
    for layer in sorted(layers):
        pins = [shape[1:] for pin in abstract.pins.values() for shape in pin.shapes if shape[0] == layer]
        boxes = abstract.obstructions.get(layer, []) + pins
        open_area = whole - covered_area(boxes, outline)
        if open_area > 0:
            report.fail(f"obstruction on {layer} leaves {open_area / block.units ** 2:.3f} um2 of the outline open "
                        f"({100 * open_area / whole:.2f}%), and the signal nets are routed on {layer}")


def main():
    parser = argparse.ArgumentParser(description="Hold a block's LEF abstract to its final DEF.")
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("def_file", help="final DEF of the block")
    parser.add_argument("--technology", required=True, help="technology LEF")
    parser.add_argument("--supply-layer", required=True, help="layer whose supply straps must be pins")
    args = parser.parse_args()

    try:
        routing, technology_vias = read_technology(args.technology)
        block = read_def(args.def_file)
        abstract = read_abstract(args.lef, block.units)
        layers = routed_layers(block, technology_vias) & set(routing)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL abstract check can't run: {error}")
        return 1
    if not routing or not layers:
        print(f"FAIL abstract check: {len(routing)} routing layers in the technology, {len(layers)} used by signal nets")
        return 1

    report = Report()
    check_outline(abstract, block, report)
    signals = check_signal_pins(abstract, block, report)
    supplies = check_supply_pins(abstract, block, args.supply_layer, report)
    check_obstructions(abstract, block, layers, report)
    print(f"abstract: {block.um(abstract.size[0]):.3f} x {block.um(abstract.size[1]):.3f} um, {signals} signal pins, "
          f"{args.supply_layer} straps as supply pins: {', '.join(supplies) or 'none'}, "
          f"signal layers {' '.join(sorted(layers))}, {report.faults} faults")
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
