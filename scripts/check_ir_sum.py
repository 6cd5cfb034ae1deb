#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CannotRun, finish, guarded, need

# The reports give the drop at the workload's power, which is full load
LIMIT_PCT  = 3.0
LOAD_SCALE = 1.25
DROP = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


def drops(path, level):
    """{rail: drop in % of the supply} of one sign-off report, at the workload's power."""
    need(path)
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON ({error})")
    if not isinstance(report, dict) or not str(report.get("name", "")).startswith(level):
        raise CannotRun(f"{path} is no sign-off report of {level}")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise CannotRun(f"{path} has no ir check" + (" (not run)" if "ir" in report.get("not_run", []) else ""))
    if "ir_drop_pct" not in ir.get("figures", {}):
        raise CannotRun(f"{path}: the ir check gave no figure ir_drop_pct ({ir.get('status')})")
    found = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match or item.get("status") == "error":
            raise CannotRun(f"{path}: unreadable item {item.get('name')}: {item.get('text')!r}")
        found[item["name"][5:]] = float(match.group(1))
    if not found:
        raise CannotRun(f"{path}: the ir check lists no rail")
    return found


def check(args):
    tile = drops(args.tile_report, "srs_tile")
    top = drops(args.top_report, "srs_top")
    if tile.keys() != top.keys():
        raise CannotRun(f"the levels' rails differ: {sorted(tile)} and {sorted(top)}")
    ok = True
    figures = []
    for rail in sorted(tile):
        total = LOAD_SCALE * (tile[rail] + top[rail])
        passed = total <= LIMIT_PCT
        ok &= passed
        print(f"  {rail:4s}  tile {tile[rail]:.3f} %  top {top[rail]:.3f} %  at {LOAD_SCALE:g} x load {total:.3f} %"
              + ("" if passed else "  FAIL"))
        figures.append(f"{rail} {total:.2f} %")
    finish("ir-sum", ok, f"{', '.join(figures)} at {LOAD_SCALE:g} times full-load power (limit {LIMIT_PCT:g} % per rail)")


def main():
    parser = argparse.ArgumentParser(description="Summed static IR drop of the tile and the top.")
    parser.add_argument("--tile-report", default="build/signoff/srs_tile/report.json")
    parser.add_argument("--top-report", default="build/signoff/srs_top/report.json")
    args = parser.parse_args()
    guarded("ir-sum", lambda: check(args))


if __name__ == "__main__":
    main()
