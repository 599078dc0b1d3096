#!/usr/bin/env python3
"""Placed standard cells and their area by unit, from a final DEF and the cell LEFs."""
import argparse
import re
import sys
from collections import defaultdict


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="instance names of the units")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells = defaultdict(int)
    area = defaultdict(float)
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    inside = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master not in sizes:
                sys.exit(f"unit_cells_placed: no LEF size for {master}")
            if re.match(r"sg13g2_(fill|decap)_", master):
                continue
            if not master.startswith("sg13g2_"):
                unit = "macros"
            else:
                unit = next((u for u in args.units if name.startswith(u + "/") or name.startswith(u + ".")), "level")
            cells[unit] += 1
            area[unit] += sizes[master]
    print(f"{'unit':<24} {'cells':>8} {'area um2':>12}")
    for unit in args.units + ["level", "macros"]:
        print(f"{unit:<24} {cells[unit]:>8} {area[unit]:>12.0f}")
    standard = [u for u in args.units + ["level"]]
    print(f"{'standard cells':<24} {sum(cells[u] for u in standard):>8} {sum(area[u] for u in standard):>12.0f}")


if __name__ == "__main__":
    main()
