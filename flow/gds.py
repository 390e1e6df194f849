#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py : routed DEF merged with the cells' GDS
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[], help="cell GDS")
    parser.add_argument("--black-box", default="", help="cells left empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader options of the platform, with the LEFs given by full path
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # The DEF is read from its own folder, where the DEF reader resolves
    # relative paths, so that no via or cell view is silently lost.
    def_path = os.path.abspath(args.def_file)
    out_path = os.path.abspath(args.out)
    cell_paths = [os.path.abspath(gds) for gds in args.cells]
    os.chdir(os.path.dirname(def_path))

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {def_path}")

    # Cell views from LEF give way to the cells' layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_paths:
        layout.read(path)

    # Only the design's own tree is written
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                print(f"gds: {cell.name} stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: {cell.name} is not placed in {args.top}")
            errors += 1

    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    instances = merged_top.child_instances()
    print(f"gds: {instances} instances, {vias} via cells, dbu {merged.dbu}")
    if errors:
        sys.exit(f"gds: {errors} errors")

    merged.write(out_path)


if __name__ == "__main__":
    main()
