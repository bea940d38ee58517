#!/usr/bin/env python3
"""Picture of a metal-only ECO: its wires and used spares over the layout's cells, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

from spare_picture import read_sizes

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

CELL = b"\x8a\x8a\x8a"
SRAM = b"\x3b\x6e\xa8"
SPARE = b"\xc8\xa0\x30"
NEW_WIRE = b"\x30\xff\x50"
OLD_WIRE = b"\xff\x80\x20"
USED = b"\xff\x20\xff"


def read_layout(path, wanted):
    """Cells and the routed segments of the wanted nets."""
    units, die, cells, wires = None, None, [], {}
    section, net, text = None, None, []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x), float(y)))
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    text = []
                if net in wanted:
                    text.append(stripped)
                if stripped.endswith(";") and net in wanted:
                    wires[net] = segments(" ".join(text))
                    net = None
    if units is None or die is None or not cells:
        sys.exit(f"eco_picture: FAIL: no units, die or placed cells in {path}")
    return units, die, cells, wires


def segments(text):
    """Straight pieces of a net's routing, as pairs of points."""
    pieces = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        previous = None
        for x, y in POINT.findall(part):
            if previous is None:
                point = (float(x), float(y))
            else:
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                pieces.append((previous, point))
            previous = point
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True, help="the ECO's touched nets, one a line")
    parser.add_argument("--used", required=True, help="the ECO's used spares (a TSV with a column 'spare')")
    parser.add_argument("--new-prefix", default="eco_", help="names of the nets that the ECO made")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    with open(args.used) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "spare" not in header:
            sys.exit(f"eco_picture: FAIL: no column 'spare' in {args.used}")
        used = {line.rstrip("\n").split("\t")[header.index("spare")] for line in handle if line.strip()}
    if not touched or not used:
        sys.exit("eco_picture: FAIL: no touched net or no used spare")
    sizes = read_sizes(args.lef)
    units, die, cells, wires = read_layout(args.def_file, touched)
    missing = sorted(touched - set(wires))
    if missing:
        sys.exit(f"eco_picture: FAIL: {len(missing)} touched nets have no routing in the DEF, such as {missing[0]}")

    scale = args.scale
    columns = int(round(die[0] / units * scale))
    lines = int(round(die[1] / units * scale))
    pixels = bytearray(b"\x20" * (columns * lines * 3))

    def point(x, y):
        return x / units * scale, lines - y / units * scale

    def plot(px, py, colour):
        px, py = int(px), int(py)
        if 0 <= px < columns and 0 <= py < lines:
            pixels[(py * columns + px) * 3:(py * columns + px) * 3 + 3] = colour

    def box(x, y, size, colour, grow=0):
        x0, y1 = point(x, y)
        x1, y0 = point(x + size[0] * units, y + size[1] * units)
        for py in range(int(y0) - grow, int(y1) + 1 + grow):
            for px in range(int(x0) - grow, int(x1) + 1 + grow):
                plot(px, py, colour)

    found = set()
    for name, master, x, y in cells:
        size = sizes.get(master)
        if size is None:
            sys.exit(f"eco_picture: FAIL: no LEF size for {master}")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeram"):
            box(x, y, size, SRAM)
        elif name in used:
            found.add(name)
        elif name.startswith("spare_"):
            plot(*point(x, y), SPARE)
        else:
            plot(*point(x, y), CELL)
    if found != used:
        sys.exit(f"eco_picture: FAIL: used spares not in the DEF: {' '.join(sorted(used - found))}")

    # wires, two pixels wide, and the used spares on top
    for net, pieces in sorted(wires.items()):
        colour = NEW_WIRE if net.startswith(args.new_prefix) else OLD_WIRE
        for start, end in pieces:
            (x0, y0), (x1, y1) = point(*start), point(*end)
            steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0))))
            for step in range(steps + 1):
                px = x0 + (x1 - x0) * step / steps
                py = y0 + (y1 - y0) * step / steps
                for dx in (0, 1):
                    for dy in (0, 1):
                        plot(px + dx, py + dy, colour)
    for name, master, x, y in cells:
        if name in used:
            box(x, y, sizes[master], USED, grow=3)

    raw = b"".join(b"\x00" + bytes(pixels[row * columns * 3:(row + 1) * columns * 3]) for row in range(lines))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(args.out, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, lines, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    length = sum(((b[0] - a[0]) ** 2 + (b[1] - a[1]) ** 2) ** 0.5 for pieces in wires.values() for a, b in pieces)
    print(f"eco_picture: {len(wires)} nets, {length / units:.1f} um of wire, {len(used)} used spares, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
