#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "cells"))
from check_cells import Unreadable, read_verilog  # noqa: E402

BUFFERS = re.compile(r"^sg13g2_(buf|tiehi|tielo)")
FLOPS = re.compile(r"^sg13g2_s?df")
WRAPPERS = {"deq_sram_2p", "deq_reset_sync", "deq_sync", "deq_clock_gate", "deq_port"}


def cell_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        pieces = re.split(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", Path(path).read_text())
        for name, body in zip(pieces[1::2], pieces[2::2]):
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            if area:
                areas[name] = float(area[1])
    return areas


def main():
    parser = argparse.ArgumentParser(description="Cells and area of each unit under the top of a synthesized netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        instances = read_verilog(args.netlist)
    except (Unreadable, OSError) as error:
        print(f"unit_cells: {error}", file=sys.stderr)
        return 2
    areas = cell_areas(args.liberty)
    children = collections.defaultdict(list)
    for module, name, cell in instances:
        children[module].append((name, cell))
    if args.top not in children:
        print(f"unit_cells: {args.top} is not in {args.netlist}", file=sys.stderr)
        return 2

    def count(cell, counts):
        if cell in children:
            for _, inner in children[cell]:
                count(inner, counts)
            return counts
        kind = "macros" if not cell.startswith("sg13g2_") else "buffers" if BUFFERS.match(cell) else \
            "flops" if FLOPS.match(cell) else "clock_gates" if "lgcp" in cell else "logic"
        counts[kind] += 1
        counts["area"] += areas.get(cell, 0.0)
        return counts

    rows = []
    own = collections.Counter()
    for name, cell in children[args.top]:
        if cell in children:
            rows.append((name, re.sub(r"\$.*", "", cell), count(cell, collections.Counter())))
        else:
            count(cell, own)
    groups = collections.OrderedDict()
    for name, module, counts in rows:
        label = f"{module} (shared wrapper)" if module in WRAPPERS else f"{name.lstrip(chr(92))} ({module})"
        groups.setdefault(label, collections.Counter()).update(counts)
    groups[f"{args.top} own cells"] = own

    kinds = ("logic", "flops", "clock_gates", "buffers", "macros")
    print(f"{'unit':<36} {'logic':>7} {'flops':>7} {'gates':>6} {'buf/tie':>8} {'macros':>6} {'cells':>7} {'area um2':>11}")
    total = collections.Counter()
    for label, counts in groups.items():
        cells = sum(counts[kind] for kind in kinds[:4])
        total.update(counts)
        print(f"{label:<36} {counts['logic']:>7} {counts['flops']:>7} {counts['clock_gates']:>6} {counts['buffers']:>8} "
              f"{counts['macros']:>6} {cells:>7} {counts['area']:>11.0f}")
    cells = sum(total[kind] for kind in kinds[:4])
    print(f"{'total':<36} {total['logic']:>7} {total['flops']:>7} {total['clock_gates']:>6} {total['buffers']:>8} "
          f"{total['macros']:>6} {cells:>7} {total['area']:>11.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
