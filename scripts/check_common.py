# ============================================================================
# check_common.py : netlists, tool runs and verdicts for the checks
# ============================================================================

import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("srs_tile", "srs_top")
TILES = 8
STAGES = ("final", "route", "cts", "place")

# Physical cells carry no logic and stay out of netlists and counts
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ============================================================================
# Verdicts
# ============================================================================

class CannotRun(Exception):
    pass


def finish(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
    sys.exit(0 if ok else 1)


def guarded(name, body):
    """Run body(); a check that cannot run fails with the reason."""
    try:
        body()
    except CannotRun as reason:
        print(f"FAIL  {name}: cannot run: {reason}")
        sys.exit(1)


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"missing {path}")


def run(command, log, timeout_s, env=None):
    """Run a tool with its output in log. A crash or a time-out cannot be judged."""
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    merged = dict(os.environ, TMPDIR="/tmp", **(env or {}))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=merged, timeout=timeout_s)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout_s} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"the tool {command[0]} is not installed")
    if result.returncode != 0:
        raise CannotRun(f"{Path(command[0]).name} stopped with exit code {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


# ============================================================================
# Netlists of each level
# ============================================================================

def latest_stage(build, level):
    """The latest stage whose database exists, and that database."""
    for stage in STAGES:
        database = Path(build) / level / f"{stage}.odb"
        if database.is_file():
            return stage, database
    raise CannotRun(f"missing {Path(build) / level / 'place.odb'}")


def level_netlist(build, level, folder, chosen=None):
    """The netlist of the chosen (stage, database), by default the latest: the
    flow's own for the final stage, else one written from the database."""
    stage, database = chosen or latest_stage(build, level)
    final = Path(build) / level / "final.v"
    if stage == "final" and final.is_file():
        return final
    netlist = Path(folder) / f"{level}.{stage}.v"
    if not netlist.is_file() or netlist.stat().st_mtime < database.stat().st_mtime:
        run(["openroad", "-exit", "-no_init", "scripts/check_netlist.tcl"], Path(folder) / f"{level}.{stage}.netlist.log",
            600, env={"CHECK_ODB": str(database), "CHECK_NETLIST": str(netlist)})
    need(netlist)
    return netlist


# OpenROAD names a buffer that it inserts and its output net alike
# (macro_clock_gen_bank_0_u_bank_u_ram). Verilator refuses such a netlist, and
# the timer reads such a net's inner SPEF nodes as pins of the cell, and drops
# them. The copies for simulation and timing rename these nets and keep every
# instance name, so that activity, traces and paths still name the layout's
# cells.
HEADER = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\(.*)$", re.S)
NAME = re.compile(r"(?<![\w$.\\])(\\\S+(?=\s)|[A-Za-z_][\w$]*)")


def distinct_netlist(netlist, copy):
    """The netlist and {}, or its copy with the nets that share an instance's
    name renamed and {old net name: new}."""
    text = Path(netlist).read_text()
    instances = set(re.findall(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = instances & nets
    if not clashes:
        return Path(netlist), {}
    taken = instances | nets
    renamed = {}
    for name in sorted(clashes):
        new = f"{name}_net"
        while new in taken:
            new += "_"
        renamed[name] = new
        taken.add(new)

    def rename(part):
        return NAME.sub(lambda match: renamed.get(match.group(1), match.group(1)), part)

    lines = []
    for line in text.splitlines(keepends=True):
        header = HEADER.match(line)
        if header and not line.lstrip().startswith(("wire ", "assign ")):
            lines.append(header.group(1) + header.group(2) + rename(header.group(3)))
        else:
            lines.append(rename(line))
    copy = Path(copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text("".join(lines))
    return copy, renamed


def distinct_parasitics(spef, renamed, copy):
    """The SPEF file, or its copy whose name map gives the nets of renamed
    their new names. The map lists such a net and its cell under separate
    indices, and the net's index is the one that heads a *D_NET."""
    if not renamed:
        return Path(spef)
    text = Path(spef).read_text()
    head, mark, rest = text.partition("\n*NAME_MAP\n")
    if not mark:
        raise CannotRun(f"{spef} has no name map, so the nets {', '.join(sorted(renamed)[:3])} can't be told from their cells")
    names, blank, body = rest.partition("\n\n")
    nets = set(re.findall(r"^\*D_NET \*(\d+) ", body, re.M))
    found = set()

    def entry(match):
        index, name = match.groups()
        if name in renamed and index in nets:
            found.add(name)
            return f"*{index} {renamed[name]}"
        return match.group(0)

    names = re.sub(r"^\*(\d+) (\S+)$", entry, names, flags=re.M)
    if found != set(renamed):
        missing = sorted(set(renamed) - found)
        raise CannotRun(f"{spef} has no net entry for {len(missing)} renamed nets, among them {', '.join(missing[:3])}")
    copy = Path(copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(head + mark + names + blank + body)
    return copy


# ============================================================================
# Structural Verilog reader
# ============================================================================

# Escaped names keep their backslash, so that \scan_out[0] and the port bit
# scan_out[0] stay apart as Verilog keeps them apart.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([\[\]:(){}.,;=#])",
                   re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"unreadable netlist text near {text[position:position + 40]!r}")
        position = match.end()
        if match.lastindex:
            found.append(match.group(match.lastindex))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _expression(module, words, at):
    """Bits of one net expression, most significant first, and the next index."""
    word = words[at]
    if word == "{":
        bits = []
        at += 1
        while words[at] != "}":
            part, at = _expression(module, words, at)
            bits += part
            if words[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in word:
        size, _, value = word.partition("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))], at + 1
    if at + 1 < len(words) and words[at + 1] == "[":
        if words[at + 3] == ":":
            high, low = int(words[at + 2]), int(words[at + 4])
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)], at + 6
        return [f"{word}[{words[at + 2]}]"], at + 4
    return module.bits(word), at + 1


def read_netlist(path):
    """{module name: Module} of a flat gate netlist as OpenROAD or Yosys write it."""
    words = tokens(Path(path).read_text())
    modules = {}
    at = 0
    module = None
    while at < len(words):
        word = words[at]
        if word == "module":
            module = Module(words[at + 1])
            modules[module.name] = module
            at = words.index(";", at) + 1
        elif word == "endmodule":
            module = None
            at += 1
        elif module is None:
            raise CannotRun(f"{path}: text outside a module near {' '.join(words[at:at + 6])}")
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", at)
            declared = words[at + 1:end]
            width = None
            if declared and declared[0] == "[":
                width = (int(declared[1]), int(declared[3]))
                declared = declared[5:]
            for name in declared:
                if name == ",":
                    continue
                if width:
                    module.width[name] = width
                if word != "wire":
                    module.direction[name] = word
                    if name not in module.ports:
                        module.ports.append(name)
            at = end + 1
        elif word == "assign":
            target, at = _expression(module, words, at + 1)
            if words[at] != "=":
                raise CannotRun(f"{path}: unreadable assign in {module.name}")
            source, at = _expression(module, words, at + 1)
            if words[at] != ";" or len(target) != len(source):
                raise CannotRun(f"{path}: unreadable assign in {module.name}")
            module.assigns += list(zip(target, source))
            at += 1
        else:
            cell, name = word, words[at + 1]
            if words[at + 2] != "(":
                raise CannotRun(f"{path}: unreadable statement near {' '.join(words[at:at + 6])}")
            at += 3
            pins = {}
            while words[at] != ")":
                if words[at] == ",":
                    at += 1
                    continue
                if words[at] != ".":
                    raise CannotRun(f"{path}: instance {name} connects pins by order")
                pin = words[at + 1]
                if words[at + 3] == ")":
                    pins[pin] = []
                    at += 4
                    continue
                pins[pin], at = _expression(module, words, at + 3)
                at += 1
            module.instances.append((cell, name, pins))
            at += 2
    return modules


def pin_directions(paths):
    """{cell: {pin: direction}} from simulation models."""
    found = {}
    header = re.compile(r"^\s*module\s+(\S+?)\s*[(#;]", re.M)
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+);",
                                               text[start:end], re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            found[name] = pins
    return found


def cell_pins(module, directions, hierarchy):
    """Every pin bit of every instance with its direction: (cell, name, pin bit, net, direction)."""
    for cell, name, pins in module.instances:
        if cell in hierarchy:
            below = hierarchy[cell]
            for pin, nets in pins.items():
                for bit, net in zip(below.bits(pin), nets):
                    yield cell, name, bit, net, below.direction[pin]
            continue
        if cell not in directions:
            raise CannotRun(f"no simulation model for the cell {cell} of {module.name}")
        for pin, nets in pins.items():
            if pin not in directions[cell]:
                raise CannotRun(f"the model of {cell} has no pin {pin}")
            bits = [f"{pin}[{index}]" for index in reversed(range(len(nets)))] if len(nets) > 1 else [pin]
            for bit, net in zip(bits, nets):
                yield cell, name, bit, net, directions[cell][pin]
