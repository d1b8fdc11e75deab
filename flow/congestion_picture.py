#!/usr/bin/env python3
"""Draws a routing heat map (gcell, usage in percent) as a PNG, with the macros outlined from the DEF. Usage up to
50% is blue, 100% yellow and over 110% red."""

import argparse
import re
import struct
import zlib


def colour(percent):
    stops = [(0, (40, 60, 160)), (50, (60, 150, 220)), (80, (80, 190, 90)), (100, (240, 220, 40)),
             (110, (220, 40, 30))]
    if percent >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if percent <= high:
            share = (percent - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[0][1]


def macros(def_path):
    """Die size and the boxes of placed blocks, in um, from the DEF and the macro LEF sizes given."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    return units, die, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--macro", action="append", default=[], metavar="NAME:W:H", help="macro master and size")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    args = parser.parse_args()

    units, die, text = macros(args.def_file)
    width = int(die[2] * args.scale)
    height = int(die[3] * args.scale)
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    cells = 0
    with open(args.heatmap) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, value = (float(v) for v in line.split(","))
            rgb = colour(value)
            for row in range(int(y0 * args.scale), min(height, int(y1 * args.scale))):
                line_pixels = pixels[height - 1 - row]
                for col in range(int(x0 * args.scale), min(width, int(x1 * args.scale))):
                    line_pixels[col] = rgb
            cells += 1
    if not cells:
        raise SystemExit(f"congestion_picture: no gcell in {args.heatmap}")

    sizes = {}
    for entry in args.macro:
        name, w, h = entry.split(":")
        sizes[name] = (float(w), float(h))
    outlined = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        master = match.group(2)
        if master not in sizes:
            continue
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        w, h = sizes[master]
        left, right = int(x * args.scale), min(width - 1, int((x + w) * args.scale))
        bottom, top = int(y * args.scale), min(height - 1, int((y + h) * args.scale))
        for col in range(left, right + 1):
            pixels[height - 1 - bottom][col] = pixels[height - 1 - top][col] = (0, 0, 0)
        for row in range(bottom, top + 1):
            pixels[height - 1 - row][left] = pixels[height - 1 - row][right] = (0, 0, 0)
        outlined += 1

    raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(args.output, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"wrote {args.output}: {cells} gcells, {outlined} macros outlined")


if __name__ == "__main__":
    main()
