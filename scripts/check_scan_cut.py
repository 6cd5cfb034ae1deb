#!/usr/bin/env python3
# ============================================================================
# check_scan_cut.py : tile netlist with one scan chain cut
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import guarded, level_netlist, need, pin_directions, read_netlist, CannotRun
from check_scan import MODELS, trace


def cut(args):
    folder = Path(args.output).parent
    folder.mkdir(parents=True, exist_ok=True)
    need(args.models)
    netlist = level_netlist(args.build, "srs_tile", folder)
    tile = read_netlist(netlist)["srs_tile"]
    chains, _ = trace(tile, pin_directions([args.models, *MODELS]), {}, {})
    flops = chains[args.chain].flops
    if len(flops) < 3:
        raise CannotRun(f"chain {args.chain} of {netlist} traces only {len(flops)} flops")
    victim = flops[len(flops) // 2]

    # The scan input of the middle flop moves to test_mode, which is held at 1
    # in shift, so the rest of the chain never sees the pattern.
    text = netlist.read_text()
    statement = re.compile(re.escape(victim) + r"\s*\((?:[^;]*?)\.SI\((\\\S+\s|[^)]*)\)")
    match = statement.search(text)
    if not match:
        raise CannotRun(f"the instance {victim} has no SI connection in {netlist}")
    start, end = match.span(1)
    Path(args.output).write_text(text[:start] + "test_mode" + text[end:])
    print(f"check_scan_cut: SI of {victim}, flop {len(flops) // 2 + 1} of {len(flops)} in chain {args.chain},"
          f" moved from {match.group(1).strip()} to test_mode in {args.output}")


def main():
    parser = argparse.ArgumentParser(description="Tile netlist with the scan input of one flop reconnected.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--models", required=True, help="cell models written by check_cell_models.sh")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    guarded("scan-cut", lambda: cut(args))


if __name__ == "__main__":
    main()
