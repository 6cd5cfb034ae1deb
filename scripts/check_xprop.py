#!/usr/bin/env python3
# ============================================================================
# check_xprop.py : four-state reset simulation of srs_top in Icarus
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import CannotRun, finish, guarded, need, run

BENCH = "tests/xprop/srs_top_xprop_tb.sv"
MODELS = ("sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram_256x64.v")
WATCHED = 11
KNOWN_LINES = re.compile(r"^(XPROP (RELEASED|UNKNOWN|NO_RESPONSE|DONE) .*|.*: \$finish called at \d+ \(\w+\))$")


def sources(args, variant):
    """Icarus 13 cannot elaborate the tile's RTL, so the tile is its
    synthesized netlist in both variants."""
    tile = Path(args.build) / "srs_tile" / "synth.v"
    if variant == "netlist":
        return [Path(args.build) / "srs_top" / "synth.v", tile]
    rtl = Path(args.rtl)
    need(rtl / "srs_pkg.sv", rtl / "top" / "srs_top.sv")
    return [rtl / "srs_pkg.sv", *sorted((rtl / "common").glob("*.sv")), *sorted((rtl / "top").glob("*.sv")), tile]


def simulate(args, variant, folder):
    files = [BENCH, *sources(args, variant), args.models, *MODELS]
    need(*files)
    program = folder / f"{variant}.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", Path(BENCH).stem, *map(str, files)],
        folder / f"{variant}.iverilog.log", 900)
    output = run(["vvp", "-n", str(program)], folder / f"{variant}.vvp.log", 900)
    lines = [line for line in output.splitlines() if line.strip()]
    strange = [line for line in lines if not KNOWN_LINES.match(line)]
    if strange:
        raise CannotRun(f"unparsed line in {folder / (variant + '.vvp.log')}: {strange[0][:100]!r}")
    if not any(line.startswith("XPROP RELEASED") for line in lines):
        raise CannotRun(f"the {variant} run never released its resets")
    if not any(line.startswith("XPROP DONE") for line in lines):
        raise CannotRun(f"the {variant} run did not reach its end")
    unknown = [re.match(r"XPROP UNKNOWN (.*) at ([\d.]+) ns: (\S+)", line).groups()
               for line in lines if line.startswith("XPROP UNKNOWN")]
    silent = [line[len("XPROP NO_RESPONSE "):] for line in lines if line.startswith("XPROP NO_RESPONSE")]
    return unknown, silent


def check(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    variants = ("rtl", "netlist") if args.variant == "both" else (args.variant,)
    ok = True
    figures = []
    for variant in variants:
        unknown, silent = simulate(args, variant, folder)
        for name, time, value in unknown:
            print(f"  {variant:7s}  FAIL  {name} is unknown from {time} ns ({value})")
        for access in silent:
            print(f"  {variant:7s}  FAIL  no apb_pready on the {access}")
        ok &= not unknown and not silent
        figures.append(f"{variant} {len(unknown)} of {WATCHED}")
    finish("xprop", ok, f"control outputs unknown after both resets: {', '.join(figures)}")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of srs_top.")
    parser.add_argument("--variant", choices=("rtl", "netlist", "both"), default="both")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, a patched copy for the fault case")
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder", required=True, help="scratch folder of this run")
    parser.add_argument("--models", required=True, help="cell models written by check_cell_models.sh")
    args = parser.parse_args()
    guarded("xprop", lambda: check(args))


if __name__ == "__main__":
    main()
