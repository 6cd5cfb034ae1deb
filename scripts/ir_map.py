#!/usr/bin/env python3
# ============================================================================
# ir_map.py : PNG map of a rail's static IR drop from a sign-off run
# ============================================================================
#
# Reads NET.voltage.csv and NET.log of a sign-off run's ir/ folder (the
# voltage at every cell's supply terminal, and the supply voltage), bins the
# drop into squares of --bin um, keeps the worst drop in each square, and
# writes an 8-bit PNG: dark blue for no drop through green and yellow to red
# at the scale's top, which is the rail's worst drop unless --scale-mv sets
# it; squares without a terminal are white. Prints the scale and the worst
# drop, so that a caption can state them.
#
#   python3 scripts/ir_map.py build/signoff/srs_top/ir VDD doc/images/ir_srs_top_VDD.png

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def supply_voltage(log_path):
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"Supply voltage\s*:\s*([-0-9.eE+]+)\s*V", line)
            if match:
                return float(match.group(1))
    raise SystemExit(f"ir_map: no supply voltage in {log_path}")


def read_drops(csv_path, supply):
    xs, ys, drops = [], [], []
    with open(csv_path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                raise SystemExit(f"ir_map: no column '{field}' in {csv_path}")
        for row in reader:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(supply - float(row["Voltage"])) * 1000.0)
    if not drops:
        raise SystemExit(f"ir_map: no terminals in {csv_path}")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(fraction):
    """Dark blue, cyan, green, yellow, red for 0 to 1."""
    stops = np.array([[0.0, 0x1d, 0x2f, 0x8c], [0.25, 0x1f, 0x9e, 0xc9], [0.5, 0x3a, 0xb0, 0x4a],
                      [0.75, 0xf2, 0xc9, 0x1f], [1.0, 0xd7, 0x26, 0x1e]])
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = [np.interp(fraction, stops[:, 0], stops[:, i]) for i in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0] if __doc__ else None)
    parser.add_argument("ir_folder")
    parser.add_argument("net")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=1.0, help="square size in um")
    parser.add_argument("--scale-mv", type=float, default=None, help="drop at the top of the scale")
    args = parser.parse_args()

    supply = supply_voltage(f"{args.ir_folder}/{args.net}.log")
    xs, ys, drops = read_drops(f"{args.ir_folder}/{args.net}.voltage.csv", supply)
    scale = args.scale_mv if args.scale_mv else float(drops.max())
    if scale <= 0:
        raise SystemExit("ir_map: the scale must be above 0 mV")

    columns = int(np.ceil((xs.max() - xs.min()) / args.bin)) + 1
    rows = int(np.ceil((ys.max() - ys.min()) / args.bin)) + 1
    worst = np.full((rows, columns), -1.0)
    col = ((xs - xs.min()) / args.bin).astype(int)
    row = ((ys.max() - ys) / args.bin).astype(int)
    np.maximum.at(worst, (row, col), drops)

    pixels = colour(worst / scale)
    pixels[worst < 0] = 255
    write_png(args.png, pixels)
    print(f"ir_map: {args.net} {len(drops)} terminals, worst drop {drops.max():.2f} mV "
          f"with the rail at {supply * 1000:.0f} mV, scale 0 to {scale:.2f} mV, "
          f"{columns} x {rows} squares of {args.bin:g} um")


if __name__ == "__main__":
    sys.exit(main())
