#!/usr/bin/env python3
"""Picture of the global router's congestion report over the macros of a DEF."""
import argparse
import re
import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed or placed top")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' SIZE")
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # LAYOUT
    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
            sizes[name] = (float(w), float(h))
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((float(x) / units, float(y) / units, float(x) / units + w, float(y) / units + h))
    if not macros:
        sys.exit("FAIL congestion map: no macro of the LEFs given in the DEF")

    # CONGESTION
    boxes = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       open(args.report).read())
    count = open(args.report).read().count("violation type:")
    if len(boxes) != count:
        sys.exit(f"FAIL congestion map: {count - len(boxes)} of {count} entries not read")

    scale = args.width / (die[2] - die[0])
    width, height = args.width, int(round((die[3] - die[1]) * scale))
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(x0, y0, x1, y1, colour):
        px0, px1 = int(x0 * scale), min(width, max(int(x0 * scale) + 1, int(x1 * scale)))
        py0, py1 = height - min(height, max(int(y0 * scale) + 1, int(y1 * scale))), height - int(y0 * scale)
        for py in range(max(0, py0), min(height, py1)):
            start = (py * width + px0) * 3
            pixels[start:start + (px1 - px0) * 3] = bytes(colour) * (px1 - px0)

    for x0, y0, x1, y1 in macros:
        fill(x0, y0, x1, y1, (90, 90, 110))
    grid = {}
    for value, x0, y0, x1, y1 in boxes:
        key = (float(x0), float(y0), float(x1), float(y1))
        grid[key] = grid.get(key, 0) + int(value)
    for (x0, y0, x1, y1), value in grid.items():
        level = min(1.0, value / 10.0)
        fill(x0, y0, x1, y1, (255, int(220 * (1 - level)), 0))
    write_png(args.png, width, height, pixels)
    print(f"congestion map: {len(grid)} gcells over the adjusted capacity by {sum(grid.values())} tracks, "
          f"{len(macros)} macros, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
