#!/usr/bin/env python3
# ============================================================================
# count_cells.py : synthesized cells of both levels per ENGINES value
# ============================================================================

import argparse
import re
import sys

TARGET = 201000
LEVELS = ("srs_tile", "srs_top")
TILES = 8
CELL = re.compile(r"^\s*(\d+)\s+\S+\s+(\w+_ASAP7_75t_\w+)\s*$")


def count(path):
    cells = 0
    flops = 0
    slvt = 0
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match:
                continue
            number, name = int(match.group(1)), match.group(2)
            cells += number
            if name.startswith("DFF"):
                flops += number
            if name.endswith("_SL"):
                slvt += number
    if not cells:
        sys.exit(f"count_cells: no kit cell listed in {path}")
    return cells, flops, slvt


def main():
    parser = argparse.ArgumentParser(description="Cell counts of the ENGINES sweep.")
    parser.add_argument("folder")
    parser.add_argument("engines", nargs="+", type=int)
    args = parser.parse_args()

    print(f"{'ENGINES':>7} {'tile cells':>10} {'tile flops':>10} {'top cells':>10} {'top flops':>10}"
          f" {'8 x tile + top':>15} {'against 201,000':>16} {'SLVT':>6}")
    for engines in args.engines:
        figures = {level: count(f"{args.folder}/E{engines}/{level}/synth.stat.txt") for level in LEVELS}
        tile_cells, tile_flops, tile_slvt = figures["srs_tile"]
        top_cells, top_flops, top_slvt = figures["srs_top"]
        total = TILES * tile_cells + top_cells
        share = 100.0 * (TILES * tile_slvt + top_slvt) / total
        print(f"{engines:>7} {tile_cells:>10,} {tile_flops:>10,} {top_cells:>10,} {top_flops:>10,}"
              f" {total:>15,} {100.0 * (total - TARGET) / TARGET:>+15.1f}% {share:>5.1f}%")


if __name__ == "__main__":
    main()
