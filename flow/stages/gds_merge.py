#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, keeping cells as instances."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells come in empty and take their layout from the GDS files below
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Port shapes are metal too: copy each PIN datatype to the drawn one
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

    filled = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or cell.name in filled:
                continue
            if target.is_empty() or target.is_ghost_cell():
                target.clear()
                target.copy_tree(cell)
                target.ghost_cell = False
                filled.add(cell.name)

    allowed = re.compile(args.allow_empty)
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in filled:
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed.search(cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(filled)} cells from {len(args.gds)} libraries")


if __name__ == "__main__":
    main()
