#!/usr/bin/env python3
"""Cut each signal pin of the partition's abstract out of the obstruction on its layer."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--gap", type=float, default=0.4, help="clearance beside a pin, um")
args = parser.parse_args()

text = open(args.lef).read()

# SIGNAL PINS
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    if "USE SIGNAL" not in body:
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
        for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
            pins.setdefault(layer, []).append(tuple(map(float, rect)))

# OBSTRUCTIONS
obs_match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obs_match:
    sys.exit(f"{args.lef}: no OBS section")
obs_lines = []
cut = 0
for layer, rect_text in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", obs_match.group(1)):
    rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rect_text)]
    out = []
    for x0, y0, x1, y1 in rects:
        inside = [p for p in pins.get(layer, []) if p[0] >= x0 and p[2] <= x1 and p[1] >= y0 and p[3] <= y1]
        edge = [p for p in inside if p[1] == y0]
        if len(edge) != len(inside):
            sys.exit(f"{args.lef}: a {layer} pin lies inside the obstruction away from its lower edge")
        if not edge:
            out.append((x0, y0, x1, y1))
            continue
        strip_top = max(p[3] for p in edge) + args.gap
        out.append((x0, strip_top, x1, y1))
        left = x0
        for px0, _, px1, _ in sorted(edge):
            if px0 - args.gap > left:
                out.append((left, y0, px0 - args.gap, strip_top))
            left = px1 + args.gap
        if left < x1:
            out.append((left, y0, x1, strip_top))
        cut += len(edge)
    obs_lines.append(f"    LAYER {layer} ;")
    obs_lines += [f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in out]

text = text[:obs_match.start(1)] + "\n".join(obs_lines) + text[obs_match.end(1):]
open(args.lef, "w").write(text)
print(f"{args.lef}: {cut} pins cut out of the obstruction with {args.gap} um clearance")
