#!/usr/bin/env python3
# ============================================================================
# check_scan.py : scan shift simulation through every chain of a level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_common import (CannotRun, LEVELS, TILES, cell_pins, finish, guarded, level_netlist, need, pin_directions,
                          read_netlist, run, distinct_netlist)

PATTERN = 256
BENCHES = {"srs_tile": "tests/scan/srs_tile_scan_tb.sv", "srs_top": "tests/scan/srs_top_scan_tb.sv"}
MODELS = ("sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram_256x64.v")
TILE_BLOCK = "tests/scan/srs_tile_block.vlt"


# ============================================================================
# Chains in the netlist
# ============================================================================

class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.through = ""
        self.fault = ""


class Connections:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions, hierarchy):
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            for bit in module.bits(port):
                side = self.drivers if module.direction[port] == "input" else self.loads
                side.setdefault(bit, []).append(("port", bit))
        for cell, name, pin, net, direction in cell_pins(module, directions, hierarchy):
            side = self.drivers if direction == "output" else self.loads
            side.setdefault(net, []).append(("pin", cell, name, pin))
        for target, source in module.assigns:
            self.drivers.setdefault(target, []).append(("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        self.pins = {name: pins for _, name, pins in module.instances}


def describe(driver):
    if driver[0] == "pin":
        return f"{driver[2]} ({driver[1]})"
    return f"{driver[0]} {driver[1]}"


def next_steps(connections, net, end, scan_flops, below):
    """The chain elements that a net reaches through buffers, inverters and
    assigns: (kind, name or pin, inversions, nets passed)."""
    found = []
    waiting = [(net, 0, [net])]
    while waiting:
        current, inversions, passed = waiting.pop()
        if current == end:
            found.append(("end", end, inversions, passed))
            continue
        for load in connections.loads.get(current, []):
            if load[0] == "assign":
                waiting.append((load[1], inversions, passed + [load[1]]))
                continue
            if load[0] != "pin":
                continue
            _, cell, name, pin = load
            if name in scan_flops and pin == "SI":
                found.append(("flop", name, inversions, passed))
            elif cell in below and pin.startswith("scan_in["):
                found.append(("block", (name, cell, int(pin[8:-1])), inversions, passed))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and len(passed) < 16:
                output = connections.pins[name]["Y"][0]
                waiting.append((output, inversions + cell.startswith("INV"), passed + [output]))
    return found


def trace(module, directions, hierarchy, below):
    """Each chain of the module, walked from scan_in[b] to scan_out[b]. below
    holds the traced chains of the hierarchical cells. Every net passed must
    have exactly one driver."""
    connections = Connections(module, directions, hierarchy)
    scan_flops = {name for cell, name, _ in module.instances if cell.startswith("SDFH")}
    chains = []
    for bit in range(len(module.bits("scan_out"))):
        chain = Chain(bit)
        chains.append(chain)
        net = f"scan_in[{bit}]"
        end = f"scan_out[{bit}]"
        nets = [net]
        where = f"scan_in[{bit}]"
        while not chain.fault:
            steps = next_steps(connections, net, end, scan_flops, below)
            if not steps:
                chain.fault = f"the chain ends at {where} after {chain.length} flops"
                break
            if len(steps) > 1:
                chain.fault = f"the chain forks at {where} into {', '.join(str(step[1]) for step in steps[:3])}"
                break
            kind, name, inversions, passed = steps[0]
            chain.inversions += inversions
            nets += passed[1:]
            if kind == "end":
                break
            if kind == "flop":
                if name in chain.flops:
                    chain.fault = f"the chain loops at {name}"
                    break
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(name)
                net = connections.pins[name]["QN"][0]
            else:
                instance, cell, inner_bit = name
                inner = below[cell][inner_bit]
                if inner.fault:
                    chain.fault = f"{instance} chain {inner_bit}: {inner.fault}"
                    break
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.through = f"{instance} chain {inner_bit}"
                outputs = connections.pins[instance]["scan_out"]
                net = outputs[len(outputs) - 1 - inner_bit]
            nets.append(net)
            where = str(name if kind == "flop" else name[0])
        for passed in nets:
            drivers = connections.drivers.get(passed, [])
            if not chain.fault and len(drivers) != 1:
                chain.fault = f"{passed} has {len(drivers)} drivers" + (": " + ", ".join(map(describe, drivers)) if drivers else "")
    return chains, scan_flops


# ============================================================================
# Simulation
# ============================================================================

def simulate(level, netlists, models, folder, cycles):
    bench = BENCHES[level]
    need(bench, TILE_BLOCK, *models)
    top = Path(bench).stem
    build = folder / "obj"
    hierarchy = ["--hierarchical", TILE_BLOCK] if level == "srs_top" else []
    sources = [distinct_netlist(netlist, folder / f"{name}.sim.v")[0] for name, netlist in zip(LEVELS, netlists)]
    log = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4", *hierarchy,
               "--top-module", top, "--Mdir", str(build), "-o", "scan_sim", bench, *map(str, sources), *models],
              folder / "verilator.log", 3600)
    trace_file = folder / "shift.txt"
    output = run([str(build / "scan_sim"), f"+cycles={cycles}", f"+trace={trace_file}"], folder / "sim.log", 1800)
    if f"SCAN DONE {cycles} cycles" not in output:
        raise CannotRun(f"the shift simulation did not end, see {folder / 'sim.log'}")
    multiple = sorted({f"{name}{'[' + bit + ']' if bit else ''} in {source}" for source, bit, name in
                       re.findall(r"%Warning-MULTIDRIVEN: (\S+?):\d+:\d+: (?:Bit \[(\d+)\] of )?signal '([^']+)'", log)
                       if source != bench})
    lines = trace_file.read_text().split()
    if len(lines) != 2 * cycles:
        raise CannotRun(f"{trace_file} holds {len(lines) // 2} of {cycles} cycles")
    return lines[0::2], lines[1::2], multiple


def bits_of(words, bit):
    """The chain's bit over all cycles as an integer, bit n for cycle n, and the mask of known values."""
    value = 0
    known = 0
    for cycle, word in enumerate(words):
        char = word[len(word) - 1 - bit]
        if char in "01":
            known |= 1 << cycle
            value |= int(char) << cycle
    return value, known


def arrival(driven, seen, known, cycles, delay, inverted):
    """Whether every cycle from delay on shows the bit driven delay cycles earlier."""
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    expected = driven << delay
    if inverted:
        expected = ~expected
    return ((seen ^ expected) & window) == 0 and (known & window) == window


def search(driven, seen, known, cycles):
    for delay in range(1, cycles - PATTERN + 1):
        for inverted in (False, True):
            if arrival(driven, seen, known, cycles, delay, inverted):
                return delay, inverted
    return None


# ============================================================================
# Check
# ============================================================================

def check(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = [args.models, *MODELS]
    need(args.models)
    directions = pin_directions(models)

    tile_netlist = Path(args.tile_netlist) if args.tile_netlist else level_netlist(args.build, "srs_tile", folder)
    need(tile_netlist)
    netlists = [tile_netlist]
    tile = read_netlist(tile_netlist).get("srs_tile")
    if tile is None:
        raise CannotRun(f"{tile_netlist} holds no module srs_tile")
    tile_chains, tile_flops = trace(tile, directions, {}, {})
    module, chains, flops, hierarchy = tile, tile_chains, tile_flops, {}
    if args.level == "srs_top":
        top_netlist = Path(args.top_netlist) if args.top_netlist else level_netlist(args.build, "srs_top", folder)
        need(top_netlist)
        netlists.append(top_netlist)
        module = read_netlist(top_netlist).get("srs_top")
        if module is None:
            raise CannotRun(f"{top_netlist} holds no module srs_top")
        hierarchy = {"srs_tile": tile}
        chains, flops = trace(module, directions, hierarchy, {"srs_tile": tile_chains})
        tiles = sum(cell == "srs_tile" for cell, _, _ in module.instances)
        if tiles != TILES:
            raise CannotRun(f"{top_netlist} holds {tiles} tiles, not {TILES}")
    print(f"  netlists: {', '.join(map(str, netlists))}")

    cycles = max([chain.length for chain in chains] + [len(flops), len(tile_flops)]) + PATTERN
    driven, seen, multiple = simulate(args.level, netlists, models, folder, cycles)

    shifted = 0
    for chain in chains:
        value, _ = bits_of(driven, chain.bit)
        output, known = bits_of(seen, chain.bit)
        where = f"via {chain.through}" if chain.through else "own flops"
        if not chain.fault and arrival(value, output, known, cycles, chain.length, chain.inversions % 2 == 1):
            shifted += 1
            print(f"  chain {chain.bit:2d}  {chain.length:5d} flops  {where:18s}  shifts through in {chain.length} cycles")
            continue
        found = search(value, output, known, cycles)
        if found is None:
            seen_text = f"the pattern never reaches scan_out[{chain.bit}] within {cycles} cycles"
        else:
            seen_text = f"the pattern reaches scan_out[{chain.bit}] after {found[0]} cycles" + (" inverted" if found[1] else "")
        traced = chain.fault or f"{chain.length} flops {where}"
        print(f"  chain {chain.bit:2d}  FAIL  {traced}; {seen_text}")

    stray = sorted(flops - {name for chain in chains for name in chain.flops})
    if stray:
        print(f"  FAIL  {len(stray)} scan flops of {args.level} lie on no traced chain, among them {', '.join(stray[:3])}")
    for name in multiple:
        print(f"  FAIL  {name} has several drivers in simulation")

    ok = shifted == len(chains) and not stray and not multiple
    finish(f"scan {args.level}", ok, f"{shifted} of {len(chains)} chains shift, "
                                     f"{len(flops) - len(stray)} of {len(flops)} own scan flops on a traced chain")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level's netlist.")
    parser.add_argument("--level", choices=sorted(BENCHES), required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder", required=True, help="scratch folder of this run")
    parser.add_argument("--models", required=True, help="cell models written by check_cell_models.sh")
    parser.add_argument("--tile-netlist", help="tile netlist in place of the flow's")
    parser.add_argument("--top-netlist", help="top netlist in place of the flow's")
    args = parser.parse_args()
    guarded(f"scan {args.level}", lambda: check(args))


if __name__ == "__main__":
    main()
