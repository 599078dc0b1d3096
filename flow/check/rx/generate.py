#!/usr/bin/env python3
"""Write the present rx_frontend and release 1.1's under their own names."""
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
UNIT = "rx_frontend"
UNITS = ("deq_pkg", "deq_clock_gate", "ebuf_write", UNIT)


# SPOILED INPUT
# Sign-off mutant 95 of deq_port: the select of the verify branch is stuck at 1 in the logic
# of position_q alone, so while searching the position takes the verify branch's value.
SEARCH = re.compile(r"^([ \t]*)end\s+else\s+if\s*\(\s*comma_any\s*\)\s*begin\s*\n"
                    r"[ \t]*verify_q\s*<=\s*1'b1\s*;\s*\n"
                    r"[ \t]*lane_q\s*<=\s*comma_lane\s*;\s*\n"
                    r"[ \t]*position_q\s*<=\s*'0\s*;\s*\n"
                    r"[ \t]*end\b", re.M)


def spoil_verify(text, path):
    anchor = list(SEARCH.finditer(text))
    if len(anchor) != 1:
        raise Refused(f"{path}: anchor of the searching branch 'end else if (comma_any) begin ...' "
                      f"found {len(anchor)} times")
    indent = anchor[0].group(1)
    spoiled = "\n".join([
        f"{indent}end else begin",
        f"{indent}  position_q <= (expected && hit) ? position_q + 13'd1 : comma_any ? 13'd0 : position_q + 13'd1;",
        f"{indent}  if (comma_any) begin",
        f"{indent}    verify_q <= 1'b1;",
        f"{indent}    lane_q   <= comma_lane;",
        f"{indent}  end",
        f"{indent}end"])
    return text.replace(anchor[0].group(0), spoiled)


SPOILS = {"verify-stuck": spoil_verify}


def ports(texts, trees, path, prefix):
    stream = lockstep.tokens(texts[path], path)
    found, _ = lockstep.header(stream, prefix + UNIT, path)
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
    order_files, port_lists = [], {}
    for prefix, paths in ((NEW, [Path(name) for name in design["files"]]),
                          (REFERENCE, lockstep.reference_files(Path(args.reference)))):
        trees = lockstep.load(paths)
        names = lockstep.declared(trees)
        for name in UNITS:
            if name not in names:
                raise Refused(f"{name} is not declared in the {prefix[:-1]} RTL")
        wanted = [names[name][1] for name in UNITS]
        texts = {path: lockstep.rename(path, trees[path], names, prefix) for path in wanted}
        unit_file = wanted[-1]
        if prefix == NEW and args.spoil:
            texts[unit_file] = SPOILS[args.spoil](texts[unit_file], unit_file)
        port_lists[prefix] = ports(texts, trees, unit_file, prefix)
        directory = out / prefix[:-1]
        directory.mkdir(parents=True, exist_ok=True)
        for path in wanted:
            target = directory / Path(path).name
            target.write_text(texts[path])
            order_files.append(target)

    # PORTS
    if port_lists[NEW] != port_lists[REFERENCE]:
        raise Refused(f"{UNIT} ports differ from release 1.1's: {port_lists[NEW]} against {port_lists[REFERENCE]}")

    (out / "files.txt").write_text("".join(f"{path}\n" for path in order_files))
    print(f"rx: {len(order_files)} RTL files in {out}" + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""))


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        sys.exit(f"RX FAIL: {error}")
