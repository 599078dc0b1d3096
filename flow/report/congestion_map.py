#!/usr/bin/env python3
"""Global-route congestion map: nets per gcell over the tracks per gcell, from a route guide file."""
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_layers(tech_lef, layers):
    pitch = {}
    direction = {}
    name = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif name in layers and len(words) >= 2 and words[0] == "PITCH":
                pitch[name] = float(words[1])
            elif name in layers and len(words) >= 2 and words[0] == "DIRECTION":
                direction[name] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    missing = [layer for layer in layers if layer not in pitch or layer not in direction]
    if missing:
        sys.exit(f"congestion_map: no pitch or direction in {tech_lef} for {' '.join(missing)}")
    return pitch, direction


def read_die(def_file, dbu):
    area = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as design:
        for line in design:
            match = area.match(line)
            if match:
                x1, y1, x2, y2 = (int(value) for value in match.groups())
                return (x2 - x1) / dbu, (y2 - y1) / dbu
    sys.exit(f"congestion_map: no DIEAREA in {def_file}")


def read_guides(path, layers, gcell):
    demand = {layer: defaultdict(int) for layer in layers}
    rect = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    cells = set()
    nets = 0
    with open(path) as guides:
        for line in guides:
            line = line.strip()
            if line == "(":
                cells = set()
            elif line == ")":
                for layer, x, y in cells:
                    demand[layer][(x, y)] += 1
                nets += 1
            else:
                match = rect.match(line)
                if not match:
                    continue
                x1, y1, x2, y2 = (int(value) for value in match.groups()[:4])
                layer = match.group(5)
                if layer not in demand:
                    continue
                for x in range(x1 // gcell, (x2 - 1) // gcell + 1):
                    for y in range(y1 // gcell, (y2 - 1) // gcell + 1):
                        cells.add((layer, x, y))
    if nets == 0:
        sys.exit(f"congestion_map: no net in {path}")
    return demand, nets


def colour(ratio):
    # white below a quarter of the tracks, then yellow, orange and red at full use
    stops = [(0.25, (255, 255, 255)), (0.5, (255, 230, 120)), (0.75, (255, 150, 40)), (1.0, (200, 0, 0))]
    if ratio <= stops[0][0]:
        return stops[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return (120, 0, 120)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("png_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the same die")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell side, um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    args = parser.parse_args()

    pitch, direction = read_layers(args.tech_lef, args.layers)
    die = read_die(args.def_file, args.dbu)
    gcell = int(round(args.gcell * args.dbu))
    demand, nets = read_guides(args.guides, args.layers, gcell)
    columns = int(die[0] / args.gcell) + 1
    rows = int(die[1] / args.gcell) + 1

    # Each direction's nets over its tracks in the gcell; the map shows the fuller direction.
    capacity = defaultdict(float)
    for layer in args.layers:
        capacity[direction[layer]] += args.gcell / pitch[layer]
    ratio = [[0.0] * columns for _ in range(rows)]
    counts = {"over 75%": 0, "over 100%": 0}
    for y in range(rows):
        for x in range(columns):
            use = defaultdict(int)
            for layer in args.layers:
                use[direction[layer]] += demand[layer].get((x, y), 0)
            ratio[y][x] = max(use[d] / capacity[d] for d in capacity)
            counts["over 75%"] += ratio[y][x] > 0.75
            counts["over 100%"] += ratio[y][x] > 1.0

    pixels = []
    for y in reversed(range(rows)):
        row = []
        for x in range(columns):
            row.extend(colour(ratio[y][x]) * args.scale)
        pixels.extend([row] * args.scale)
    write_png(args.png_file, columns * args.scale, rows * args.scale, pixels)
    peak = max(max(row) for row in ratio)
    print(f"congestion_map: {nets} nets, {columns} x {rows} gcells of {args.gcell} um, "
          f"peak {peak:.2f} of the tracks, {counts['over 75%']} gcells over 75%, {counts['over 100%']} over 100%")


if __name__ == "__main__":
    main()
