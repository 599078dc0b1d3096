#!/usr/bin/env python3
"""Write the present iq_unpack and release 1.1's under their own names, at one interpolation order."""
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
UNIT = "iq_unpack"
PACKAGE = "deq_pkg"
ORDER = re.compile(r"(parameter\s+int\s+INTERP_ORDER\s*=\s*)\d+(\s*;)")


# ORDER
def set_order(text, path, order):
    if len(ORDER.findall(text)) != 1:
        raise Refused(f"{path}: anchor 'parameter int INTERP_ORDER = N;' not found exactly once")
    return ORDER.sub(lambda match: f"{match.group(1)}{order}{match.group(2)}", text)


# SPOILED INPUTS
# The ring's write set is one set off where the wrap is hardest: at the top sum
# base + offset = 2 * SETS - 2 (ring-top), or at the top offset SETS - 1 from any base (ring-offset).
WRITE_SET = re.compile(r"^[ \t]*assign\s+write_set\s*=\s*(\(write_sum\s*>=\s*\(SET_W\+1\)'\(SETS\)\)\s*\?"
                       r"\s*SET_W'\(write_sum\s*-\s*\(SET_W\+1\)'\(SETS\)\)\s*:\s*SET_W'\(write_sum\))\s*;", re.M)


def spoil_ring(condition):
    def spoil(text, path):
        anchor = list(WRITE_SET.finditer(text))
        if len(anchor) != 1:
            raise Refused(f"{path}: anchor 'assign write_set = (write_sum >= ...) ? ... : ...;' found {len(anchor)} times")
        spoiled = (f"  assign write_set     = ({anchor[0].group(1)})\n"
                   f"                       + (({condition}) ? SET_W'(1) : SET_W'(0));")
        return text.replace(anchor[0].group(0), spoiled)
    return spoil


SPOILS = {"ring-top": spoil_ring("write_sum == (SET_W+1)'(2 * SETS - 2)"),
          "ring-offset": spoil_ring("stored[COUNT_W-1:2] == (COUNT_W-2)'(SETS - 1)")}


def ports(texts, trees, path, prefix):
    stream = lockstep.tokens(texts[path], path)
    found, _ = lockstep.header(stream, prefix + UNIT, path)
    return [(direction, " ".join(kind.split()), name) for direction, kind, name in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--reference", default="ref/rel11")
    parser.add_argument("--order", type=int, choices=(2, 3, 4), required=True)
    parser.add_argument("--spoil", choices=sorted(SPOILS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    order_files, port_lists = [], {}
    for prefix, paths in ((NEW, [Path(name) for name in design["files"]]),
                          (REFERENCE, lockstep.reference_files(Path(args.reference)))):
        trees = lockstep.load(paths)
        names = lockstep.declared(trees)
        if names.get(UNIT, ("",))[0] != "module" or names.get(PACKAGE, ("",))[0] != "package":
            raise Refused(f"module {UNIT} or package {PACKAGE} is not declared in the {prefix[:-1]} RTL")
        texts = {path: lockstep.rename(path, stream, names, prefix) for path, stream in trees.items()}
        package_file = next(path for path in texts if re.search(rf"\bpackage\s+{prefix}{PACKAGE}\b", texts[path]))
        texts[package_file] = set_order(texts[package_file], package_file, args.order)
        unit_file = lockstep.unit_file(trees, prefix + UNIT)
        if prefix == NEW and args.spoil:
            texts[unit_file] = SPOILS[args.spoil](texts[unit_file], unit_file)
        port_lists[prefix] = ports(texts, trees, unit_file, prefix)
        directory = out / prefix[:-1]
        directory.mkdir(parents=True, exist_ok=True)
        for path, text in texts.items():
            target = directory / Path(path).name
            target.write_text(text)
            order_files.append(target)

    # PORTS
    # The new form may add scan_en, and nothing else may differ.
    new_ports, reference_ports = port_lists[NEW], port_lists[REFERENCE]
    extra = [port for port in new_ports if port not in reference_ports]
    missing = [port for port in reference_ports if port not in new_ports]
    if missing or any(port != ("input", "logic", "scan_en") for port in extra):
        raise Refused(f"{UNIT} ports differ from release 1.1's: missing {missing}, extra {extra}")
    defines = ["+define+UNPACK_SCAN_EN"] if extra else []
    new_unit = next(path for path in order_files if path.parent.name == NEW[:-1] and path.name == f"{UNIT}.sv")
    if re.search(r"^[ \t]*logic\s+\[[^\]]+\]\s+base\s*;", new_unit.read_text(), re.M):
        defines.append("+define+UNPACK_RING_BASE")

    (out / "files.txt").write_text("".join(f"{path}\n" for path in order_files))
    (out / "defines.txt").write_text("".join(f"{define}\n" for define in defines))
    print(f"unpack: order {args.order}, {len(order_files)} RTL files in {out}"
          + (", new iq_unpack with scan_en" if extra else "")
          + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""))


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        sys.exit(f"UNPACK FAIL: {error}")
