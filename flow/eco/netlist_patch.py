#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists onto a placed and routed database.

The registers whose next state differs between the start netlist and the new one are found by
proof (Yosys equiv_simple over one clock step, with asynchronous resets folded into the next
state). The fan-in cones of their changed pins are taken from the new netlist. Every gate of a
cone whose structure already exists in the start netlist, over the same registers and ports, and
whose driver is still in the database, is reused; the rest are copied as new cells. The result is
a Tcl file of edits for flow/eco/apply_patch.tcl and a JSON summary.
"""
import argparse
import json
import os
import re
import subprocess
import sys

sys.setrecursionlimit(200000)

# Synthesis buffers carry no function, and the flow removes them before placement.
BUFFER = re.compile(r"sg13g2_buf_\d+$")

# A new register takes the scan flop that the flow's scan replacement gives every register, and
# joins a scan chain beside its clock neighbour.
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}


def run_yosys(script, log):
    with open(log, "w") as out:
        done = subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if done.returncode != 0:
        sys.exit(f"netlist_patch: yosys failed, see {log}.full")


def liberty_kinds(paths):
    """Cell name to 'seq' or 'comb', and each cell's output pins."""
    kinds, outputs = {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, index = 1, start
            while depth and index < len(text):
                char = text[index]
                depth += (char == "{") - (char == "}")
                index += 1
            body = text[start:index]
            sequential = re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) or \
                "clock_gating_integrated_cell" in body or name.startswith("RM_")
            kinds[name] = "seq" if sequential else "comb"
            outputs[name] = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output', body))
    return kinds, outputs


def flatten(netlist, top, libs, blackbox, out):
    reads = " ".join(f"read_liberty -lib {lib};" for lib in libs)
    if blackbox:
        reads += f" read_verilog -lib {blackbox};"
    run_yosys(f"{reads} read_verilog {netlist}; hierarchy -top {top}; flatten -separator /; write_json {out}", out + ".log")
    return json.load(open(out))["modules"][top]


class Netlist:
    def __init__(self, module, kinds):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.kinds = kinds
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")

    def kind(self, cell):
        return self.kinds.get(self.cells[cell]["type"], "leaf")

    def inputs(self, cell):
        info = self.cells[cell]
        return sorted((pin, bits) for pin, bits in info["connections"].items()
                      if info.get("port_directions", {}).get(pin) == "input")


def register_names(net):
    return {name for name in net.cells if net.kind(name) == "seq" and net.cells[name]["type"].startswith("sg13g2_")}


def equiv_json(net, path, name):
    """The netlist with only leaf outputs, sink pins and ports named, for equiv_make."""
    netnames = {}
    cells = {}
    for index, (cell_name, cell) in enumerate(net.cells.items()):
        cells[f"$c{index}"] = cell
        if net.kind(cell_name) != "comb":
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction == "output":
                    netnames[f"q/{cell_name}/{pin}"] = {"bits": bits, "hide_name": 0, "attributes": {}}
                elif direction == "input" and net.kind(cell_name) == "leaf":
                    netnames[f"m/{cell_name}/{pin}"] = {"bits": bits, "hide_name": 0, "attributes": {}}
    for port, info in net.ports.items():
        netnames[port] = {"bits": info["bits"], "hide_name": 0, "attributes": {}}
    module = {"attributes": {}, "ports": net.ports, "cells": cells, "netnames": netnames}
    json.dump({"creator": "netlist_patch", "modules": {name: module}}, open(path, "w"))


def changed_points(old, new, libs, blackbox, work):
    equiv_json(old, f"{work}/gold.json", "gold")
    equiv_json(new, f"{work}/gate.json", "gate")
    # Cells whose function Liberty cannot give (the clock gates) stay black boxes.
    with open(f"{work}/gates.v", "w") as out:
        out.write("module sg13g2_slgcp_1(output GCLK, input GATE, input SCE, input CLK); endmodule\n"
                  "module sg13g2_lgcp_1(output GCLK, input GATE, input CLK); endmodule\n")
    reads = f"read_liberty -ignore_miss_func {libs[0]}; read_verilog -lib {work}/gates.v;" + \
        "".join(f" read_liberty -lib {lib};" for lib in libs[1:])
    if blackbox:
        reads += f" read_verilog -lib {blackbox};"
    script = (f"{reads} read_json {work}/gold.json; read_json {work}/gate.json; "
              "hierarchy -check; flatten gold gate; async2sync; opt_clean; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 1; "
              f"tee -o {work}/equiv_status.txt equiv_status")
    run_yosys(script, f"{work}/equiv.log")
    unproven = set()
    status = open(f"{work}/equiv_status.txt").read()
    if "Found" not in status:
        sys.exit("netlist_patch: equiv_status printed no summary")
    for match in re.finditer(r"Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", status):
        unproven.add(re.sub(r"_gold$", "", match.group(1)))
    return unproven, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox")
    parser.add_argument("--db-insts", required=True, help="instance and master names of the database, one pair a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    kinds, outputs = liberty_kinds(args.liberty)
    old = Netlist(flatten(args.old, args.top, args.liberty, args.blackbox, f"{args.out}/old.json"), kinds)
    new = Netlist(flatten(args.new, args.top, args.liberty, args.blackbox, f"{args.out}/new.json"), kinds)
    db = {}
    for line in open(args.db_insts):
        if line.strip():
            raw = line.split()[0]
            db[raw.replace("\\", "")] = raw

    old_registers, new_registers = register_names(old), register_names(new)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    if removed:
        sys.exit(f"netlist_patch: registers removed by the new netlist, which this stage does not handle: {removed[:10]}")

    unproven, status = changed_points(old, new, args.liberty, args.blackbox, args.out)
    # The outputs of black boxes (macros and partitions) are cut points, which equiv_simple leaves
    # unproven but still takes as equal in every other proof.
    changed = set()
    ports = []
    for point in unproven:
        if "/" not in point:
            ports.append(point)
            continue
        kind, rest = point.split("/", 1)
        cell, pin = rest.rsplit("/", 1)
        if cell in new.cells and new.kind(cell) == "seq":
            changed.add(cell)
    changed |= set(added)

    # STRUCTURAL MATCH
    # A gate of the new netlist is reused where the start netlist has the same structure over the
    # same leaves, and the gate that drives it there is still in the database.
    def canon(net, bit):
        """Signature as a nested key that both netlists can compare."""
        memo = net.__dict__.setdefault("canon_memo", {})
        if isinstance(bit, str):
            return ("const", bit)
        if bit in memo:
            return memo[bit]
        driver = net.driver.get(bit)
        if driver is None:
            key = ("undriven",)
        elif driver[0] == "port":
            key = driver
        elif net.kind(driver[1]) != "comb":
            key = ("leaf", driver[1], driver[2])
        elif BUFFER.match(net.cells[driver[1]]["type"]):
            key = canon(net, net.cells[driver[1]]["connections"]["A"][0])
        else:
            cell = net.cells[driver[1]]
            key = ("gate", cell["type"], driver[2],
                   tuple((pin, tuple(canon(net, b) for b in bits)) for pin, bits in net.inputs(driver[1])))
        if not isinstance(key, int):
            key = intern_key(key)
        memo[bit] = key
        return key

    keys = {}

    def intern_key(key):
        if key not in keys:
            keys[key] = len(keys)
        return keys[key]

    old_drivers = {}
    for bit, driver in old.driver.items():
        if driver[0] == "cell" and old.kind(driver[1]) == "comb":
            old_drivers.setdefault(canon(old, bit), (driver[1], driver[2]))

    edits = []
    made = {}
    counter = [0]
    new_cells = []
    new_nets = []

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    def realize(bit):
        """A reference to a database net that carries the new netlist's bit."""
        if isinstance(bit, str):
            raise SystemExit(f"netlist_patch: constant {bit} on a patched pin is not handled")
        key = canon(new, bit)
        if key in made:
            return made[key]
        driver = new.driver.get(bit)
        if driver is None:
            raise SystemExit(f"netlist_patch: undriven bit {bit} in the new netlist")
        if driver[0] == "port":
            ref = ("bterm", driver[1] if len([b for b in new.ports[driver[1]]["bits"]]) == 1 else f"{driver[1]}[{driver[2]}]")
            made[key] = ref
            return ref
        cell, pin = driver[1], driver[2]
        if new.kind(cell) != "comb":
            if cell in db:
                ref = ("iterm", db[cell], pin)
                made[key] = ref
                return ref
            if cell not in added:
                raise SystemExit(f"netlist_patch: leaf {cell} of the new netlist is not in the database")
            net_name = fresh("net")
            ref = ("net", net_name)
            made[key] = ref
            new_nets.append(net_name)
            info = new.cells[cell]
            edits.append(("inst", cell, SCAN_TWIN.get(info["type"], info["type"])))
            new_cells.append(cell)
            edits.append(("connect", cell, pin, ref))
            for in_pin, bits in new.inputs(cell):
                if in_pin == "CLK":
                    buddies = sorted(c for c in old_registers if c.rsplit("/", 1)[0] == cell.rsplit("/", 1)[0]
                                     and canon(old, old.cells[c]["connections"]["CLK"][0]) == canon(new, bits[0]))
                    if not buddies:
                        raise SystemExit(f"netlist_patch: no register shares the clock of {cell}")
                    edits.append(("clock", cell, in_pin, [db[b] for b in buddies if b in db]))
                else:
                    edits.append(("connect", cell, in_pin, realize(bits[0])))
            return ref
        if BUFFER.match(new.cells[cell]["type"]):
            ref = realize(new.cells[cell]["connections"]["A"][0])
            made[key] = ref
            return ref
        if key in old_drivers and old_drivers[key][0] in db:
            ref = ("iterm", db[old_drivers[key][0]], old_drivers[key][1])
            made[key] = ref
            return ref
        net_name = fresh("net")
        inst_name = fresh("cell")
        ref = ("net", net_name)
        made[key] = ref
        new_nets.append(net_name)
        new_cells.append(inst_name)
        info = new.cells[cell]
        edits.append(("inst", inst_name, info["type"]))
        edits.append(("connect", inst_name, pin, ref))
        for in_pin, bits in new.inputs(cell):
            edits.append(("connect", inst_name, in_pin, realize(bits[0])))
        return ref

    patched = []
    for cell in sorted(changed):
        if cell in added:
            realize(new.cells[cell]["connections"]["Q"][0])
            continue
        for pin, bits in new.inputs(cell):
            if pin == "CLK" or len(bits) != 1:
                continue
            old_bits = old.cells[cell]["connections"].get(pin)
            if old_bits and canon(old, old_bits[0]) == canon(new, bits[0]):
                continue
            ref = realize(bits[0])
            edits.append(("reconnect", db[cell], pin, ref))
            patched.append(f"{cell}/{pin}")
    for port in ports:
        if new.ports[port]["direction"] != "output":
            continue
        same = [canon(old, a) == canon(new, b) for a, b in zip(old.ports[port]["bits"], new.ports[port]["bits"])]
        if not all(same):
            raise SystemExit(f"netlist_patch: output port {port} changed, which this stage does not handle")

    with open(f"{args.out}/patch.tcl", "w") as out:
        out.write("# Generated by flow/eco/netlist_patch.py; edits for flow/eco/apply_patch.tcl\n")
        for edit in edits:
            if edit[0] == "inst":
                out.write(f"eco_inst {{{edit[1]}}} {edit[2]}\n")
            elif edit[0] == "clock":
                out.write(f"eco_clock {{{edit[1]}}} {edit[2]} {{{' '.join(edit[3])}}}\n")
            else:
                ref = edit[3]
                out.write(f"eco_{edit[0]} {{{edit[1]}}} {edit[2]} {ref[0]} " + " ".join(f"{{{r}}}" for r in ref[1:]) + "\n")
    summary = {
        "changed_registers": sorted(changed),
        "added_registers": added,
        "patched_pins": patched,
        "new_cells": new_cells,
        "new_nets": new_nets,
        "unproven_points": sorted(unproven),
        "equiv_status": status.strip().splitlines()[-3:],
    }
    json.dump(summary, open(f"{args.out}/patch.json", "w"), indent=1)
    print(f"netlist_patch: {len(changed)} registers changed ({len(added)} added), {len(patched)} pins patched, "
          f"{len(new_cells)} cells to add")


if __name__ == "__main__":
    main()
