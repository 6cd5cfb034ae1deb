#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : PNG heat map of global route track usage
# ============================================================================

import argparse
import struct
import sys
import zlib

import klayout.db as db

WINDOW_UM = 5.0
STEPS = 20

# Colour ramp by usage share
RAMP = [
    (0.00, (34, 45, 110)),
    (0.40, (38, 140, 142)),
    (0.70, (135, 198, 72)),
    (0.85, (250, 212, 50)),
    (0.95, (244, 120, 38)),
    (1.00, (196, 22, 32)),
]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CLOSED = (168, 168, 168)
OVERFLOW = (228, 0, 228)
INK_LEVELS = 5


def fail(message):
    sys.exit(f"congestion_map: {message}")


# ============================================================================
# Export
# ============================================================================

def read_export(path):
    export = {"layers": [], "macros": []}
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            try:
                if key == "design":
                    export["design"] = words[1]
                elif key == "units":
                    export["units"] = float(words[1])
                elif key == "die":
                    export["die"] = [int(word) for word in words[1:5]]
                elif key in ("grid_x", "grid_y"):
                    export[key] = [int(word) for word in words[1:]]
                elif key == "layer":
                    layer = {"name": words[1], "direction": words[2], "capacity": [], "usage": []}
                    export["layers"].append(layer)
                elif key in ("capacity", "usage"):
                    if layer is None or int(words[1]) != len(layer[key]):
                        raise ValueError("row out of order")
                    layer[key].append([int(word) for word in words[2:]])
                elif key == "macro":
                    box = [int(word) for word in words[3:7]]
                    export["macros"].append({"name": words[1].replace("\\", ""), "master": words[2], "box": box})
                else:
                    raise ValueError(f"unknown record {key}")
            except (IndexError, ValueError) as error:
                fail(f"{path} line {number}: {error}")

    for key in ("design", "units", "die", "grid_x", "grid_y"):
        if key not in export:
            fail(f"{path} has no {key} record")
    if not export["layers"]:
        fail(f"{path} holds no layer")
    columns = len(export["grid_x"])
    rows = len(export["grid_y"])
    for layer in export["layers"]:
        for key in ("capacity", "usage"):
            if len(layer[key]) != rows or any(len(row) != columns for row in layer[key]):
                fail(f"{path}: {layer['name']} {key} is not {columns} by {rows}")
    return export


# ============================================================================
# Usage
# ============================================================================

def cell_centres(starts, end, units):
    bounds = starts + [end]
    return [(bounds[index] + bounds[index + 1]) / 2 / units for index in range(len(starts))]


def macro_map(export, x_centres, y_centres):
    units = export["units"]
    owner = [[-1] * len(x_centres) for _ in y_centres]
    for index, macro in enumerate(export["macros"]):
        x0, y0, x1, y1 = (value / units for value in macro["box"])
        columns = [x for x, centre in enumerate(x_centres) if x0 <= centre <= x1]
        for y, centre in enumerate(y_centres):
            if y0 <= centre <= y1:
                for x in columns:
                    owner[y][x] = index
    return owner


# A GCell inside a macro outline with no free track on a layer is closed on
# that layer and is left out of the figures, since its usage is the macro's
# obstruction and not wiring.
def layer_shares(layer, owner):
    shares = []
    for capacity_row, usage_row, owner_row in zip(layer["capacity"], layer["usage"], owner):
        row = []
        for capacity, usage, macro in zip(capacity_row, usage_row, owner_row):
            if capacity <= 0 or (macro >= 0 and usage >= capacity):
                row.append(None)
            else:
                row.append(usage / capacity)
        shares.append(row)
    return shares


def worst_of(grids):
    result = []
    for rows in zip(*grids):
        row = []
        for values in zip(*rows):
            present = [value for value in values if value is not None]
            row.append(max(present) if present else None)
        result.append(row)
    return result


# ============================================================================
# Regions
# ============================================================================

class Floorplan:
    def __init__(self, export):
        units = export["units"]
        die = [value / units for value in export["die"]]
        middle = (die[0] + die[2]) / 2
        self.macros = [(macro["name"], macro["master"], [value / units for value in macro["box"]])
                       for macro in export["macros"]]
        tiles = [box for _, master, box in self.macros if master == "srs_tile"]
        banks = [box for _, master, box in self.macros if master != "srs_tile"]
        west = [box for box in tiles if box[2] <= middle]
        east = [box for box in tiles if box[0] >= middle]
        if not west or not east:
            fail("no tile column on each side of the die centre")
        self.spine = (max(box[2] for box in west), min(box[0] for box in east))
        west_banks = [box for box in banks if box[2] <= middle]
        east_banks = [box for box in banks if box[0] >= middle]
        self.west_banks = (min(box[0] for box in west_banks), max(box[2] for box in west_banks)) if west_banks else None
        self.east_banks = (min(box[0] for box in east_banks), max(box[2] for box in east_banks)) if east_banks else None

    def describe(self):
        if not self.west_banks or not self.east_banks:
            return f"tile columns end at {self.spine[0]:.1f} and {self.spine[1]:.1f} um"
        return (f"channels from {self.spine[0]:.1f} to {self.west_banks[0]:.1f} um and from "
                f"{self.east_banks[1]:.1f} to {self.spine[1]:.1f} um, spine from {self.west_banks[0]:.1f} "
                f"to {self.east_banks[1]:.1f} um ({self.east_banks[1] - self.west_banks[0]:.1f} um)")

    def region(self, x, y, named=True):
        for name, master, box in self.macros:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                kind = "tile" if master == "srs_tile" else "bank"
                return f"over {kind} {name}" if named else f"over {kind}s"
        if not self.spine[0] <= x <= self.spine[1]:
            return "die edge"
        if self.west_banks and x < self.west_banks[0]:
            return "west channel"
        if self.west_banks and x <= self.west_banks[1]:
            return "west bank column"
        if self.east_banks and x > self.east_banks[1]:
            return "east channel"
        if self.east_banks and x >= self.east_banks[0]:
            return "east bank column"
        return "spine logic"


# ============================================================================
# Figures
# ============================================================================

def percentile(ordered, share):
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def hottest_window(shares, size):
    rows = len(shares)
    columns = len(shares[0])
    total = [[0.0] * (columns + 1) for _ in range(rows + 1)]
    count = [[0] * (columns + 1) for _ in range(rows + 1)]
    for y in range(rows):
        running_total = 0.0
        running_count = 0
        for x in range(columns):
            value = shares[y][x]
            if value is not None:
                running_total += value
                running_count += 1
            total[y + 1][x + 1] = total[y][x + 1] + running_total
            count[y + 1][x + 1] = count[y][x + 1] + running_count
    best = (-1.0, 0, 0)
    for y in range(rows - size + 1):
        for x in range(columns - size + 1):
            cells = count[y + size][x + size] - count[y][x + size] - count[y + size][x] + count[y][x]
            if 2 * cells < size * size:
                continue
            mean = (total[y + size][x + size] - total[y][x + size] - total[y + size][x] + total[y][x]) / cells
            if mean > best[0]:
                best = (mean, x + size // 2, y + size // 2)
    return best


def figures(label, shares, x_centres, y_centres, floorplan, window):
    values = []
    overflow = 0
    full_by_region = {}
    for y, row in enumerate(shares):
        for x, value in enumerate(row):
            if value is None:
                continue
            values.append(value)
            if value > 1.0:
                overflow += 1
            if value >= 1.0:
                region = floorplan.region(x_centres[x], y_centres[y], named=False)
                full_by_region[region] = full_by_region.get(region, 0) + 1
    if not values:
        fail(f"{label} has no open GCell")
    values.sort()
    mean, window_x, window_y = hottest_window(shares, window)
    if mean < 0:
        fail(f"{label} has no {WINDOW_UM:g} um window with open GCells")
    full = sum(full_by_region.values())
    lines = [f"{label:<10} max {100 * values[-1]:5.1f}%, p99 {100 * percentile(values, 0.99):5.1f}%, "
             f"p90 {100 * percentile(values, 0.90):5.1f}%, mean {100 * sum(values) / len(values):5.1f}% "
             f"of {len(values)} open GCells, {overflow} over capacity"]
    if full:
        ranked = sorted(full_by_region.items(), key=lambda item: -item[1])
        shares_text = ", ".join(f"{region} {100 * count / full:.0f}%" for region, count in ranked[:3])
        lines.append(f"{'':<10} {full} GCells full: {shares_text}")
    centre_x = x_centres[window_x]
    centre_y = y_centres[window_y]
    lines.append(f"{'':<10} hottest {WINDOW_UM:g} um window {100 * mean:5.1f}% at ({centre_x:.1f}, {centre_y:.1f}) um, "
                 f"{floorplan.region(centre_x, centre_y)}")
    return lines


# ============================================================================
# Picture
# ============================================================================

def ramp_colour(share):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.palette = []
        self.indices = {}
        self.white = self.colour(WHITE)
        self.pixels = [bytearray([self.white]) * width for _ in range(height)]
        self.ink = [self.colour(tuple(round(255 * (1 - level / (INK_LEVELS - 1))) for _ in range(3)))
                    for level in range(INK_LEVELS)]

    def colour(self, rgb):
        if rgb not in self.indices:
            if len(self.palette) == 256:
                fail("picture needs more than 256 colours")
            self.indices[rgb] = len(self.palette)
            self.palette.append(rgb)
        return self.indices[rgb]

    def fill(self, x0, y0, x1, y1, index):
        for y in range(max(0, y0), min(self.height, y1)):
            row = self.pixels[y]
            for x in range(max(0, x0), min(self.width, x1)):
                row[x] = index

    def frame(self, x0, y0, x1, y1, index):
        self.fill(x0, y0, x1 + 1, y0 + 1, index)
        self.fill(x0, y1, x1 + 1, y1 + 1, index)
        self.fill(x0, y0, x0 + 1, y1 + 1, index)
        self.fill(x1, y0, x1 + 1, y1 + 1, index)

    # Text comes from the KLayout glyph generator, one pixel per micron, and
    # its coverage sets the grey of each pixel.
    def text(self, x, y, string, size=15.0):
        if not string.strip():
            return
        shapes = db.TextGenerator.default_generator().text(string.upper(), 0.001, size)
        box = shapes.bbox()
        columns = (box.width() + 999) // 1000 + 1
        rows = (box.height() + 999) // 1000 + 1
        coverage = shapes.rasterize(db.Point(box.left, box.bottom), db.Vector(1000, 1000), columns, rows)
        for row_index, row in enumerate(coverage):
            pixel_y = y + rows - 1 - row_index
            if not 0 <= pixel_y < self.height:
                continue
            for column_index, area in enumerate(row):
                level = min(INK_LEVELS - 1, round(area / 1e6 * (INK_LEVELS - 1)))
                pixel_x = x + column_index
                if level > 0 and 0 <= pixel_x < self.width:
                    self.pixels[pixel_y][pixel_x] = self.ink[level]

    def text_width(self, string, size=15.0):
        return db.TextGenerator.default_generator().text(string.upper(), 0.001, size).bbox().width() // 1000

    def write_png(self, path, source):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        palette = b"".join(bytes(rgb) for rgb in self.palette)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", header))
            handle.write(chunk(b"PLTE", palette))
            handle.write(chunk(b"tEXt", b"Software\x00Generated by scripts/congestion_map.py from " + source.encode()))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def share_index(canvas, share):
    if share is None:
        return canvas.colour(CLOSED)
    if share > 1.0:
        return canvas.colour(OVERFLOW)
    step = min(STEPS, int(share * STEPS + 1e-9))
    return canvas.colour(ramp_colour(step / STEPS))


def draw(export, panels, title, path, source):
    units = export["units"]
    columns = len(export["grid_x"])
    rows = len(export["grid_y"])
    die = export["die"]
    pitch = (export["grid_x"][1] - export["grid_x"][0]) / units if columns > 1 else 1.0

    margin = 20
    gap = 40
    title_band = 34
    label_band = 26
    legend_band = 86
    width = 2 * margin + len(panels) * columns + (len(panels) - 1) * gap
    height = title_band + label_band + rows + legend_band
    canvas = Canvas(width, height)
    black = canvas.colour(BLACK)
    canvas.text(margin, 10, title)

    # Panels, north up, one pixel per GCell
    top = title_band + label_band
    for number, (label, shares) in enumerate(panels):
        left = margin + number * (columns + gap)
        canvas.text(left, title_band + 4, label, 13.0)
        for y in range(rows):
            row = canvas.pixels[top + rows - 1 - y]
            for x, share in enumerate(shares[y]):
                row[left + x] = share_index(canvas, share)
        for macro in export["macros"]:
            x0, y0, x1, y1 = ((value - die[index % 2]) / units / pitch for index, value in enumerate(macro["box"]))
            canvas.frame(left + int(x0), top + rows - 1 - int(y1), left + min(columns - 1, int(x1)),
                         top + rows - 1 - int(y0), black)
        canvas.frame(left - 1, top - 1, left + columns, top + rows, black)

    # Scale bar of 50 um
    bar = round(50.0 / pitch)
    base = top + rows + 14
    canvas.fill(margin, base, margin + bar, base + 3, black)
    canvas.text(margin + bar + 8, base - 4, "50 UM", 12.0)

    # Colour legend, one block per step with the full step last
    legend_left = margin + bar + 80
    block = (width - legend_left - margin - 250) // (STEPS + 1)
    legend_width = block * (STEPS + 1)
    legend_top = base + 22
    for step in range(STEPS + 1):
        x0 = legend_left + step * block
        canvas.fill(x0, legend_top, x0 + block, legend_top + 14, share_index(canvas, step / STEPS))
    canvas.frame(legend_left - 1, legend_top - 1, legend_left + legend_width, legend_top + 14, black)
    for percent in (0, 25, 50, 75, 100):
        tick = legend_left + block * percent * STEPS // 100
        label = f"{percent}%"
        canvas.fill(tick, legend_top + 14, tick + 1, legend_top + 19, black)
        canvas.text(tick - canvas.text_width(label, 12.0) // 2, legend_top + 22, label, 12.0)
    canvas.text(legend_left, legend_top - 20, "TRACKS IN USE PER GCELL, WORST LAYER", 12.0)
    swatch_left = legend_left + legend_width + 30
    for offset, (rgb, label) in enumerate(((CLOSED, "MACRO, NO FREE TRACK"), (OVERFLOW, "OVER CAPACITY"))):
        swatch_top = legend_top + offset * 24
        canvas.fill(swatch_left, swatch_top, swatch_left + 14, swatch_top + 14, canvas.colour(rgb))
        canvas.frame(swatch_left - 1, swatch_top - 1, swatch_left + 14, swatch_top + 14, black)
        canvas.text(swatch_left + 22, swatch_top + 1, label, 12.0)

    canvas.write_png(path, source)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the GCell usage of a global route into a PNG.")
    parser.add_argument("export_file")
    parser.add_argument("png_file")
    parser.add_argument("--summary", help="text file for the figures, also printed")
    parser.add_argument("--title", default=None)
    args = parser.parse_args()

    export = read_export(args.export_file)
    units = export["units"]
    die = export["die"]
    x_centres = cell_centres(export["grid_x"], die[2], units)
    y_centres = cell_centres(export["grid_y"], die[3], units)
    owner = macro_map(export, x_centres, y_centres)
    floorplan = Floorplan(export)
    pitch = x_centres[1] - x_centres[0]
    window = max(1, round(WINDOW_UM / pitch))

    by_direction = {"HORIZONTAL": [], "VERTICAL": []}
    lines = [f"{export['design']}: global route of {len(x_centres)} by {len(y_centres)} GCells of {pitch:.2f} um",
             "usage is the share of a layer's tracks in a GCell taken by wires, adjustments and obstructions,",
             "figures cover GCells outside macros and GCells over a macro with a free track on the layer"]
    for layer in export["layers"]:
        if layer["direction"] not in by_direction:
            fail(f"{layer['name']} has direction {layer['direction']}")
        shares = layer_shares(layer, owner)
        by_direction[layer["direction"]].append((layer["name"], shares))
        lines += figures(layer["name"], shares, x_centres, y_centres, floorplan, window)

    panels = []
    for direction, layers in by_direction.items():
        if not layers:
            fail(f"no {direction.lower()} layer in the export")
        names = " ".join(name for name, _ in layers)
        worst = worst_of([shares for _, shares in layers])
        lines += figures(direction.lower(), worst, x_centres, y_centres, floorplan, window)
        panels.append((f"{direction} {names}", worst))
    lines.append(floorplan.describe())

    title = args.title or f"{export['design']} global route"
    draw(export, panels, title, args.png_file, args.export_file)

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
