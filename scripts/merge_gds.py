#!/usr/bin/env python3
# ============================================================================
# merge_gds.py : hardened blocks' own GDS into a streamed layout
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def cell_region(layout, cell, layer_info):
    index = layout.find_layer(layer_info)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def differing_cells(layout, block):
    # A cell that both layouts hold is taken from the streamed one, so it must
    # draw the same shapes in both.
    differing = []
    for block_cell in block.each_cell():
        if block_cell.is_top() or not layout.has_cell(block_cell.name):
            continue
        cell = layout.cell(block_cell.name)
        if cell.is_ghost_cell() or cell.is_empty():
            continue
        layers = {block.get_info(index) for index in block.layer_indexes()}
        for layer_info in layers:
            if not (cell_region(layout, cell, layer_info) ^ cell_region(block, block_cell, layer_info)).is_empty():
                differing.append(block_cell.name)
                break
    return differing


def main():
    parser = argparse.ArgumentParser(description="Put each hardened block's own GDS into a streamed layout.")
    parser.add_argument("gds_in", help="the streamed layout, with each block's cell empty")
    parser.add_argument("gds_out")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block's cell and its GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)

    for item in args.block:
        name, path = item.split("=", 1)
        if not layout.has_cell(name):
            sys.exit(f"merge_gds: {args.gds_in} has no cell {name}")
        cell = layout.cell(name)
        if not cell.is_empty():
            sys.exit(f"merge_gds: cell {name} of {args.gds_in} already has a layout")

        block = db.Layout()
        block.read(path)
        if abs(block.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge_gds: {path} has a database unit of {block.dbu} um, the layout {layout.dbu} um")
        tops = [top.name for top in block.top_cells()]
        if tops != [name]:
            sys.exit(f"merge_gds: {path} has the top cells {', '.join(tops)}, not {name}")
        differing = differing_cells(layout, block)
        if differing:
            sys.exit(f"merge_gds: {len(differing)} cells of {path} differ from the layout's: {', '.join(differing[:10])}")

        # A ghost cell takes the block's content on reading, while the cells
        # that the layout already holds keep theirs.
        cell.ghost_cell = True
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, options)
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.child_cells() == 0:
            sys.exit(f"merge_gds: cell {name} took no layout from {path}")
        print(f"gds: {name} from {path}, {cell.child_cells()} child cells")

    tops = [top.name for top in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"merge_gds: the layout has the top cells {', '.join(tops)}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.gds_out + ".part", options)
    os.replace(args.gds_out + ".part", args.gds_out)
    print(f"gds: {args.top}, {layout.cells()} cells, written to {args.gds_out}")


if __name__ == "__main__":
    main()
