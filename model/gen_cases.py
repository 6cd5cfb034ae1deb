#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : vector files of the top-level testbench runs
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import srs_model as m

ROOT       = Path(__file__).resolve().parent.parent
CASES      = ROOT / "tests" / "cases"
CONFIG_WORDS = 32

SEEDS = {
    "workload":           101,
    "idle":               102,
    "half":               103,
    "stalls":             104,
    "edges":              105,
    "swaths":             106,
    "resets":             107,
    "framing":            108,
    "bist":               109,
    "reset_snapshot":     110,
    "bist_after_reset":   111,
    "bist_after_presetn": 112,
}


# ============================================================================
# Images and tables
# ============================================================================

def random_image(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def random_table(rng, engines):
    return [(rng.randint(-8, 8), rng.randint(-64, 63)) for _ in range(m.pass_count(engines))]


def fill(image, rows, columns, value):
    for y in rows:
        for x in columns:
            image[y][x] = value


def edge_table_wide(engines):
    entries = [(8, -64), (-8, 63), (-8, -64), (8, 63), (-8, -20), (8, -37), (-8, 5), (8, 30),
               (-8, -50), (8, 45), (-8, 17), (8, -9), (-8, -3), (8, -2), (-8, 40), (8, -30),
               (-8, 60), (8, -60), (-8, -12), (8, 21), (-8, 33), (8, -45)]
    table = entries[:m.pass_count(engines)]

    # The last pass sits above the block, the first below, so that a tie
    # decided the wrong way changes the residual.
    table[-1] = (-8, 63)
    return table


def edge_table_narrow(engines):
    entries = [(-8, -64), (8, 63), (0, 1 - engines), (8, -64), (-8, 63), (3, -7), (-5, 12),
               (0, -64), (0, 63), (2, -33), (-2, 44), (-8, 0), (8, -1), (6, 50), (-6, -50),
               (1, 20), (-1, -20), (4, 60), (-4, -60), (7, 9), (-7, -9), (8, 63)]
    table = entries[:m.pass_count(engines)]
    table[-1] = (8, 63)
    return table


def edge_image_wide(rng):
    image = random_image(rng, 1024, 24)

    # Bands of 90, 100 and 110: equal scores above and below
    fill(image, range(0, 8), range(256, 512), 90)
    fill(image, range(8, 16), range(256, 512), 100)
    fill(image, range(16, 24), range(256, 512), 110)

    # A block of 0 among 255 and a block of 255 among 0
    fill(image, range(24), range(560, 761), 255)
    fill(image, range(8, 16), range(640, 648), 0)
    fill(image, range(24), range(776, 937), 0)
    fill(image, range(8, 16), range(848, 856), 255)
    return image


def edge_image_narrow(rng, engines):
    image = random_image(rng, 512, 16)
    fill(image, range(16), range(128, 256), 77)

    # Low contrast, so that many scores tie within a pass and across passes
    for row in image:
        for x in range(256, 448):
            row[x] = rng.randrange(2)

    # Tie inside one pass. Columns 56 to 111 are equal in every row, so dy
    # does not matter there. The flat blocks at column 96 match only
    # themselves (two or three candidates at SSD 0). The window of pass 9
    # (dx -33) holds +10 on its first E-1 columns and -10 eight columns
    # later, so all its engines score 800 * (E-1) and the order inside the
    # pass picks the remaining winners. All other columns are far from 128.
    level = 128
    stripes = [rng.choice([rng.randrange(0, 59), rng.randrange(198, 256)]) for _ in range(56)]
    stripes[40:48] = [level] * 8
    window = 96 - 33 - 56
    stripes[window:window + engines + 7] = [level] * (engines + 7)
    for w in range(engines - 1):
        stripes[window + w] = level + 10
        stripes[window + 8 + w] = level - 10
    for row in image:
        row[56:112] = stripes
    return image


# ============================================================================
# Runs
# ============================================================================

class Burst:
    """Beats offered back to back and the configuration of any swath they open.

    A burst with an alternative configuration is sent while a commit or a
    reset may change the clk-domain copy, and its swath is checked against
    both configurations.
    """

    def __init__(self, beats, config, alternative=None):
        self.beats = beats
        self.config = config
        self.alternative = config if alternative is None else alternative


def swath_burst(config, image):
    return Burst(m.swath_input(image), config)


def drop_burst(rng, count, config):
    return Burst([[rng.getrandbits(32), 0, 0] for _ in range(count)], config)


def build_run(name, engines, rng):
    default = m.default_config(engines)

    if name == "workload":
        return [default], [swath_burst(default, random_image(rng, 1024, 48))]

    if name == "idle":
        return [default], []

    if name == "half":
        config = m.Config(512, m.default_offsets(engines))
        return [config], [swath_burst(config, random_image(rng, 512, 24))]

    if name == "stalls":
        return [default], [swath_burst(default, random_image(rng, 1024, 32))]

    if name == "edges":
        wide = m.Config(1024, edge_table_wide(engines))
        narrow = m.Config(512, edge_table_narrow(engines))
        bursts = [swath_burst(wide, edge_image_wide(rng)),
                  swath_burst(narrow, edge_image_narrow(rng, engines))]
        return [wide, narrow], bursts

    if name == "swaths":
        first = m.Config(1024, random_table(rng, engines))
        second = m.Config(512, random_table(rng, engines))
        third = m.Config(1024, random_table(rng, engines))
        short = m.Config(512, random_table(rng, engines))
        last = m.Config(1024, random_table(rng, engines))
        bursts = [swath_burst(first, random_image(rng, 1024, 40)),
                  swath_burst(second, random_image(rng, 512, 24)),
                  swath_burst(third, random_image(rng, 1024, 24)),
                  swath_burst(short, random_image(rng, 512, 8)),
                  swath_burst(short, random_image(rng, 512, 8)),
                  swath_burst(last, random_image(rng, 1024, 8))]

        # The last swath again, replayed while COMMITs of the other width meet
        # its first beat: 8 rows of 1,024 pixels or 16 rows of 512
        bursts.append(Burst(bursts[-1].beats, last, short))
        return [first, second, third, short, last], bursts

    if name == "resets":
        narrow = m.Config(512, random_table(rng, engines))
        wide = m.Config(1024, random_table(rng, engines))
        later = m.Config(512, random_table(rng, engines))
        bursts = [swath_burst(narrow, random_image(rng, 512, 40)),
                  swath_burst(narrow, random_image(rng, 512, 16)),
                  swath_burst(wide, random_image(rng, 1024, 24)),
                  swath_burst(later, random_image(rng, 512, 8)),
                  swath_burst(default, random_image(rng, 1024, 8))]
        return [narrow, wide, later, default], bursts

    if name == "framing":
        first = m.Config(1024, random_table(rng, engines))
        offsets = list(first.offsets)
        offsets[0] = (-offsets[0][0], -1 - offsets[0][1])
        second = m.Config(1024, offsets)

        # Misplaced framing: tlast ending row 0 and in mid-row, tuser in mid-swath
        errors = swath_burst(default, random_image(rng, 1024, 16))
        errors.beats[255][2] = 1
        errors.beats[1000][2] = 1
        errors.beats[300][1] = 1
        bursts = [drop_burst(rng, 40, default),
                  errors,
                  swath_burst(second, random_image(rng, 1024, 8)),
                  drop_burst(rng, 8, default)]
        return [default, first, second], bursts

    if name == "bist":
        bursts = [swath_burst(default, random_image(rng, 1024, 16)),
                  swath_burst(default, random_image(rng, 1024, 8)),
                  swath_burst(default, random_image(rng, 1024, 8)),
                  swath_burst(default, random_image(rng, 1024, 8))]
        return [default], bursts

    # The default stream of the same pixels is the alternative, so that the
    # bench can name a swath searched with the default table
    if name == "reset_snapshot":
        first = m.Config(1024, random_table(rng, engines))
        second = m.Config(1024, random_table(rng, engines))
        beats = m.swath_input(random_image(rng, 1024, 8))
        bursts = [Burst(beats, first, default) for _ in range(4)]
        bursts += [Burst(beats, second, default) for _ in range(4)]
        return [first, second, default], bursts

    if name in ("bist_after_reset", "bist_after_presetn"):
        return [default], []

    raise ValueError(f"unknown run {name}")


# ============================================================================
# Checks on the vectors
# ============================================================================

class WrappedSwath(m.Swath):
    """The same pixels read with wrapped instead of clamped edges."""

    def segment(self, x, y, length=m.BLOCK):
        row = self.rows[y % self.height]
        return [row[(x + n) % self.width] for n in range(length)]


def must_differ(name, engines, swath, others):
    beats = m.swath_beats(swath, engines)
    for other in others:
        if other == swath.config or other.width != swath.width:
            continue
        if m.swath_beats(m.Swath(other, swath.rows), engines) == beats:
            raise SystemExit(f"{name}: configurations {swath.config} and {other} give the same residuals")


def edge_report(name, engines, swath, results):
    passes = m.pass_count(engines)
    last_block_row = swath.block_rows - 1
    last_block_column = swath.width // m.BLOCK - 1
    positions = set()
    parities = set()
    last_pass = 0
    ties = [0, 0]
    for r, line in enumerate(results):
        for b, block in enumerate(line):
            for _, c in block.winners:
                positions.add(c % engines)
                parities.add((c // engines) % 2)
                last_pass += c // engines == passes - 1

            # A tie decides the residual when the reverse order, within a pass
            # or across passes, changes it
            orders = [lambda item: (item[0], item[1] // engines, -item[1]),
                      lambda item: (item[0], -(item[1] // engines), item[1])]
            for n, order in enumerate(orders):
                reverse = sorted(block.scores, key=order)[:4]
                selected = [block.patches[c] for _, c in reverse]
                ties[n] += m.block_residual(block.test, selected) != block.residual

    wrapped = WrappedSwath(swath.config, swath.rows)
    edges = {"top": 0, "bottom": 0, "left": 0, "right": 0}
    for r in range(swath.block_rows):
        for b in range(swath.width // m.BLOCK):
            at = [r == 0, r == last_block_row, b < 8, b > last_block_column - 8]
            if not any(at):
                continue
            if m.search_block(wrapped, engines, r, b).residual == results[r][b].residual:
                continue
            for edge, flag in zip(edges, at):
                edges[edge] += flag

    print(f"  {name}: engine positions {sorted(positions)}, pass parities {sorted(parities)}, "
          f"last-pass winners {last_pass}, deciding ties within and across passes {ties}, "
          f"blocks changed by wrapping {edges}")
    if len(positions) != engines or len(parities) != 2 or not last_pass:
        raise SystemExit(f"{name}: winners do not cover the engine positions, parities and last pass")
    if not all(edges.values()):
        raise SystemExit(f"{name}: an edge has no block that clamping decides")
    return ties


def check_run(name, engines, configs, swaths, results):
    if name == "edges":
        ties = [0, 0]
        for index, (swath, result) in enumerate(zip(swaths, results)):
            counts = edge_report(f"edges swath {index}", engines, swath, result)
            ties = [a + b for a, b in zip(ties, counts)]
        if not all(ties):
            raise SystemExit("edges: no tie within a pass or none across passes decides a residual")
    defaults = m.default_config(engines)
    narrow_defaults = m.Config(512, defaults.offsets)
    if name in ("swaths", "resets", "framing", "reset_snapshot"):
        for swath in swaths:
            must_differ(name, engines, swath, configs + [defaults, narrow_defaults])


# ============================================================================
# Files
# ============================================================================

def header(path, title, command):
    return ("// " + "=" * 76 + "\n"
            f"// {path.name} : {title}\n"
            "// " + "=" * 76 + "\n"
            f"// Generated by {command}, do not edit.\n")


def model_burst(name, engines, beats, config):
    """Residual beats, closed swaths and STATUS flags of one burst."""
    ingest = m.Ingest()
    stream = []
    closed = []
    for data, user, last in beats:
        swath = ingest.beat(data, user, last, config)
        if swath is not None:
            result = m.swath_results(swath, engines)
            closed.append((swath, result))
            stream.extend(m.swath_beats(swath, engines, result))
    if ingest.open:
        raise SystemExit(f"{name}: a burst leaves its swath open")
    return stream, closed, ingest.flags


def must_not_mix(name, engines, burst):
    """The width of one configuration with the offsets of the other gives neither stream."""
    streams = [model_burst(name, engines, burst.beats, config)[0]
               for config in (burst.config, burst.alternative)]
    mixes = [m.Config(burst.config.width, burst.alternative.offsets),
             m.Config(burst.alternative.width, burst.config.offsets)]
    for mix in mixes:
        if model_burst(name, engines, burst.beats, mix)[0] in streams:
            raise SystemExit(f"{name}: the mixed configuration {mix} gives an expected stream")


def write_run(name, engines, command, out):
    rng = random.Random(SEEDS[name])
    configs, bursts = build_run(name, engines, rng)

    # Model
    records = []
    beats = []
    expected = []
    swaths = []
    results = []
    beat_places = {}
    expect_places = {}
    for burst in bursts:
        # A replayed burst points at the beats and residuals already written
        key = id(burst.beats)
        if key not in beat_places:
            beat_places[key] = (len(beats), len(burst.beats))
            beats.extend(tuple(beat) for beat in burst.beats)
        places = []
        for config in (burst.config, burst.alternative):
            place = (key, configs.index(config))
            if place not in expect_places:
                stream, closed, flags = model_burst(name, engines, burst.beats, config)
                expect_places[place] = (len(expected), len(stream), flags)
                expected.extend(stream)
                for swath, result in closed:
                    swaths.append(swath)
                    results.append(result)
            places.append(expect_places[place])
        if places[0][1:] != places[1][1:]:
            raise SystemExit(f"{name}: the two configurations of a burst frame it differently")
        if burst.alternative.width != burst.config.width:
            must_not_mix(name, engines, burst)
        records.append((burst.config.width, *beat_places[key], *places[0],
                        configs.index(burst.config), places[1][0], configs.index(burst.alternative)))

    check_run(name, engines, configs, swaths, results)

    # Files
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)

    path = folder / "bursts.hex"
    lines = [header(path, f"bursts of the {name} run", command),
             "// Fields: width, first beat, beats, first residual beat, residual beats, STATUS flags,\n",
             "// configuration, first residual beat and configuration of the alternative.\n",
             "// Line 0: ENGINES, bursts, beats, residual beats, configurations.\n"]
    fields = [(engines, len(bursts), len(beats), len(expected), len(configs), 0, 0, 0, 0)] + records
    lines += ["".join(f"{value:08x}" for value in record) + "\n" for record in fields]
    path.write_text("".join(lines))

    path = folder / "configs.hex"
    lines = [header(path, f"configurations of the {name} run", command),
             f"// {CONFIG_WORDS} words each: CONTROL, then OFFSET[0] onwards.\n"]
    for config in configs:
        words = [config.control_word()] + config.offset_words()
        words += [0] * (CONFIG_WORDS - len(words))
        lines.append(" ".join(f"{word:08x}" for word in words) + "\n")
    path.write_text("".join(lines))

    path = folder / "beats.hex"
    lines = [header(path, f"pixel beats of the {name} run", command),
             "// First digit: tlast * 2 + tuser, then tdata.\n"]
    lines += [f"{last * 2 + user:x}{data:08x}\n" for data, user, last in beats]
    path.write_text("".join(lines))

    path = folder / "expect.hex"
    lines = [header(path, f"residual beats of the {name} run", command),
             "// First digit: tlast * 2 + tuser, then tdata.\n"]
    lines += [f"{beat.last * 2 + beat.user:x}{beat.data:018x}\n" for beat in expected]
    path.write_text("".join(lines))

    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{name}: {len(bursts)} bursts, {len(beats)} beats in, {len(expected)} beats out, {size // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench vectors into tests/cases.")
    parser.add_argument("--engines", type=int, help="ENGINES, by default the value in rtl/srs_pkg.sv")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("runs", nargs="*", default=list(SEEDS))
    arguments = parser.parse_args()

    command = "python3 model/gen_cases.py"
    engines = arguments.engines
    if engines is None:
        engines = m.package_engines()
    else:
        command += f" --engines {engines}"
    if engines not in (3, 4, 5):
        raise SystemExit(f"ENGINES {engines} is outside 3 to 5")

    for name in arguments.runs:
        write_run(name, engines, command, arguments.out)


if __name__ == "__main__":
    main()
