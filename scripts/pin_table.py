#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from block_pins import EDGES, edge_of, position_along, read_def
from pin_list import rows as list_rows

BEGIN = ".. pin table begin"
END = ".. pin table end"
COMMAND = "scripts/pin_table.py"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def signal_rows(block):
    placed = []
    for pin in block.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if len(pin.shapes) != 1:
            raise ValueError(f"pin {pin.name} has {len(pin.shapes)} shapes, the table takes one")
        layer, *box = pin.shapes[0]
        edge = edge_of(box, block.die)
        if edge is None:
            raise ValueError(f"pin {pin.name} touches no edge of the outline")
        placed.append((edge, position_along(box, edge, block.die), pin, layer))
    rows = [("pin", "direction", "edge", "layer", "position (um)", "order")]
    for edge in EDGES:
        on_edge = sorted((entry for entry in placed if entry[0] == edge), key=lambda entry: (entry[1], entry[2].name))
        for order, (_, position, pin, layer) in enumerate(on_edge, 1):
            rows.append((f"``{pin.name}``", pin.direction.lower(), edge, layer, f"{block.um(position):.3f}", str(order)))
    return rows


def supply_rows(block):
    rows = [("supply", "direction", "pin shapes", "straps in the layout")]
    for pin in block.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            continue
        shapes = Counter(shape[0] for shape in pin.shapes)
        straps = Counter(shape[0] for shape in block.straps.get(pin.name, []))
        rows.append((f"``{pin.name}``", pin.direction.lower(),
                     ", ".join(f"{count} on {layer}" for layer, count in sorted(shapes.items())),
                     ", ".join(f"{count} on {layer}" for layer, count in sorted(straps.items())) or "none"))
    return rows


def differences(block, pin_list):
    """Lines of the committed pin list that the DEF does not reproduce, and the DEF's own."""
    with open(pin_list) as file:
        listed = {tuple(line.rstrip("\n").split("\t")) for line in file
                  if line.strip() and not line.startswith("#") and not line.startswith("pin\t")}
    placed = set(list_rows(block))
    return sorted(listed - placed), sorted(placed - listed)


def section(block, source):
    width, height = block.um(block.die[2] - block.die[0]), block.um(block.die[3] - block.die[1])
    lines = [
        BEGIN,
        "",
        "Pin table",
        "---------",
        "",
        f"This section is written by ``{COMMAND}`` from the final DEF (``{source}``),",
        "and ``make pin-table`` writes it again. It is not edited by hand. The script",
        "refuses a DEF whose signal pins differ from the committed pin list",
        "(``flow/pins.tsv``), from which the floorplan places every pin.",
        "",
        f"The outline is {width:.3f} um wide and {height:.3f} um high, with its origin at",
        f"({block.um(block.die[0]):.3f}, {block.um(block.die[1]):.3f}). Positions are pin centres along the edge.",
        "The west and east edges are counted from their south end upwards, and the",
        "north and south edges from their west end to the east, so order 1 is the",
        "pin nearest the south-west corner on the west and south edges, the",
        "north-west corner on the north edge and the south-east corner on the east edge.",
        "",
    ]
    lines += table(signal_rows(block))
    lines += ["", "Supply pins and the straps of their nets:", ""]
    lines += table(supply_rows(block))
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin table of the final DEF as a section of the integration notes.")
    parser.add_argument("def_file")
    parser.add_argument("--update", type=Path, help="document whose marked section is replaced")
    parser.add_argument("--source", help="name of the DEF as the section gives it; default the path")
    parser.add_argument("--pins", required=True, help="the committed pin list, which the DEF must match")
    args = parser.parse_args()

    block = read_def(args.def_file)
    missing, extra = differences(block, args.pins)
    for line in missing:
        print(f"pin_table: the DEF does not match the pin list's {' '.join(line)}", file=sys.stderr)
    for line in extra:
        print(f"pin_table: the pin list does not hold the DEF's {' '.join(line)}", file=sys.stderr)
    if missing or extra:
        return 1
    text = section(block, args.source or args.def_file)
    if not args.update:
        sys.stdout.write(text)
        return 0
    document = args.update.read_text()
    if document.count(BEGIN + "\n") != 1 or document.count(END + "\n") != 1:
        print(f"pin_table: {args.update} needs exactly one '{BEGIN}' and one '{END}' line", file=sys.stderr)
        return 1
    head, rest = document.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    args.update.write_text(head + text + tail)
    print(f"pin_table: {len(block.pins)} pins written into {args.update}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
