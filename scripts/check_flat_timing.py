#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat timing and clock skew across both levels
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import TILES, CannotRun, distinct_netlist, distinct_parasitics, finish, guarded, need, run

SKEW_LIMIT_PS = 100.0
SDC = {"func": "constraints/srs_top.sdc", "shift": "constraints/srs_top.shift.sdc"}
SESSIONS = (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"))
SCOPES = ("all", "into_tiles", "out_of_tiles")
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


def sources(args, folder):
    """Netlists of both levels and their SPEF files at each corner, as copies
    where a net shares the name of a cell."""
    found = {}
    copies = {}
    for level, short in (("srs_tile", "tile"), ("srs_top", "top")):
        netlist, renamed = distinct_netlist(getattr(args, f"{short}_netlist"), folder / f"{level}.v")
        found[f"FLAT_{short.upper()}_NETLIST"] = str(netlist)
        for corner in ("SS", "FF"):
            spef = getattr(args, f"{short}_spef").format(corner=corner)
            if spef not in copies:
                copies[spef] = distinct_parasitics(spef, renamed, folder / f"{level}.{Path(spef).stem}.spef")
            found[(f"FLAT_{short.upper()}_SPEF", corner)] = str(copies[spef])
    return found


def session(args, files, folder, views, mode, corner):
    log = folder / f"{mode}_{corner}.log"
    env = {"FLAT_LIBS": " ".join(views[corner]), "FLAT_SDC": SDC[mode], "FLAT_MODE": mode, "FLAT_CORNER": corner,
           "FLAT_TILE_NETLIST": files["FLAT_TILE_NETLIST"], "FLAT_TOP_NETLIST": files["FLAT_TOP_NETLIST"],
           "FLAT_TILE_SPEF": files[("FLAT_TILE_SPEF", corner)], "FLAT_TOP_SPEF": files[("FLAT_TOP_SPEF", corner)],
           "FLAT_EXTRA": args.extra or "", "FLAT_REPORT": str(folder / f"{mode}_{corner}.paths.txt")}
    threads = os.environ.get("THREADS", "4")
    text = run(["sta", "-threads", threads, "-exit", "-no_init", "scripts/check_flat_timing.tcl"], log, 3600, env=env)
    lines = re.findall(r"^FLAT (.*)$", text, re.M)
    if "done" not in lines:
        raise CannotRun(f"the {mode} {corner} session did not finish, see {log}")
    if f"tiles {TILES}" not in lines:
        raise CannotRun(f"the {mode} {corner} session did not find {TILES} tiles, see {log}")
    dropped = re.findall(r"^.*\.spef line \d+.*$", text, re.M)
    if dropped:
        raise CannotRun(f"{len(dropped)} warnings on reading the parasitics in {mode} at {corner}, first {dropped[0]!r}")
    found = {}
    for line in lines:
        words = line.split()
        if words[0] in ("max", "min") and len(words) in (3, 5):
            found[(words[0], words[1])] = None if words[2] == "none" else (float(words[2]), " to ".join(words[3:]))
        elif words[0] == "skew" and len(words) in (2, 5):
            found["skew"] = None if words[1] == "none" else (float(words[1]), f"{words[2]} pins, {words[3]} to {words[4]}")
        elif words[0] == "latency" and len(words) == 5:
            found.setdefault("latency", {})[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[0] == "reference" and len(words) == 3:
            found.setdefault("reference", []).append(f"{words[1]} from {words[2]}")
        elif words[0] == "parasitics" and len(words) == 5 or words[0] == "crossing" and len(words) == 3:
            found[words[0]] = tuple(map(int, words[1:]))
        elif words[0] == "missing" and len(words) == 3:
            found.setdefault("missing", []).append(words[2])
        elif words[0] not in ("tiles", "done"):
            raise CannotRun(f"unparsed line in {log}: FLAT {line}")
    needed = [(side, scope) for side in ("max", "min") for scope in SCOPES] + ["skew", "parasitics", "crossing"]
    if any(key not in found for key in needed) or found["skew"] is not None and "all" not in found.get("latency", {}):
        raise CannotRun(f"the {mode} {corner} session reported only part of its figures, see {log}")
    if 0 in found["crossing"]:
        raise CannotRun(f"the {mode} {corner} session found no pins on one side of the tiles, see {log}")

    # Timing with parasitics missing on more than one driver in a thousand
    # says little about the layout, so the SPEF files must match the netlists.
    unannotated, partial, unloaded, cells = found["parasitics"]
    if 1000 * (unannotated + partial) > cells:
        raise CannotRun(f"{unannotated} loaded drivers have no parasitics and {partial} only some, of {cells} cells,"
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

    # One corner a session, and one session at a time, since each holds
    # every cell of both levels
    views = {corner: libraries(corner, folder / corner) for corner in ("SS", "FF")}
    files = sources(args, folder)
    results = {key: session(args, files, folder, views, *key) for key in SESSIONS}

    ok = True
    worst = {"setup": None, "hold": None, "skew": None}
    for (mode, corner), found in results.items():
        sides = ("max", "min") if corner == "SS" else ("min",)
        for side in sides:
            for scope in SCOPES:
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
        unannotated, partial, unloaded, cells = found["parasitics"]
        missing = found.get("missing", [])
        print(f"  {mode:5s} {corner}  parasitics    {cells} cells, {unloaded} drivers without load or parasitics,"
              f" {unannotated} loaded drivers without and {partial} with only part of them"
              + (f" ({', '.join(missing[:4])})" if missing else ""))
        print(f"  {mode:5s} {corner}  skew   clk           {skew:8.1f} ps  {where}" + ("" if passed else "  FAIL"))
        print(f"  {mode:5s} {corner}  latency       "
              + ", ".join(f"{scope} {count} pins {low:.1f} to {high:.1f} ps"
                          for scope, (low, high, count) in sorted(found["latency"].items()) if scope != "all"))
        print(f"  {mode:5s} {corner}  budgets       " + ", ".join(found.get("reference", ["ideal clocks"])))
    finish("flat-timing", ok, f"worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps, "
                              f"clk skew {worst['skew']:.1f} ps (limit {SKEW_LIMIT_PS:g} ps) over both levels")


# Sign-off's netlist and parasitics of each level, or with --build the flow's
# own final ones. The kit has one set of extraction rules, so the flow's
# single SPEF serves both corners.
SIGNOFF_FILES = {"netlist": "build/signoff/{level}/layout/final.v", "spef": "build/signoff/{level}/parasitics/{{corner}}.spef"}
FLOW_FILES = {"netlist": "{build}/{level}/final.v", "spef": "{build}/{level}/final.spef"}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of srs_top with its tiles' netlists and parasitics.")
    parser.add_argument("--folder", required=True, help="scratch folder of this run")
    parser.add_argument("--build", help="build folder whose final netlists and SPEF files are read, in place of sign-off's")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-spef", help="may hold {corner}")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--extra", help="Tcl sourced after the SDC, for the fault case")
    args = parser.parse_args()
    files = FLOW_FILES if args.build else SIGNOFF_FILES
    for level, short in (("srs_tile", "tile"), ("srs_top", "top")):
        for kind, pattern in files.items():
            if getattr(args, f"{short}_{kind}") is None:
                setattr(args, f"{short}_{kind}", pattern.format(build=args.build, level=level))
    guarded("flat-timing", lambda: check(args))


if __name__ == "__main__":
    main()
