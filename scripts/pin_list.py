#!/usr/bin/env python3
import argparse
import sys

from block_pins import EDGES, nearest_edge, position_along, read_def

COLUMNS = ("pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um")


def rows(block):
    placed = []
    for pin in block.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if len(pin.shapes) != 1:
            raise ValueError(f"pin {pin.name} has {len(pin.shapes)} shapes, the list takes one")
        layer, *box = pin.shapes[0]
        edge = nearest_edge(box, block.die)
        placed.append((EDGES.index(edge), position_along(box, edge, block.die), pin.name, edge, layer, box))
    for _, _, name, edge, layer, (x0, y0, x1, y1) in sorted(placed):
        if (x0 + x1) % 2 or (y0 + y1) % 2:
            raise ValueError(f"pin {name} has its centre between two database units")
        yield (name, edge, layer, f"{block.um((x0 + x1) // 2):.3f}", f"{block.um((y0 + y1) // 2):.3f}",
               f"{block.um(x1 - x0):.3f}", f"{block.um(y1 - y0):.3f}")


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a DEF as the committed pin list.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", help="how the list names the DEF it was written from; default the path")
    args = parser.parse_args()

    block = read_def(args.def_file)
    lines = [f"# written by scripts/pin_list.py from {args.source or args.def_file}",
             "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in rows(block)]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin_list: {len(lines) - 2} pins written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
