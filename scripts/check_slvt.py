#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the standard cells of each level
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import LEVELS, PHYSICAL, CannotRun, finish, guarded, level_netlist, need, read_netlist

LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACROS = ("fakeram_256x64", "srs_tile")


def share(netlist, level):
    modules = read_netlist(netlist)
    if level not in modules:
        raise CannotRun(f"{netlist} holds no module {level}")
    counts = Counter()
    for cell, name, _ in modules[level].instances:
        if cell in MACROS or PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if not match:
            raise CannotRun(f"{name} of {level} is a {cell}, of no known flavour")
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if not cells:
        raise CannotRun(f"{netlist} holds no standard cell")
    return cells, counts


def check(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    overrides = dict(zip(LEVELS, (args.tile_netlist, args.top_netlist)))
    figures = []
    ok = True
    for level in LEVELS:
        netlist = Path(overrides[level]) if overrides[level] else level_netlist(args.build, level, folder)
        need(netlist)
        cells, counts = share(netlist, level)
        percent = 100.0 * counts["SL"] / cells
        passed = percent <= LIMIT_PCT
        ok &= passed
        print(f"  {level:8s}  {cells:6d} cells  LVT {counts['L']:6d}  RVT {counts['R']:6d}  SLVT {counts['SL']:6d}"
              f"  {percent:5.1f} %  {netlist}" + ("" if passed else "  FAIL"))
        figures.append(f"{level} {percent:.1f} %")
    finish("slvt", ok, f"{', '.join(figures)} of standard cells (limit {LIMIT_PCT:g} % at each level)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level's standard cells.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder", required=True, help="scratch folder of this run")
    parser.add_argument("--tile-netlist", help="tile netlist in place of the flow's")
    parser.add_argument("--top-netlist", help="top netlist in place of the flow's")
    args = parser.parse_args()
    guarded("slvt", lambda: check(args))


if __name__ == "__main__":
    main()
