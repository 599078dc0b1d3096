#!/usr/bin/env python3
"""Write the present hop_delay and release 1.1's under their own names."""
import argparse
import importlib.util
import json
import re
import sys
from pathlib import Path

LOCKSTEP = Path(__file__).resolve().parent.parent / "lockstep" / "generate.py"
spec = importlib.util.spec_from_file_location("lockstep_generate", LOCKSTEP)
lockstep = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lockstep)
Refused = lockstep.Refused

NEW = "new_"
REFERENCE = "r11_"
UNIT = "hop_delay"
MULTIPLIER = "booth_mul"
PACKAGE = "deq_pkg"


# SPOILED INPUT
# Mutant 31 of the deq_port sign-off run: in the divider's full adder 0 of column 17 at tree
# level 4, the y input of 'x ^ y' is stuck at 0. Only the 17 x 14 instance is touched.
HALF_SUM = re.compile(r"^([ \t]*assign\s+half_sum\s*=\s*x\s*\^\s*)y(\s*;)", re.M)
DIVIDER = re.compile(r"\.A_WIDTH\s*\(\s*17\s*\)\s*,\s*\.B_WIDTH\s*\(\s*14\s*\)\s*,\s*\.STAGES\s*\(\s*1\s*\)")
STUCK = "((A_WIDTH == 17 && B_WIDTH == 14 && level == 4 && column == 17 && adder == 0) ? 1'b0 : y)"


def spoil_half_sum(texts, unit_path, multiplier_path):
    if len(DIVIDER.findall(texts[unit_path])) != 1:
        raise Refused(f"{unit_path}: the divider's parameters (.A_WIDTH (17), .B_WIDTH (14), .STAGES (1)) "
                      "not found exactly once")
    anchor = HALF_SUM.findall(texts[multiplier_path])
    if len(anchor) != 1:
        raise Refused(f"{multiplier_path}: anchor 'assign half_sum = x ^ y;' found {len(anchor)} times, 1 expected")
    texts[multiplier_path] = HALF_SUM.sub(lambda match: f"{match.group(1)}{STUCK}{match.group(2)}",
                                          texts[multiplier_path])


SPOILS = {"half-sum": spoil_half_sum}


def ports(text, path, prefix):
    found, _ = lockstep.header(lockstep.tokens(text, path), prefix + UNIT, path)
    return [(direction, " ".join(kind.split()), name) for direction, kind, name in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--reference", default="ref/rel11")
    parser.add_argument("--spoil", choices=sorted(SPOILS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    written, port_lists = [], {}
    for prefix, paths in ((NEW, [Path(name) for name in design["files"]]),
                          (REFERENCE, lockstep.reference_files(Path(args.reference)))):
        trees = lockstep.load(paths)
        names = lockstep.declared(trees)
        for name, kind in ((UNIT, "module"), (MULTIPLIER, "module"), (PACKAGE, "package")):
            if names.get(name, ("",))[0] != kind:
                raise Refused(f"{kind} {name} is not declared in the {prefix[:-1]} RTL")
        texts = {path: lockstep.rename(path, stream, names, prefix) for path, stream in trees.items()}
        unit_path = lockstep.unit_file(trees, prefix + UNIT)
        if prefix == NEW and args.spoil:
            SPOILS[args.spoil](texts, unit_path, lockstep.unit_file(trees, prefix + MULTIPLIER))
        port_lists[prefix] = ports(texts[unit_path], unit_path, prefix)
        directory = out / prefix[:-1]
        directory.mkdir(parents=True, exist_ok=True)
        for path, text in texts.items():
            target = directory / Path(path).name
            target.write_text(text)
            written.append(target)

    # PORTS
    if port_lists[NEW] != port_lists[REFERENCE]:
        raise Refused(f"{UNIT} ports differ from release 1.1's: {port_lists[NEW]} against {port_lists[REFERENCE]}")

    (out / "files.txt").write_text("".join(f"{path}\n" for path in written))
    print(f"hop: {len(written)} RTL files in {out}" + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""))


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        sys.exit(f"HOP FAIL: {error}")
