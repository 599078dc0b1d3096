#!/usr/bin/env python3

import argparse
import re
import sys

RECT = r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)"
LAYER_RECTS = r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)"


def rects_of(text):
    return [tuple(map(float, rect)) for rect in re.findall(RECT, text)]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def subtract(rect, holes):
    pieces = [rect]
    for hole in holes:
        left = []
        for x0, y0, x1, y1 in pieces:
            if not overlap((x0, y0, x1, y1), hole):
                left.append((x0, y0, x1, y1))
                continue
            hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
            if y0 < hy0:
                left.append((x0, y0, x1, hy0))
            if hy1 < y1:
                left.append((x0, hy1, x1, y1))
            if x0 < hx0:
                left.append((x0, hy0, hx0, hy1))
            if hx1 < x1:
                left.append((hx1, hy0, x1, hy1))
        pieces = left
    return pieces


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--gap", type=float, default=0.4, help="clearance beside a pin, um")
parser.add_argument("--def", dest="def_file", required=True, help="placed top, for the partition instances")
parser.add_argument("--block-lef", action="append", required=True, help="abstract of a partition the top places")
args = parser.parse_args()

text = open(args.lef).read()
size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size:
    sys.exit(f"{args.lef}: no SIZE")
width, height = map(float, size.groups())

# SIGNAL PINS
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE SIGNAL" not in body:
        continue
    for layer, rect_text in re.findall(LAYER_RECTS, body):
        for x0, y0, x1, y1 in rects_of(rect_text):
            if x0 > 0 and y0 > 0 and x1 < width and y1 < height:
                sys.exit(f"{args.lef}: pin {name} on {layer} does not reach the edge of the block")
            pins.setdefault(layer, []).append((x0, y0, x1, y1))

# OPENINGS
# Each pin is cleared on three sides, and its opening runs out to the block's edge.
openings = {}
for layer, layer_pins in pins.items():
    for x0, y0, x1, y1 in layer_pins:
        opening = [x0 - args.gap, y0 - args.gap, x1 + args.gap, y1 + args.gap]
        if x0 <= 0:
            opening[0] = 0
        if y0 <= 0:
            opening[1] = 0
        if x1 >= width:
            opening[2] = width
        if y1 >= height:
            opening[3] = height
        openings.setdefault(layer, []).append(tuple(opening))

# OBSTRUCTIONS
obs_match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obs_match:
    sys.exit(f"{args.lef}: no OBS section")
obstruction = {}
obs_lines = []
for layer, rect_text in re.findall(LAYER_RECTS, obs_match.group(1)):
    cut = []
    for rect in rects_of(rect_text):
        cut += subtract(rect, openings.get(layer, []))
    obstruction[layer] = cut
    obs_lines.append(f"    LAYER {layer} ;")
    obs_lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in cut]

for layer, layer_pins in pins.items():
    for pin in layer_pins:
        if any(overlap(pin, rect) for rect in obstruction.get(layer, [])):
            sys.exit(f"{args.lef}: a {layer} pin at {pin} still lies under the obstruction")

# PARTITION OBSTRUCTIONS
# Every rectangle that a partition's abstract blocks, placed as in the top, must lie under the
# top's own obstruction on the same layer.
block_obs = {}
for block_lef in args.block_lef:
    block_text = open(block_lef).read()
    for macro, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1", block_text, re.S):
        block_size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", body)
        block_match = re.search(r"\n  OBS\n(.*?)\n  END", body, re.S)
        if not block_size or not block_match:
            sys.exit(f"{block_lef}: {macro} has no SIZE or no OBS")
        layers = [(layer, rects_of(rect_text)) for layer, rect_text in re.findall(LAYER_RECTS, block_match.group(1))]
        block_obs[macro] = (tuple(map(float, block_size.groups())), layers)

def_text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", def_text).group(1))
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", def_text, re.S).group(1)
placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components)
named = re.findall(r"- \S+ (\S+)", components)
uncovered = 0
instances = 0
for instance, master, x, y, orient in placed:
    if master not in block_obs:
        continue
    instances += 1
    if orient not in ("N", "FN", "FS", "S"):
        sys.exit(f"{args.def_file}: {instance} has orientation {orient}")
    (block_width, block_height), layers = block_obs[master]
    left, bottom = int(x) / units, int(y) / units
    for layer, rects in layers:
        for x0, y0, x1, y1 in rects:
            if orient in ("FN", "S"):
                x0, x1 = block_width - x1, block_width - x0
            if orient in ("FS", "S"):
                y0, y1 = block_height - y1, block_height - y0
            placed_rect = (left + x0, bottom + y0, left + x1, bottom + y1)
            if subtract(placed_rect, obstruction.get(layer, [])):
                print(f"{instance}: {layer} {placed_rect} is not blocked in {args.lef}")
                uncovered += 1
expected = sum(1 for master in named if master in block_obs)
if instances == 0 or instances != expected:
    sys.exit(f"{args.def_file}: {instances} of {expected} instances of {' '.join(block_obs)} placed")
if uncovered:
    sys.exit(f"{args.lef}: {uncovered} partition obstructions left open")

text = text[:obs_match.start(1)] + "\n".join(obs_lines) + text[obs_match.end(1):]
open(args.lef, "w").write(text)
count = sum(len(layer_pins) for layer_pins in pins.values())
print(f"{args.lef}: {count} pins opened with {args.gap} um clearance; "
      f"the obstructions of {instances} partitions are covered")
