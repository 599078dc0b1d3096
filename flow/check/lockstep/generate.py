#!/usr/bin/env python3
"""Write the lockstep of the present RTL and release 1.1's RTL under one deq_top."""
import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

NEW = "new_"
REFERENCE = "r11_"
TOP = "deq_top"
PARTITION = "deq_port"

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<space>\s+)
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<escaped>\\\S+)
  | (?P<system>\$[A-Za-z_]\w*)
  | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<scope>::)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

REFUSED_KEYWORDS = {"interface", "program", "class", "checker", "primitive", "config", "bind", "library"}
REFUSED_SYSTEM = {"$root", "$unit"}


class Refused(Exception):
    pass


def tokens(text, path):
    out = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        out.append([kind, value, line])
        line += value.count("\n")
        if kind == "string" and value.count('"') < 2:
            raise Refused(f"{path}:{line}: unterminated string")
    if "".join(token[1] for token in out) != text:
        raise Refused(f"{path}: the lexer lost text")
    return out


def code(stream):
    return [index for index, token in enumerate(stream) if token[0] not in ("comment", "space")]


# DECLARED NAMES
def declared(files):
    names = {}
    for path, stream in files.items():
        positions = code(stream)
        for order, index in enumerate(positions):
            kind, value, line = stream[index]
            if kind == "directive":
                raise Refused(f"{path}:{line}: compiler directive {value} is not expected in the RTL")
            if kind == "escaped":
                raise Refused(f"{path}:{line}: escaped identifier {value} is not expected in the RTL")
            if kind == "system" and value in REFUSED_SYSTEM:
                raise Refused(f"{path}:{line}: {value} is not expected in the RTL")
            if kind == "name" and value in REFUSED_KEYWORDS:
                raise Refused(f"{path}:{line}: '{value}' is not expected in the RTL")
            if kind == "name" and value in ("module", "package", "macromodule"):
                following = stream[positions[order + 1]]
                if following[0] != "name":
                    raise Refused(f"{path}:{line}: {value} without a plain name")
                if following[1] in names:
                    raise Refused(f"{path}:{line}: {following[1]} is declared twice")
                names[following[1]] = (value, path)
    return names


# RENAMING
def rename(path, stream, names, prefix):
    positions = code(stream)
    for order, index in enumerate(positions):
        kind, value, line = stream[index]
        if kind != "name":
            continue
        if value.startswith(prefix) and value[len(prefix):] in names:
            raise Refused(f"{path}:{line}: {value} would clash with a renamed design unit")
        if value not in names:
            continue
        before = [stream[positions[k]][1] for k in range(max(order - 2, 0), order)]
        after = [stream[positions[k]] for k in range(order + 1, min(order + 3, len(positions)))]
        declaration = before[-1:] in (["module"], ["package"], ["macromodule"])
        end_label = len(before) == 2 and before[1] == ":" and before[0] in ("endmodule", "endpackage")
        package_use = bool(after) and after[0][1] == "::"
        instance = bool(after) and (after[0][1] == "#" or (after[0][0] == "name" and len(after) > 1
                                                           and after[1][1] in ("(", "[")))
        kind_of_unit = names[value][0]
        if kind_of_unit == "package" and not (declaration or end_label or package_use):
            raise Refused(f"{path}:{line}: package {value} used where a package reference was not expected")
        if kind_of_unit != "package" and not (declaration or end_label or instance):
            raise Refused(f"{path}:{line}: module name {value} used where no declaration or instance was expected")
        stream[index][1] = prefix + value
    return "".join(token[1] for token in stream)


# PORTS
def header(stream, module, path):
    positions = code(stream)
    values = [stream[index][1] for index in positions]
    for order in range(len(values) - 1):
        if values[order] == "module" and values[order + 1] == module:
            break
    else:
        raise Refused(f"{path}: no module {module}")
    cursor = order + 2
    while values[cursor] == "import":
        cursor = values.index(";", cursor) + 1
    if values[cursor] == "#":
        raise Refused(f"{path}: {module} has parameters, which the lockstep does not expect")
    if values[cursor] != "(":
        raise Refused(f"{path}: {module} has no ANSI port list")
    depth = 0
    items, current = [], []
    for cursor in range(cursor, len(values)):
        value = values[cursor]
        if value in ("(", "[", "{"):
            depth += 1
            if depth == 1:
                continue
        elif value in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                items.append(current)
                break
        if depth == 1 and value == ",":
            items.append(current)
            current = []
        else:
            current.append(value)
    ports = []
    direction, kind = None, None
    for item in items:
        if not item:
            raise Refused(f"{path}: empty port in {module}")
        if item[0] in ("input", "output", "inout"):
            direction = item[0]
            kind = " ".join(item[1:-1])
        elif len(item) != 1 or direction is None:
            raise Refused(f"{path}: port '{' '.join(item)}' of {module} not understood")
        name = item[-1]
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise Refused(f"{path}: port '{' '.join(item)}' of {module} not understood")
        ports.append((direction, kind, name))
    return ports, cursor


def instances(stream, parent, child, path):
    positions = code(stream)
    values = [stream[index][1] for index in positions]
    start = values.index("module")
    while values[start + 1] != parent:
        start = values.index("module", start + 1)
    found = []
    depth = 0
    for order in range(start, values.index("endmodule", start)):
        value = values[order]
        if value in ("begin", "generate"):
            depth += 1
        elif value in ("end", "endgenerate"):
            depth -= 1
        elif value == child:
            if depth:
                raise Refused(f"{path}: {child} is placed inside a block, so its instance path is not fixed")
            if values[order + 1] == "#":
                raise Refused(f"{path}: {child} is placed with parameters, which the lockstep does not expect")
            found.append(values[order + 1])
    return found


def unit_file(trees, unit):
    hits = [path for path, stream in trees.items()
            if any(stream[i][1] == unit and stream[j][1] == "module"
                   for j, i in zip(code(stream), code(stream)[1:]))]
    if len(hits) != 1:
        raise Refused(f"module {unit} found in {len(hits)} files")
    return hits[0]


# SPOILED INPUTS
def spoil_tap(text, path):
    declaration = re.findall(r"^[ \t]*logic\s+((?:\[[^\]\n]+\]\s*)+)tap_i\s*;", text, re.M)
    if len(declaration) != 1:
        raise Refused(f"{path}: anchor 'logic [..] tap_i;' found {len(declaration)} times, 1 expected")
    instance = re.findall(rf"^[ \t]*{NEW}farrow\s+u_\w+\s*\(.*?\);", text, re.M | re.S)
    if len(instance) != 1:
        raise Refused(f"{path}: anchor '{NEW}farrow u_... ( ... );' found {len(instance)} times, 1 expected")
    connection = re.findall(r"\.tap_i\s*\(\s*tap_i\s*\)", instance[0])
    if len(connection) != 1:
        raise Refused(f"{path}: anchor '.tap_i (tap_i)' found {len(connection)} times in the farrow instance")
    late = (f"  logic {declaration[0].strip()} tap_i_late;\n"
            "  logic [$bits(tap_i[0])-1:0] tap_i_first_q;\n"
            "  always_ff @(posedge clk_core) tap_i_first_q <= tap_i[0];\n"
            "  always_comb begin\n"
            "    tap_i_late = tap_i;\n"
            "    tap_i_late[0] = tap_i_first_q;\n"
            "  end\n\n")
    spoiled = instance[0].replace(connection[0], ".tap_i (tap_i_late)")
    return text.replace(instance[0], late + spoiled)


def spoil_bus(text, path):
    instance = re.findall(rf"^[ \t]*{NEW}bus_pipe\s+u_\w+\s*\(.*?\);", text, re.M | re.S)
    if len(instance) != 1:
        raise Refused(f"{path}: anchor '{NEW}bus_pipe u_... ( ... );' found {len(instance)} times, 1 expected")
    connection = re.findall(r"\.bus_out_data\s*\(\s*bus_out_data\s*\)", instance[0])
    if len(connection) != 1:
        raise Refused(f"{path}: anchor '.bus_out_data (bus_out_data)' found {len(connection)} times")
    flip = ("  logic [$bits(bus_out_data)-1:0] bus_out_data_raw;\n"
            "  assign bus_out_data = bus_out_data_raw ^ $bits(bus_out_data)'(bus_out_valid);\n\n")
    spoiled = instance[0].replace(connection[0], ".bus_out_data (bus_out_data_raw)")
    return text.replace(instance[0], flip + spoiled)


SPOILS = {"tap": (PARTITION, spoil_tap), "bus": (TOP, spoil_bus)}


# WRAPPER
def wrapper(top_ports, partition_outputs, port_instances, clocks, resets, package):
    inputs = [port for port in top_ports if port[0] == "input"]
    outputs = [port for port in top_ports if port[0] == "output"]
    lines = ["// Present RTL and release 1.1's RTL in lockstep, behind deq_top's pins.",
             f"module {TOP}"]
    if package:
        lines.append(f"  import {package}::*;")
    lines.append("(")
    lines.append(",\n".join("  " + " ".join(filter(None, port)) for port in top_ports))
    lines += [");", "", "  // PRESENT RTL"]
    lines.append(f"  {NEW}{TOP} u_new (")
    lines.append(",\n".join(f"    .{name} ({name})" for _, _, name in top_ports))
    lines += ["  );", "", "  // RELEASE 1.1"]
    for _, kind, name in outputs:
        lines.append("  " + " ".join(filter(None, (kind or "logic", REFERENCE + name))) + ";")
    lines.append("")
    lines.append(f"  {REFERENCE}{TOP} u_r11 (")
    lines.append(",\n".join([f"    .{name} ({name})" for _, _, name in inputs]
                            + [f"    .{name} ({REFERENCE}{name})" for _, _, name in outputs]))
    lines += ["  );", ""]

    pairs = [(name, name, f"{REFERENCE}{name}") for _, _, name in outputs]
    for instance in port_instances:
        for _, _, name in partition_outputs:
            pairs.append((f"{instance}.{name}", f"u_new.{instance}.{name}", f"u_r11.{instance}.{name}"))

    lines += ["  // WIDTHS", "  initial begin"]
    for label, new, reference in pairs:
        lines.append(f"    if ($bits({new}) != $bits({reference})) "
                     f"$fatal(1, \"LOCKSTEP FAIL {label} is %0d bits wide, %0d in release 1.1\", "
                     f"$bits({new}), $bits({reference}));")
    lines += ["  end", ""]

    lines += ["  // RESETS",
              "  // Nothing is judged before every reset pin has been low at a rising edge of every clock. A",
              "  // synchronizer output that starts at 0 gives its registers no falling edge, so only that",
              "  // edge is sure to have reset them.",
              "  bit lockstep_armed = 1'b0;",
              "  realtime lockstep_armed_at = 0;"]
    low = "~{" + ", ".join(reversed(resets)) + "}"
    for clock in clocks:
        lines += [f"  bit [{len(resets) - 1}:0] lockstep_reset_{clock} = '0;",
                  f"  always @(posedge {clock}) lockstep_reset_{clock} <= lockstep_reset_{clock} | {low};"]
    seen = " && ".join(f"(&lockstep_reset_{clock})" for clock in clocks)
    lines.append("")

    lines += ["  // COMPARISON", "  task automatic lockstep_compare(input string clock, inout longint edges);",
              "    if (!lockstep_armed) begin",
              f"      if (!({seen})) return;",
              "      lockstep_armed = 1'b1;",
              "      lockstep_armed_at = $realtime;",
              "    end",
              "    edges++;"]
    new_all = ", ".join(new for _, new, _ in pairs)
    reference_all = ", ".join(reference for _, _, reference in pairs)
    lines.append(f"    if ({{{new_all}}} !== {{{reference_all}}}) begin")
    for label, new, reference in pairs:
        lines.append(f"      if ({new} !== {reference}) $display(\"LOCKSTEP FAIL %s at %0.3f ns (%s): new %h, "
                     f"release 1.1 %h\", \"{label}\", $realtime, clock, {new}, {reference});")
    lines += ["      $fatal(1, \"LOCKSTEP FAIL: the outputs differ from release 1.1's\");",
              "    end",
              "  endtask", ""]

    for clock in clocks:
        lines += [f"  longint lockstep_edges_{clock} = 0;",
                  f"  always @(posedge {clock}) lockstep_compare(\"posedge {clock}\", lockstep_edges_{clock});",
                  f"  always @(negedge {clock}) lockstep_compare(\"negedge {clock}\", lockstep_edges_{clock});"]
    counts = ", ".join(f"{clock} %0d" for clock in clocks)
    arguments = ", ".join(f"lockstep_edges_{clock}" for clock in clocks)
    lines += ["",
              f"  final $display(\"LOCKSTEP END %0d signals compared from %0.3f ns, edges {counts}\", "
              f"{len(pairs)}, lockstep_armed_at, {arguments});",
              "", "endmodule", ""]
    return "\n".join(lines)


# MENDS
# The reference is release 1.1 with the mends of ref/rel11_fixes.patch, applied here to copies
# under build/, hunk by hunk and only where every context and removed line matches exactly.
HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def parse_patch(path):
    files, current, hunk = {}, None, None
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("--- "):
            if not line.startswith("--- a/") or number == len(lines) or not lines[number].startswith("+++ b/"):
                raise Refused(f"{path}:{number}: file header not understood")
            name = line[6:].split("\t")[0]
            if lines[number][6:].split("\t")[0] != name or name in files:
                raise Refused(f"{path}:{number}: file header not understood")
            current, hunk = files.setdefault(name, []), None
        elif line.startswith("+++ "):
            continue
        elif line.startswith("@@"):
            match = HUNK.match(line)
            if current is None or not match:
                raise Refused(f"{path}:{number}: hunk header not understood")
            hunk = {"start": int(match.group(1)), "old": [], "new": [], "line": number}
            current.append(hunk)
        elif hunk is not None and line[:1] in (" ", "-", "+"):
            if line[0] in " -":
                hunk["old"].append(line[1:])
            if line[0] in " +":
                hunk["new"].append(line[1:])
        elif line.startswith("\\"):
            raise Refused(f"{path}:{number}: a file without a final newline is not expected")
        elif current is not None:
            raise Refused(f"{path}:{number}: line not understood: {line!r}")
    if not files:
        raise Refused(f"{path}: no file in the patch")
    return files


def mend(paths, patch, out):
    files = parse_patch(patch)
    by_name = {path.name: path for path in paths}
    mended = {}
    for name, hunks in files.items():
        if name not in by_name:
            raise Refused(f"{patch}: {name} is not a file of the reference")
        lines = by_name[name].read_text().split("\n")
        shift = 0
        for hunk in hunks:
            start = hunk["start"] - 1 + shift
            if lines[start:start + len(hunk["old"])] != hunk["old"]:
                raise Refused(f"{patch}:{hunk['line']}: hunk does not match {by_name[name]} at line {start + 1}")
            lines[start:start + len(hunk["old"])] = hunk["new"]
            shift += len(hunk["new"]) - len(hunk["old"])
        out.mkdir(parents=True, exist_ok=True)
        target = out / name
        scratch = out / f".{name}.{os.getpid()}"
        scratch.write_text("\n".join(lines))
        os.replace(scratch, target)
        mended[by_name[name]] = target
    return [mended.get(path, path) for path in paths]


# CHECKSUMS
def reference_files(root, fixes=None, out=Path("build/reference/rel11_mended")):
    fixes = fixes or root.parent / f"{root.name}_fixes.patch"
    if not fixes.is_file():
        raise Refused(f"{fixes}: missing")
    return mend(checked_files(root), fixes, out)


def checked_files(root):
    listing = root / "SHA256SUMS"
    if not listing.is_file():
        raise Refused(f"{listing}: missing")
    files = []
    for line in listing.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if not match:
            raise Refused(f"{listing}: line not understood: {line!r}")
        path = root / match.group(2)
        if not path.is_file():
            raise Refused(f"{path}: missing")
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        if digest != match.group(1):
            raise Refused(f"{path}: checksum {digest} differs from the listed {match.group(1)}")
        files.append(path)
    if not files:
        raise Refused(f"{listing}: empty")
    return files


def load(paths):
    trees = {}
    for path in paths:
        trees[path] = tokens(Path(path).read_text(), path)
    return trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--reference", default="ref/rel11")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spoil", choices=sorted(SPOILS))
    parser.add_argument("--fixes", type=Path, help="mends of the reference, ref/rel11_fixes.patch by default")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    out = Path(args.out)

    reference_paths = reference_files(Path(args.reference), args.fixes, out / "mended")
    written = {}
    tops = {}
    for prefix, paths in ((NEW, [Path(name) for name in design["files"]]), (REFERENCE, reference_paths)):
        trees = load(paths)
        names = declared(trees)
        for unit in (TOP, PARTITION):
            if names.get(unit, ("",))[0] != "module":
                raise Refused(f"module {unit} is not declared in the {prefix[:-1]} RTL")
        packages = [name for name, (kind, _) in names.items() if kind == "package"]
        top_file = unit_file(trees, TOP)
        partition_file = unit_file(trees, PARTITION)
        top_ports, _ = header([list(token) for token in trees[top_file]], TOP, top_file)
        partition_ports, _ = header([list(token) for token in trees[partition_file]], PARTITION, partition_file)
        port_instances = instances(trees[top_file], TOP, PARTITION, top_file)
        texts = {path: rename(path, stream, names, prefix) for path, stream in trees.items()}
        if prefix == NEW and args.spoil:
            unit, spoil = SPOILS[args.spoil]
            target = unit_file(trees, NEW + unit)
            texts[target] = spoil(texts[target], target)
        directory = out / prefix[:-1]
        directory.mkdir(parents=True, exist_ok=True)
        for path, text in texts.items():
            target = directory / Path(path).name
            if target in written.values():
                raise Refused(f"{path}: two files named {target.name}")
            target.write_text(text)
            written[(prefix, str(path))] = target
        tops[prefix] = (top_ports, partition_ports, port_instances, packages)

    new_top, new_partition, new_instances, new_packages = tops[NEW]
    reference_top, reference_partition, reference_instances, _ = tops[REFERENCE]
    if [(d, n) for d, _, n in new_top] != [(d, n) for d, _, n in reference_top]:
        raise Refused(f"{TOP}'s pins differ from release 1.1's")
    if [(d, " ".join(k.split()), n) for d, k, n in new_top] != [(d, " ".join(k.split()), n) for d, k, n in reference_top]:
        raise Refused(f"{TOP}'s pin types differ from release 1.1's")
    if [(d, n) for d, _, n in new_partition] != [(d, n) for d, _, n in reference_partition]:
        raise Refused(f"{PARTITION}'s pins differ from release 1.1's")
    if new_instances != reference_instances or len(new_instances) != 4:
        raise Refused(f"{PARTITION} instances {new_instances}, release 1.1 has {reference_instances}")
    for name in clocks + resets:
        if (("input", name) not in [(d, n) for d, _, n in new_top]):
            raise Refused(f"clock or reset {name} is no input of {TOP}")
    package = (NEW + "deq_pkg") if "deq_pkg" in new_packages else None

    text = wrapper(new_top, [port for port in new_partition if port[0] == "output"], new_instances,
                   clocks, resets, package)
    (out / "deq_top.sv").write_text(text)
    order = [written[(NEW, name)] for name in design["files"]]
    order += [written[(REFERENCE, str(path))] for path in reference_paths]
    order.append(out / "deq_top.sv")
    (out / "files.txt").write_text("".join(f"{path}\n" for path in order))
    print(f"lockstep: {len(order) - 1} RTL files and the lockstep deq_top in {out}"
          + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""))


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        print(f"LOCKSTEP FAIL generate: {error}", file=sys.stderr)
        sys.exit(1)
