#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat timing and clock skew across both levels
# ============================================================================

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import TILES, CannotRun, finish, guarded, need, run

SKEW_LIMIT_PS = 100.0
SDC = {"func": "constraints/srs_top.sdc", "shift": "constraints/srs_top.shift.sdc"}
SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
GROUPS = ("AO_{}_{}_nldm_211120.lib.gz", "INVBUF_{}_{}_nldm_220122.lib.gz", "OA_{}_{}_nldm_211120.lib.gz",
          "SIMPLE_{}_{}_nldm_211120.lib.gz", "SEQ_{}_{}_nldm_220123.lib")
BANK_LIB = "fakeram_256x64.lib"

# OpenSTA passes no rising edge through a clock gate that case analysis holds
# open, because the condition on the falling arc disables the default arc.
# The copies of the sequential views drop that condition.
HELD_GATE = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def libraries(corner, folder):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    found = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in GROUPS:
            path = kit / f"asap7sc7p5t_{group.format(flavour, corner)}"
            need(path)
            if group.startswith("SEQ"):
                copy = folder / "lib" / path.name
                copy.parent.mkdir(parents=True, exist_ok=True)
                text, count = HELD_GATE.subn(r"\1", path.read_text())
                if not count:
                    raise CannotRun(f"{path} has no clock gate arc to mend")
                copy.write_text(text)
                path = copy
            found.append(str(path))
    need(kit / BANK_LIB)
    return found + [str(kit / BANK_LIB)]


def session(args, folder, views, mode, corner):
    log = folder / f"{mode}_{corner}.log"
    env = {"FLAT_LIBS": " ".join(views[corner]), "FLAT_SDC": SDC[mode],
           "FLAT_TILE_NETLIST": args.tile_netlist, "FLAT_TOP_NETLIST": args.top_netlist,
           "FLAT_TILE_SPEF": args.tile_spef.format(corner=corner), "FLAT_TOP_SPEF": args.top_spef.format(corner=corner),
           "FLAT_EXTRA": args.extra or ""}
    text = run(["sta", "-exit", "-no_init", "scripts/check_flat_timing.tcl"], log, 3600, env=env)
    lines = re.findall(r"^FLAT (.*)$", text, re.M)
    if "done" not in lines:
        raise CannotRun(f"the {mode} {corner} session did not finish, see {log}")
    if f"tiles {TILES}" not in lines:
        raise CannotRun(f"the {mode} {corner} session did not find {TILES} tiles, see {log}")
    found = {}
    for line in lines:
        words = line.split()
        if words[0] in ("max", "min") and len(words) in (3, 5):
            found[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), " to ".join(words[3:]))
        elif words[0] == "skew" and len(words) in (2, 5):
            found["skew"] = None if words[1] == "none" else (float(words[1]), f"{words[2]} pins, {words[3]} to {words[4]}")
        elif words[0] == "parasitics" and len(words) == 4:
            found["parasitics"] = tuple(map(int, words[1:]))
        elif words[0] not in ("tiles", "done"):
            raise CannotRun(f"unparsed line in {log}: FLAT {line}")
    if "skew" not in found or "parasitics" not in found or len(found) != 8:
        raise CannotRun(f"the {mode} {corner} session reported only part of its figures, see {log}")

    # Timing with parasitics missing on more than one driver in a thousand
    # says little about the layout, so the SPEF files must match the netlists.
    unannotated, partial, cells = found["parasitics"]
    if 1000 * (unannotated + partial) > cells:
        raise CannotRun(f"{unannotated} drivers have no parasitics and {partial} only some, of {cells} cells,"
                        f" in {mode} at {corner}, see {log}")
    return found


def check(args):
    needed = [args.tile_netlist, args.top_netlist, *SDC.values(), "scripts/check_flat_timing.tcl"]
    needed += [spef.format(corner=corner) for spef in (args.tile_spef, args.top_spef) for corner in ("SS", "FF")]
    if args.extra:
        needed.append(args.extra)
    need(*needed)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    views = {corner: libraries(corner, folder / corner) for corner in ("SS", "FF")}
    with ThreadPoolExecutor(max_workers=4) as pool:
        results = dict(zip(SESSIONS, pool.map(lambda key: session(args, folder, views, *key), SESSIONS)))

    ok = True
    worst = {"setup": None, "hold": None, "skew": None}
    for (mode, corner), found in results.items():
        sides = ("max", "min") if corner == "SS" else ("min",)
        for side in sides:
            for scope in ("all", "into_tiles", "out_of_tiles"):
                entry = found[(side, scope)]
                if entry is None:
                    if scope == "all":
                        raise CannotRun(f"no {side} path timed in {mode} at {corner}")
                    continue
                slack, where = entry
                passed = slack >= 0
                ok &= passed
                name = "setup" if side == "max" else "hold"
                worst[name] = slack if worst[name] is None else min(worst[name], slack)
                print(f"  {mode:5s} {corner}  {name:5s}  {scope:12s}  {slack:8.1f} ps  {where}" + ("" if passed else "  FAIL"))
        if found["skew"] is None:
            raise CannotRun(f"no clk register has an arrival in {mode} at {corner}")
        skew, where = found["skew"]
        passed = skew <= SKEW_LIMIT_PS
        ok &= passed
        worst["skew"] = skew if worst["skew"] is None else max(worst["skew"], skew)
        print(f"  {mode:5s} {corner}  skew   clk           {skew:8.1f} ps  {where}" + ("" if passed else "  FAIL"))
    finish("flat-timing", ok, f"worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps, "
                              f"clk skew {worst['skew']:.1f} ps (limit {SKEW_LIMIT_PS:g} ps) over both levels")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of srs_top with its tiles' netlists and parasitics.")
    parser.add_argument("--folder", required=True, help="scratch folder of this run")
    parser.add_argument("--tile-netlist", default="build/signoff/srs_tile/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/srs_top/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/srs_tile/parasitics/{corner}.spef")
    parser.add_argument("--top-spef", default="build/signoff/srs_top/parasitics/{corner}.spef")
    parser.add_argument("--extra", help="Tcl sourced after the SDC, for the fault case")
    args = parser.parse_args()
    guarded("flat-timing", lambda: check(args))


if __name__ == "__main__":
    main()
