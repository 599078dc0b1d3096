#!/usr/bin/env python3
"""Write the present pi_servo and release 1.1's under their own names, with the package each one imports."""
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
UNIT = "pi_servo"
PACKAGE = "deq_pkg"


# MUTANTS
# The two control mutants of the release draw that no locked bench caught, applied to the new copy only.
def replace_once(pattern, replacement, anchor):
    def mutate(text, path):
        found = list(re.finditer(pattern, text, re.M))
        if len(found) != 1:
            raise Refused(f"{path}: anchor '{anchor}' found {len(found)} times")
        return text[:found[0].start()] + replacement + text[found[0].end():]
    return mutate


MUTANTS = {
    "restart": replace_once(r"^[ \t]*assign\s+restart\s*=\s*ready\s*&&\s*!ready_q\s*;",
                            "  assign restart = 1'b0;", "assign restart = ready && !ready_q;"),
    "offset-update": replace_once(r"^[ \t]*if\s*\(ready\s*&&\s*integrated_q\)\s*begin",
                                  "      if (1'b1) begin", "if (ready && integrated_q) begin"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--reference", default="ref/rel11")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    order_files, port_lists = [], {}
    for prefix, paths in ((NEW, [Path(name) for name in design["files"]]),
                          (REFERENCE, lockstep.reference_files(Path(args.reference)))):
        wanted = [path for path in paths if path.name in (f"{PACKAGE}.sv", f"{UNIT}.sv")]
        wanted.sort(key=lambda path: path.name != f"{PACKAGE}.sv")
        trees = lockstep.load(wanted)
        names = lockstep.declared(trees)
        if names.get(UNIT, ("",))[0] != "module" or names.get(PACKAGE, ("",))[0] != "package":
            raise Refused(f"module {UNIT} or package {PACKAGE} is not declared in the {prefix[:-1]} RTL")
        texts = {path: lockstep.rename(path, stream, names, prefix) for path, stream in trees.items()}
        unit_file = lockstep.unit_file(trees, prefix + UNIT)
        if prefix == NEW and args.mutant:
            texts[unit_file] = MUTANTS[args.mutant](texts[unit_file], unit_file)
        port_lists[prefix] = [(direction, " ".join(kind.split()), name) for direction, kind, name
                              in lockstep.header(lockstep.tokens(texts[unit_file], unit_file), prefix + UNIT,
                                                 unit_file)[0]]
        directory = out / prefix[:-1]
        directory.mkdir(parents=True, exist_ok=True)
        for path, text in texts.items():
            target = directory / Path(path).name
            target.write_text(text)
            order_files.append(target)

    # PORTS
    if port_lists[NEW] != port_lists[REFERENCE]:
        raise Refused(f"{UNIT} ports differ from release 1.1's: {port_lists[NEW]} against {port_lists[REFERENCE]}")

    (out / "files.txt").write_text("".join(f"{path}\n" for path in order_files))
    print(f"servo: {len(order_files)} RTL files in {out}"
          + (f", new pi_servo with mutant {args.mutant}" if args.mutant else ""))


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        sys.exit(f"SERVO FAIL: {error}")
