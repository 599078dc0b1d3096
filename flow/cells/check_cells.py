#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0", "supply1", "tri",
                "integer", "defparam", "genvar"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER}(?:\s*\[\s*\d+\s*\])?)\s*\(.*\)\s*", re.S)

ODB_LISTING = """
read_db $::env(CHECK_CELLS_ODB)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  puts "INSTANCE [$inst getName] [[$inst getMaster] getName]"
  incr count
}
puts "COUNT $count"
"""


class Unreadable(Exception):
    pass


# READERS

def read_verilog(path):
    """(module, instance, cell) for every instance; any statement that is neither a declaration nor an instance stops the check."""
    text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*|^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"(?<![\\\w$])endmodule\b", ";endmodule;", text)
    found, module = [], None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "endmodule":
            module = None
        elif word == "module":
            module = statement.split(None, 2)[1].split("(")[0].lstrip("\\")
        elif module is None:
            raise Unreadable(f"{path}: statement outside a module: {statement[:60]!r}")
        elif word in DECLARATIONS:
            continue
        else:
            match = INSTANCE.fullmatch(statement)
            if not match:
                raise Unreadable(f"{path}: unparsed statement in {module}: {statement[:60]!r}")
            found.append((module, match[2], match[1].lstrip("\\")))
    if not found:
        raise Unreadable(f"{path}: no instance found")
    return found


def read_def(path):
    text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    found = []
    for entry in section[2].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component: {entry.strip()[:60]!r}")
        found.append(("", words[1], words[2]))
    if len(found) != int(section[1]):
        raise Unreadable(f"{path}: COMPONENTS says {section[1]}, found {len(found)}")
    return found


def read_odb(path):
    if not shutil.which("openroad"):
        raise Unreadable("openroad is not on PATH, so the database can't be read")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(ODB_LISTING)
        script.flush()
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                             env=os.environ | {"CHECK_CELLS_ODB": str(path)}, timeout=1800)
    found, count = [], None
    for line in run.stdout.splitlines():
        if line.startswith("INSTANCE "):
            name, cell = line[len("INSTANCE "):].rsplit(" ", 1)
            found.append(("", name, cell))
        elif line.startswith("COUNT "):
            count = int(line.split()[1])
    if run.returncode != 0 or count is None or count != len(found):
        raise Unreadable(f"{path}: openroad could not list the instances (exit {run.returncode}): {run.stderr.strip()[-300:]}")
    return found


def read_any(path):
    suffixes = "".join(path.suffixes[-2:]) if path.suffix == ".gz" else path.suffix
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    if suffixes in (".v", ".vg", ".v.gz"):
        return read_verilog(path)
    if suffixes in (".def", ".def.gz"):
        return read_def(path)
    if suffixes == ".odb":
        return read_odb(path)
    raise Unreadable(f"{path}: not a netlist (.v), DEF or database (.odb)")


# APPROVED LIST

def approved_cells(kit):
    lef = kit / "lef" / "sg13g2_stdcell.lef"
    if not lef.is_file():
        raise Unreadable(f"{lef} is missing: run 'make cells' first")
    names = set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    if not names:
        raise Unreadable(f"{lef} names no cell")
    return names


def read_patterns(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="List every instance of a kit cell that is not on the approved list.")
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--kit", default="build/kit", type=Path)
    parser.add_argument("--list", default=HERE / "offlist.txt", type=Path)
    args = parser.parse_args()

    try:
        approved = approved_cells(args.kit)
        patterns = read_patterns(args.list)
        offending, total = 0, 0
        for path in args.files:
            instances = read_any(path)
            total += len(instances)
            for module, name, cell in instances:
                barred = any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)
                if barred or cell.startswith("sg13g2_") and cell not in approved:
                    print(f"OFF LIST {path}: {module + '/' if module else ''}{name} ({cell})")
                    offending += 1
    except (Unreadable, OSError, UnicodeDecodeError, subprocess.TimeoutExpired) as error:
        print(f"check_cells: can't check: {error}", file=sys.stderr)
        return 2

    print(f"check_cells: {len(args.files)} file(s), {total} instances, {offending} off the approved list")
    return 1 if offending else 0


if __name__ == "__main__":
    sys.exit(main())
