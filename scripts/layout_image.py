#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG picture of a placed DEF with KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Colour and match on the cell name, the uppermost first
KINDS = [
    ("pin", 0x000000, None),
    ("clock_gate", 0xd9412b, re.compile(r"^ICG")),
    ("flop", 0x3a7d44, re.compile(r"^(SDFH|DFF)")),
    ("buffer", 0x3f6fb5, re.compile(r"^(BUF|INV|HB)")),
    ("tap", 0x505050, re.compile(r"^TAPCELL")),
    ("macro", 0x6b4fa0, None),
    ("logic", 0xc4ccd8, None),
    ("die", 0x202020, None),
]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((master, int(x), int(y), orient))
            elif section == "PINS":
                if PIN_START.match(line):
                    pin = {"rect": None, "at": None}
                    pins.append(pin)
                if pin is None:
                    continue
                layer = PIN_LAYER.search(line)
                if layer and pin["rect"] is None:
                    pin["rect"] = [int(value) for value in layer.groups()[1:]]
                placed = PIN_PLACED.search(line)
                if placed:
                    pin["at"] = (int(placed.group(1)), int(placed.group(2)))
    if die is None:
        sys.exit(f"layout_image: no DIEAREA in {path}")
    return units, die, components, pins


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF with its LEFs into a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    units, die, components, pins = read_def(args.def_file)
    if not components:
        sys.exit(f"layout_image: no placed component in {args.def_file}")

    # Boxes by kind in a scratch layout
    picture = db.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.create_cell("picture")
    layers = {kind: picture.layer(index + 1, 0, kind) for index, (kind, _, _) in enumerate(KINDS)}
    missing = set()
    for master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if width > 5 * units and height > 5 * units else "logic"
        for candidate, _, pattern in KINDS:
            if pattern is not None and pattern.match(master):
                kind = candidate
                break
        canvas.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))
    if missing:
        sys.exit(f"layout_image: no LEF size for {', '.join(sorted(missing))}")
    mark = round(0.4 * units)
    for pin in pins:
        if pin["rect"] and pin["at"]:
            x, y = pin["at"]
            canvas.shapes(layers["pin"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    canvas.shapes(layers["die"]).insert(db.Box(*die))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()
    view.max_hier()
    colours = {kind: colour for kind, colour, _ in KINDS}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        kind = properties.source_name.split(" ")[0].split("@")[0]
        colour = colours.get(kind, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if kind == "die" else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()

    box = canvas.dbbox()
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png_file, args.width, height)


if __name__ == "__main__":
    main()
