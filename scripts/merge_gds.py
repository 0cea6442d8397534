#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("design", help="routed DEF")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--empty", default="", help="regular expression of cells that have no layout")
    args = parser.parse_args()

    # Cells come in as placeholders, so that each takes its layout from the
    # GDS files and never the LEF's outline. The LEF paths are given whole,
    # since the technology's own count from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.top_cell()

    # A block's GDS carries its own copies of the kit's cells: the first
    # layout read of a cell is kept, and placeholders are filled.
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for library in args.gds:
        layout.read(library, library_options)

    # only what the design instantiates
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    allowed = re.compile(args.empty) if args.empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged.top_cell().cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"merge_gds.py: {cell.name} has no layout and stays an empty cell")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit("merge_gds.py: no layout for " + " ".join(sorted(missing)))

    merged.write(args.output)
    print(f"merge_gds.py: wrote {args.output}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
