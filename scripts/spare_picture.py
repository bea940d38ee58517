#!/usr/bin/env python3
"""Picture of the spare clusters over a layout DEF, as a PNG."""

import argparse
import re
import math
import struct
import sys
import zlib
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
MACRO_SIZE = re.compile(r"^MACRO\s+(\S+)|^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = MACRO_SIZE.match(line)
                if not match:
                    continue
                if match.group(1):
                    name = match.group(1)
                elif name:
                    sizes[name] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spare-report", required=True)
    parser.add_argument("--reach", type=float, default=20.0)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units = None
    die = None
    cells = []
    with open(args.def_file) as def_file:
        inside = False
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells.append((name, master, float(x), float(y)))
    if units is None or die is None or not cells:
        sys.exit(f"spare_picture: FAIL: no units, die or placed cells in {args.def_file}")

    clusters = defaultdict(list)
    kinds = {}
    with open(args.spare_report) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:6] != ["cluster", "kind", "cell", "master", "x_um", "y_um"]:
            sys.exit(f"spare_picture: FAIL: unexpected header in {args.spare_report}")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            clusters[fields[0]].append(fields[2])
            kinds[fields[0]] = fields[1]
    if not clusters:
        sys.exit(f"spare_picture: FAIL: no spares in {args.spare_report}")

    scale = args.scale
    height = die[1] / units * scale
    width = die[0] / units * scale

    def point(x, y):
        return x / units * scale, height - y / units * scale

    spare_names = {cell for members in clusters.values() for cell in members}
    columns = int(round(width))
    lines = int(round(height))
    pixels = bytearray(b"\x2a" * (columns * lines * 3))

    def plot(px, py, colour):
        px, py = int(px), int(py)
        if 0 <= px < columns and 0 <= py < lines:
            pixels[(py * columns + px) * 3:(py * columns + px) * 3 + 3] = colour

    where = {}
    macros = []
    for name, master, x, y in cells:
        size = sizes.get(master)
        if size is None:
            sys.exit(f"spare_picture: FAIL: no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            macros.append((x, y, size))
        elif name in spare_names:
            where[name] = (x + size[0] * units / 2, y + size[1] * units / 2)
        else:
            plot(*point(x, y), b"\x9a\x9a\x9a")
    for x, y, size in macros:
        x0, y1 = point(x, y)
        x1, y0 = point(x + size[0] * units, y + size[1] * units)
        for py in range(int(y0), int(y1)):
            for px in range(int(x0), int(x1)):
                plot(px, py, b"\x3b\x6e\xa8")
    missing = sorted(spare_names - set(where))
    if missing:
        sys.exit(f"spare_picture: FAIL: {len(missing)} reported spares not in the DEF, such as {missing[0]}")

    # each cluster as a dot at its centre and a ring at its reach
    for cluster, members in sorted(clusters.items()):
        xs = [where[cell][0] for cell in members]
        ys = [where[cell][1] for cell in members]
        cx, cy = point((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        colour = b"\xff\xd0\x00" if kinds[cluster].startswith("control") else b"\xff\x30\x30"
        radius = args.reach * scale
        steps = int(2 * 3.14159 * radius)
        for step in range(steps):
            angle = 2 * 3.14159 * step / steps
            plot(cx + radius * math.cos(angle), cy + radius * math.sin(angle), colour)
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                if dx * dx + dy * dy <= 16:
                    plot(cx + dx, cy + dy, colour)

    raw = b"".join(b"\x00" + bytes(pixels[row * columns * 3:(row + 1) * columns * 3]) for row in range(lines))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"spare_picture: {len(clusters)} clusters, {len(spare_names)} cells, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
