#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251                 # Mx.PIN in the platform's layer map
DRAWING_DATATYPE = 0               # Mx


def read_design(def_file, technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    # The technology's LEF paths count from the DEF's folder, and a LEF that is not found only
    # costs the vias with a warning, so every LEF is named here with its full path.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def macro_names(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as file:
            names.update(match.group(1) for match in re.finditer(r"^\s*MACRO\s+(\S+)", file.read(), re.M))
    return names


def merge_cells(layout, macros, gds_files, allow_empty):
    top = layout.top_cell()
    wanted = {layout.cell(index).name for index in top.each_child_cell()} & macros
    found = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        for name in sorted(wanted - found):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            found.add(name)
    missing = sorted(name for name in wanted - found if not re.fullmatch(allow_empty, name))
    return len(found), missing


def draw_pins(layout):
    """Copies the block's pin shapes from the pin datatype to the drawing datatype of each metal."""
    top = layout.top_cell()
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that may keep their LEF view")
    args = parser.parse_args()

    layout = read_design(args.def_file, args.technology, args.lef)
    merged, missing = merge_cells(layout, macro_names(args.lef), args.cells, args.allow_empty)
    if missing:
        print(f"FAIL no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
        return 1
    pins = draw_pins(layout)
    layout.write(args.gds_file)
    print(f"{args.gds_file}: top cell {layout.top_cell().name}, {merged} cells from the libraries, "
          f"{pins} pin shapes drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
