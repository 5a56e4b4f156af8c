#!/usr/bin/env python3
"""Global-route congestion of a level: gcell edges over the adjusted capacity, binned, with a window."""

import argparse
import re
import struct
import sys
import zlib

NAME = "congestion_map"
ENTRY = re.compile(r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_entries(path):
    text = open(path).read()
    entries = []
    for kind, capacity, usage, _, x1, y1, x2, y2 in ENTRY.findall(text):
        entries.append((kind, int(usage) - int(capacity), (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2))
    if text.count("violation type:") != len(entries):
        fail(f"{path}: {text.count('violation type:') - len(entries)} entries not read")
    return entries


def read_macros(def_path, lef_sizes, patterns):
    macros = []
    units = 1000.0
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = COMPONENT.match(line)
        if found and any(re.fullmatch(p, found.group(2)) for p in patterns):
            name, master, x, y, orient = found.groups()
            width, height = lef_sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, float(x) / units, float(y) / units, width, height))
    return macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("--def", dest="def_path", help="DEF whose macros are outlined")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--macros", nargs="*", default=[r"RM_IHPSG13_.*"])
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), required=True)
    parser.add_argument("--area", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"), required=True,
                        help="part of the die that the picture shows")
    parser.add_argument("--bin", type=float, default=10.0, help="bin of the table, um")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--png")
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    entries = read_entries(options.report)
    wx1, wy1, wx2, wy2 = options.window
    inside = [e for e in entries if wx1 <= e[2] <= wx2 and wy1 <= e[3] <= wy2]
    print(f"{NAME}: {options.label} whole level: {len(entries)} gcell edges over the adjusted capacity by "
          f"{sum(e[1] for e in entries)} tracks")
    print(f"{NAME}: {options.label} window x {wx1:g} to {wx2:g}, y {wy1:g} to {wy2:g} um: {len(inside)} gcell edges "
          f"over by {sum(e[1] for e in inside)} tracks "
          f"({sum(1 for e in inside if e[0] == 'Horizontal')} horizontal, {sum(1 for e in inside if e[0] == 'Vertical')} vertical)")

    # rows of the window from the top, in bins
    columns = int((wx2 - wx1) // options.bin) + 1
    rows = int((wy2 - wy1) // options.bin) + 1
    grid = [[0] * columns for _ in range(rows)]
    for _, over, x, y in inside:
        grid[min(rows - 1, int((y - wy1) // options.bin))][min(columns - 1, int((x - wx1) // options.bin))] += over
    print(f"{NAME}: tracks over capacity in {options.bin:g} um bins, x from {wx1:g} rightwards, y from {wy2:g} downwards")
    for row in reversed(range(rows)):
        print(f"{NAME}:   y {wy1 + row * options.bin:7.1f} " + " ".join(f"{value:3d}" for value in grid[row]))

    if options.png:
        ax1, ay1, ax2, ay2 = options.area
        width = int((ax2 - ax1) * options.scale)
        height = int((ay2 - ay1) * options.scale)
        pixels = bytearray(b"\xff" * (width * height * 3))

        def paint(x1, y1, x2, y2, colour, outline=False):
            px1 = max(0, int((x1 - ax1) * options.scale))
            px2 = min(width - 1, int((x2 - ax1) * options.scale))
            py1 = max(0, int((ay2 - y2) * options.scale))
            py2 = min(height - 1, int((ay2 - y1) * options.scale))
            for py in range(py1, py2 + 1):
                for px in range(px1, px2 + 1):
                    if outline and px1 < px < px2 and py1 < py < py2:
                        continue
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

        for _, over, x, y in entries:
            level = max(0.0, min(1.0, over / 8.0))
            colour = (255, int(220 * (1 - level)), int(120 * (1 - level)))
            paint(x - 3.6, y - 3.6, x + 3.6, y + 3.6, colour)
        if options.def_path:
            for _, x, y, w, h in read_macros(options.def_path, lef_sizes(options.lef), options.macros):
                paint(x, y, x + w, y + h, (40, 40, 160), outline=True)
        paint(wx1, wy1, wx2, wy2, (0, 0, 0), outline=True)
        write_png(options.png, width, height, pixels)
        print(f"{NAME}: picture {options.png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
