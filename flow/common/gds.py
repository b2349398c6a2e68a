#!/usr/bin/env python3
"""GDS of a routed level: its DEF, read through the kit's layer map, with
each cell's abstract replaced by the cell's own layout. A cell without a
layout (the kit's SRAM) stays an empty black box."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS file with cell layouts")
    parser.add_argument("--black-box", action="append", default=[],
                        help="cells (glob) that have no layout and stay empty")
    args = parser.parse_args()

    # The technology's own LEF paths count from the DEF's folder, so they
    # are replaced by absolute ones, or a DEF from elsewhere loses its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    library = db.Layout()
    for path in args.cells:
        library.read(path)

    macros = lef_macros(args.lef)
    replaced = 0
    black_boxes = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        if library.has_cell(cell.name):
            cell.clear()
            cell.copy_tree(library.cell(cell.name))
            replaced += 1
        elif any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            black_boxes.append(cell.name)
        else:
            missing.append(cell.name)
    print(f"gds: {replaced} cells take their layout, {len(black_boxes)} stay black boxes: {' '.join(black_boxes)}")
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

    # Every placed cell but the black boxes must hold shapes now.
    empty = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).is_empty() and layout.cell(index).name not in black_boxes]
    if empty:
        sys.exit(f"gds: {len(empty)} placed cells are empty: {' '.join(sorted(empty)[:20])}")

    # No time stamps, so that the same DEF gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.gds_file, save)
    print(f"gds: wrote {args.gds_file}")


if __name__ == "__main__":
    main()
