#!/usr/bin/env python3
# ============================================================================
# stream_gds.py : routed DEF and cell layouts into one GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with its cells' GDS into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS files of the cells and macros")
    parser.add_argument("--allow-empty", action="append", default=[], help="a cell that may stay without layout")
    args = parser.parse_args()

    # The technology names its LEFs relative to the DEF's folder, and a DEF read
    # from elsewhere then loses every via with a warning only. The LEFs are
    # given by absolute path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # Cells and macros come in from their GDS. What the LEFs drew of them is
    # cleared first, and the vias that the DEF reader made are kept.
    masters = {layout.cell(index).name for index in top.called_cells()}
    masters = {name for name in masters if not name.startswith("VIA_") and layout.cell(name).child_cells() == 0}
    for name in masters:
        layout.cell(name).clear()
    for path in args.cells:
        layout.read(path)

    # Only the design's tree is written.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in streamed.each_cell()
                   if cell.is_empty() and cell.name not in args.allow_empty)
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout in the given GDS: {', '.join(empty[:10])}")
    tops = [cell.name for cell in streamed.top_cells()]
    if tops != [args.top]:
        sys.exit(f"stream_gds: the layout has the top cells {', '.join(tops)}")

    shapes = sum(streamed.cell(args.top).shapes(index).size() for index in streamed.layer_indexes())
    streamed.write(args.gds_file)
    print(f"gds: {args.top}, {streamed.cells()} cells, {shapes} shapes in the top cell, dbu {streamed.dbu} um")


if __name__ == "__main__":
    main()
