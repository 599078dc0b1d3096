#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "check"))
from scan_shift import Unusable, read_flat, trace_chains, write_models  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Length, end, inversion and units of every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, nargs="+", type=Path)
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--macro-liberty", nargs="*", default=[], type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    try:
        write_models(args, args.work)
        module, drivers, loads = read_flat(args, args.work)
        chains, domains, plain = trace_chains(module, drivers, loads)
    except (Unusable, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    for chain in chains:
        owner, clock = chain["domain"]
        print(f"chain {chain['index']}: {chain['traced']} flops traced to {chain['end']}, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}, {owner or args.top} {clock}, "
              f"{chain['length']} scan flops in the domain")

    # Scan flops of each unit, by the first part of their names, below a partition copy's name too.
    units = Counter()
    for name, cell in module["cells"].items():
        if cell["type"].startswith("sg13g2_sdf"):
            parts = "/".join(cell["attributes"].get("hdlname", name).split()).replace("\\", "").split("/")
            depth = 2 if parts[0].startswith("u_port") else 1
            units["/".join(parts[:depth]) if len(parts) > depth else "/".join(parts[:depth - 1]) or "level"] += 1
    for unit, count in sorted(units.items()):
        print(f"unit {unit}: {count} scan flops")
    print(f"total: {len(chains)} chains, {sum(chain['traced'] for chain in chains)} flops traced, "
          f"{sum(domains.values())} scan flops, {len(plain)} flops without scan")


if __name__ == "__main__":
    main()
