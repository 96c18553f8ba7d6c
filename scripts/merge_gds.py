#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the kit's cells
# ============================================================================
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", default="",
                        help="prefix of cells kept from their LEF, having no GDS")
    parser.add_argument("--empty", default="",
                        help="prefix of cells left empty, having no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout counts LEF paths from the DEF's folder, so they are made whole
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config.dup()
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    # Cells are drawn from their LEF, so a macro without GDS keeps its
    # outline and pins, and the others are replaced from GDS below
    config.macro_resolution_mode = 1
    config.produce_lef_pins = True
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # Cells with a GDS are emptied and read again from it
    for cell in layout.each_cell():
        if cell.cell_index() == top_index or cell.name.startswith("VIA_"):
            continue
        if args.abstract and cell.name.startswith(args.abstract):
            continue
        cell.clear()
    # A cell that a later GDS holds too (a kit cell inside a hardened
    # block's GDS) replaces the earlier copy instead of adding its shapes
    # to it, so that no shape is drawn twice
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in args.gds:
        layout.read(gds, gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if args.empty and cell.name.startswith(args.empty):
                print(f"cell {cell.name} left empty, having no GDS")
                continue
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is an orphan")
            errors += 1

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"{args.out}: {cells} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
