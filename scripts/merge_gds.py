#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : final DEF streamed to GDS with the kit's cells
# ============================================================================
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


# A path whose last segment is shorter than the wire's half width and has no
# extension, as in "( 46740 * ) ( 46737 * 0 )", is joined by KLayout's DEF
# reader, and the joined path ends without the half width that the database
# gives the segment before it. Dropping that last point keeps the segment
# before it with its extension, which covers the short segment.
SHORT_END = re.compile(
    r"\( (?P<a>-?\d+) \* \)(?P<gap>\s+)\( (?P<b>-?\d+) \* 0 \)(?=\s*(?:NEW\b|;|\+))"
    r"|\( \* (?P<c>-?\d+) \)(?P<gap2>\s+)\( \* (?P<d>-?\d+) 0 \)(?=\s*(?:NEW\b|;|\+))")
# Half of M1 to M3's 18 nm, the narrowest, at 1,000 units a micron
HALF_WIDTH_DBU = 9


def drop_short_ends(statement):
    count = 0

    def repl(match):
        nonlocal count
        if match.group("a") is not None:
            first, last, kept = int(match.group("a")), int(match.group("b")), f"( {match.group('a')} * )"
        else:
            first, last, kept = int(match.group("c")), int(match.group("d")), f"( * {match.group('c')} )"
        if abs(first - last) >= HALF_WIDTH_DBU:
            return match.group(0)
        count += 1
        return kept

    return SHORT_END.sub(repl, statement), count


def def_without_short_ends(def_file, out_file):
    """Copy of the DEF with the short last segments dropped, and their count."""
    total = 0
    in_nets = False
    statement = []
    with open(def_file) as src, open(out_file, "w") as dst:
        for line in src:
            if not in_nets:
                dst.write(line)
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                dst.write("".join(statement))
                statement = []
                dst.write(line)
                in_nets = False
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text, count = drop_short_ends("".join(statement))
                total += count
                dst.write(text)
                statement = []
        dst.write("".join(statement))
    return total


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

    # KLayout counts LEF paths from the DEF's folder, so they are made whole.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config.dup()
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    # Cells are drawn from their LEF, so a macro without GDS keeps its
    # outline and pins, and the others are replaced from GDS below.
    config.macro_resolution_mode = 1
    config.produce_lef_pins = True
    options.lefdef_config = config

    layout = db.Layout()
    with tempfile.TemporaryDirectory() as scratch:
        def_copy = os.path.join(scratch, os.path.basename(args.def_file))
        dropped = def_without_short_ends(args.def_file, def_copy)
        print(f"{dropped} short path ends dropped from the DEF")
        layout.read(def_copy, options)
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
    # to it, so that no shape is drawn twice.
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
