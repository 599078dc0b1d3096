#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import sys
from pathlib import Path

import klayout.db

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCK_GATES = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
SRAM_NAME = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The platform's list less sg13g2_slgcp_1, which the design's clock gates use, and sg13g2_sighold, which is removed.
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_dfrbp_2"]


class KitError(Exception):
    pass


def read_patterns(path):
    patterns = [line.strip() for line in path.read_text().splitlines()]
    return [pattern for pattern in patterns if pattern and not pattern.startswith("#")]


def off_list(names, patterns):
    return {name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}


# LIBERTY

def liberty_cells(text):
    """(name, start, end) of each cell group at library level, skipping strings and comments."""
    depth, index, opened, found = 0, 0, [], []
    header = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
    while index < len(text):
        char = text[index]
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        if char == '"':
            index = text.index('"', index + 1) + 1
            continue
        if char == "\\" and text.startswith("\\\n", index):
            index += 2
            continue
        if depth == 1 and char == "c":
            match = header.match(text, index)
            if match and not re.match(r"\w", text[index - 1]):
                opened.append((match[1], index))
                depth += 1
                index = match.end()
                continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 1 and opened:
                name, start = opened.pop()
                found.append((name, start, index + 1))
            if depth < 0:
                raise KitError("unbalanced braces in Liberty")
        index += 1
    if depth != 0:
        raise KitError("unbalanced braces in Liberty")
    return found


def strip_liberty(source, target, removed):
    text = source.read_text()
    cells = liberty_cells(text)
    if not cells:
        raise KitError(f"{source}: no cell groups found")
    pieces, last = [], 0
    for name, start, end in cells:
        if name in removed:
            line_start = text.rfind("\n", 0, start) + 1
            pieces.append(text[last:line_start])
            last = end + 1 if text[end:end + 1] == "\n" else end
    pieces.append(text[last:])
    target.write_text("".join(pieces))
    return [name for name, _, _ in cells]


def audit_liberty(path):
    """Structural check of the copy: no latch or tristate output outside the clock gates."""
    text = path.read_text()
    faults = []
    for name, start, end in liberty_cells(text):
        body = text[start:end]
        if name not in CLOCK_GATES and re.search(r"\blatch\s*\(", body):
            faults.append(f"{name} has a latch")
        if re.search(r"\bthree_state\s*:", body):
            faults.append(f"{name} has a tristate output")
    return faults


# LEF, CDL, VERILOG

LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n\n?", re.M | re.S)
CDL_SUBCKT = re.compile(r"(?:^\*+\n(?:^\*[^\n]*\n)*\n)?^\.SUBCKT\s+(\S+)[^\n]*\n.*?^\.ENDS[^\n]*\n\n?", re.M | re.S | re.I)
VERILOG_MODULE = re.compile(r"(?:^//\s*type:[^\n]*\n)?(?:^`timescale[^\n]*\n)?^`celldefine\s*\n^module\s+(\w+).*?^endmodule\s*\n^`endcelldefine[^\n]*\n\n?",
                            re.M | re.S)


def strip_blocks(source, target, pattern, removed):
    text = source.read_text()
    names = [match[1] for match in pattern.finditer(text)]
    if not names:
        raise KitError(f"{source}: no cells found")
    target.write_text(pattern.sub(lambda match: "" if match[1] in removed else match[0], text))
    return names


def blocks_in(path, pattern):
    return {match[1] for match in pattern.finditer(path.read_text())}


# GDS

def strip_gds(source, target, removed):
    layout = klayout.db.Layout()
    layout.read(str(source))
    names = [cell.name for cell in layout.each_cell()]
    for name in sorted(removed & set(names)):
        layout.prune_cell(layout.cell(name).cell_index(), -1)
    layout.write(str(target))
    return names


def gds_cells(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    return {cell.name for cell in layout.each_cell()}


# MAKE FRAGMENT

def write_make_fragment(out):
    lib = out / "lib"
    lines = [
        f"KIT_DIR := {out}",
        f"export TECH_LEF = {out}/lef/sg13g2_tech.lef",
        f"export SC_LEF = {out}/lef/sg13g2_stdcell.lef",
        f"export SLOW_LIB_FILES = {lib}/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"export TYP_LIB_FILES = {lib}/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"export FAST_LIB_FILES = {lib}/sg13g2_stdcell_fast_1p32V_m40C.lib",
        "export LIB_FILES = $(TYP_LIB_FILES)",
        f"export GDS_FILES = {out}/gds/sg13g2_stdcell.gds",
        f"export CDL_FILE = {out}/cdl/sg13g2_stdcell.cdl",
        f"KIT_DONT_USE_CELLS := {' '.join(DONT_USE)}",
        "",
        "# The SRAM ships no Liberty at -40 C, so its -55 C view stands for the fast corner.",
        f"KIT_SRAM_LEF := {SRAM}/lef/{SRAM_NAME}.lef",
        f"KIT_SRAM_GDS := {SRAM}/gds/{SRAM_NAME}.gds",
        f"KIT_SRAM_SLOW_LIB := {SRAM}/lib/{SRAM_NAME}_slow_1p08V_125C.lib",
        f"KIT_SRAM_TYP_LIB := {SRAM}/lib/{SRAM_NAME}_typ_1p20V_25C.lib",
        f"KIT_SRAM_FAST_LIB := {SRAM}/lib/{SRAM_NAME}_fast_1p32V_m55C.lib",
        "",
    ]
    (out / "kit.mk").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Copy the kit's cell views without the cells outside the approved list.")
    parser.add_argument("--out", default="build/kit", type=Path)
    parser.add_argument("--list", default=HERE / "offlist.txt", type=Path)
    args = parser.parse_args()
    out = args.out.resolve()
    patterns = read_patterns(args.list)

    for folder in ("lib", "lef", "gds", "cdl", "verilog"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # REMOVED SET
    kit_cells = [name for name, _, _ in liberty_cells((PLATFORM / "lib" / f"sg13g2_stdcell_{CORNERS[1]}.lib").read_text())]
    unmatched = [pattern for pattern in patterns if not fnmatch.filter(kit_cells, pattern)]
    if unmatched:
        raise KitError(f"patterns that match no cell of the kit: {' '.join(unmatched)}")
    removed = off_list(kit_cells, patterns)
    if removed & CLOCK_GATES:
        raise KitError(f"the list removes a clock gate: {' '.join(sorted(removed & CLOCK_GATES))}")

    # COPIES
    seen = {}
    for corner in CORNERS:
        name = f"sg13g2_stdcell_{corner}.lib"
        seen[f"lib/{name}"] = strip_liberty(PLATFORM / "lib" / name, out / "lib" / name, removed)
    shutil.copyfile(PLATFORM / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")
    seen["lef/sg13g2_stdcell.lef"] = strip_blocks(PLATFORM / "lef" / "sg13g2_stdcell.lef", out / "lef" / "sg13g2_stdcell.lef",
                                                  LEF_MACRO, removed)
    seen["cdl/sg13g2_stdcell.cdl"] = strip_blocks(PLATFORM / "cdl" / "sg13g2_stdcell.cdl", out / "cdl" / "sg13g2_stdcell.cdl",
                                                  CDL_SUBCKT, removed)
    seen["verilog/sg13g2_stdcell.v"] = strip_blocks(PLATFORM / "verilog" / "sg13g2_stdcell.v", out / "verilog" / "sg13g2_stdcell.v",
                                                    VERILOG_MODULE, removed)
    seen["gds/sg13g2_stdcell.gds"] = strip_gds(PLATFORM / "gds" / "sg13g2_stdcell.gds", out / "gds" / "sg13g2_stdcell.gds", removed)

    # CHECK THE COPIES
    faults = []
    for view, names in seen.items():
        missing = removed - set(names)
        if missing:
            faults.append(f"{view}: the source lacks off-list cells {' '.join(sorted(missing))}, so its cell parser missed them")
    left = {f"lib/sg13g2_stdcell_{corner}.lib": {name for name, _, _ in liberty_cells((out / "lib" / f"sg13g2_stdcell_{corner}.lib").read_text())}
            for corner in CORNERS}
    left["lef/sg13g2_stdcell.lef"] = blocks_in(out / "lef" / "sg13g2_stdcell.lef", LEF_MACRO)
    left["cdl/sg13g2_stdcell.cdl"] = blocks_in(out / "cdl" / "sg13g2_stdcell.cdl", CDL_SUBCKT)
    left["verilog/sg13g2_stdcell.v"] = blocks_in(out / "verilog" / "sg13g2_stdcell.v", VERILOG_MODULE)
    left["gds/sg13g2_stdcell.gds"] = gds_cells(out / "gds" / "sg13g2_stdcell.gds")
    approved = set(kit_cells) - removed
    for view, names in left.items():
        if names & removed:
            faults.append(f"{view}: still holds {' '.join(sorted(names & removed))}")
        lost = approved - names
        if lost:
            faults.append(f"{view}: lost approved cells {' '.join(sorted(lost))}")
    for corner in CORNERS:
        faults += [f"lib/{corner}: {fault}" for fault in audit_liberty(out / "lib" / f"sg13g2_stdcell_{corner}.lib")]
    if faults:
        raise KitError("\n".join(faults))

    (out / "removed.txt").write_text("\n".join(sorted(removed)) + "\n")
    (out / "approved.txt").write_text("\n".join(sorted(approved)) + "\n")
    write_make_fragment(out)
    print(f"kit: {len(approved)} cells kept, {len(removed)} removed, views in {out}")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError, ValueError) as error:
        print(f"make_kit: {error}", file=sys.stderr)
        sys.exit(1)
