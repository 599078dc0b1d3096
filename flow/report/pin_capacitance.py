#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def pin_capacitances(path):
    """Capacitance of every pin of the file's cell, in the file's capacitive unit."""
    text = open(path).read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    found = {}
    starts = [(match.start(), match.group(1).strip('"')) for match in re.finditer(r"\bpin\s*\(\s*([^)]+?)\s*\)\s*\{", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        # The pin's own attributes come before its first timing group.
        body = text[start:end].split("timing", 1)[0]
        value = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)\s*;", body)
        if value:
            found[name] = float(value.group(1))
    return found, (unit.group(1), unit.group(2)) if unit else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("patterns", nargs="+", help="pin name patterns, one range each")
    args = parser.parse_args()

    found, unit = pin_capacitances(args.lib)
    if not found:
        sys.exit(f"pin_capacitance: no pin capacitance in {args.lib}")
    print(f"unit {' '.join(unit) if unit else 'unknown'}")
    for pattern in args.patterns:
        values = {name: value for name, value in found.items()
                  if name == pattern or fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))}
        if not values:
            print(f"{pattern}: no pin")
            continue
        least = min(values, key=values.get)
        most = max(values, key=values.get)
        print(f"{pattern}: {len(values)} pins, {values[least]:.4f} ({least}) to {values[most]:.4f} ({most})")


if __name__ == "__main__":
    main()
