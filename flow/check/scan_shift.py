#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")
CLOCK_GATE_INPUT = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}


class Unusable(Exception):
    pass


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise Unusable(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


# MODELS
# Cell functions come from the Liberty file. read_liberty leaves out the clock gates, whose model is
# given separately, and the cells without a function (fill), which get empty modules.
def write_models(args, work):
    cells = work / "cells.v"
    macros = work / "macros.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
        work / "models.log")
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(map(str, args.macro_liberty))}; "
         f"write_verilog -blackboxes -noattr {macros}"], work / "macros.log")
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text() + macros.read_text(), re.M))
    defined |= set(CLOCK_GATE_INPUT)
    physical = sorted(set(re.findall(r"^MACRO\s+(\S+)", Path(args.lef).read_text(), re.M)) - defined)
    stubs = work / "physical.v"
    stubs.write_text("".join(f"module {name}();\nendmodule\n" for name in physical))
    return [cells, macros, stubs]


# NETLIST GRAPH
def read_flat(args, work):
    flat = work / "flat.json"
    libraries = " ".join(map(str, [args.liberty, *args.macro_liberty]))
    netlists = " ".join(map(str, args.netlist))
    run(["yosys", "-q", "-p", f"read_liberty -lib {libraries}; read_verilog {work / 'physical.v'} {netlists}; "
         f"hierarchy -check -top {args.top}; flatten; write_json {flat}"], work / "flatten.log")
    module = json.loads(flat.read_text())["modules"][args.top]
    drivers, loads = {}, defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if directions.get(pin) == "output":
                    drivers[bit] = (name, pin)
                elif directions.get(pin) == "input":
                    loads[bit].append((name, pin))
    return module, drivers, loads


def port_bits(module, name):
    if name not in module["ports"]:
        return []
    return module["ports"][name]["bits"]


def clock_root(module, drivers, port_of_bit, bit):
    seen = 0
    while bit not in port_of_bit:
        if bit not in drivers or seen > 64:
            return "none"
        cell = module["cells"][drivers[bit][0]]
        pin = CLOCK_GATE_INPUT.get(cell["type"], "A" if BUFFER.match(cell["type"]) else None)
        if pin is None:
            return f"{cell['type']} output"
        bit = cell["connections"][pin][0]
        seen += 1
    return port_of_bit[bit]


def owner(cell):
    path = cell["attributes"].get("hdlname", "").split()
    return path[0] if len(path) > 1 else ""


# Next scan flop, or the scan output, behind a net, with the inversions on the way.
def chain_next(module, loads, out_of_bit, bit, inverted=0, depth=0):
    if bit in out_of_bit:
        return ("port", out_of_bit[bit], inverted)
    for name, pin in loads.get(bit, []):
        if pin == "SCD" and SCAN_FLOP.match(module["cells"][name]["type"]):
            return ("flop", name, inverted)
    for name, pin in loads.get(bit, []):
        cell = module["cells"][name]
        if pin == "A" and BUFFER.match(cell["type"]) and depth < 64:
            output = next(bits for port, bits in cell["connections"].items() if port in ("X", "Y"))
            step = 1 if "inv" in cell["type"] else 0
            found = chain_next(module, loads, out_of_bit, output[0], inverted ^ step, depth + 1)
            if found:
                return found
    return None


def trace_chains(module, drivers, loads):
    scan_in, scan_out = port_bits(module, "scan_in"), port_bits(module, "scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        raise Unusable(f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    port_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1:
            port_of_bit[port["bits"][0]] = name
    out_of_bit = {bit: index for index, bit in enumerate(scan_out)}

    domains = defaultdict(int)
    domain_of = {}
    plain = []
    for name, cell in module["cells"].items():
        if PLAIN_FLOP.match(cell["type"]):
            plain.append(name)
        if SCAN_FLOP.match(cell["type"]):
            domain = (owner(cell), clock_root(module, drivers, port_of_bit, cell["connections"]["CLK"][0]))
            domain_of[name] = domain
            domains[domain] += 1

    chains = []
    for index, bit in enumerate(scan_in):
        step = chain_next(module, loads, out_of_bit, bit)
        flops, inverted, visited = [], 0, set()
        while step and step[0] == "flop" and step[1] not in visited:
            visited.add(step[1])
            flops.append(step[1])
            inverted = step[2]
            q = module["cells"][step[1]]["connections"]["Q"][0]
            step = chain_next(module, loads, out_of_bit, q, inverted)
        end = f"scan_out[{step[1]}]" if step and step[0] == "port" else "nothing"
        if step:
            inverted = step[2]
        domain = domain_of[flops[0]] if flops else ("", "none")
        chains.append({"index": index, "traced": len(flops), "end": end, "inverted": inverted, "domain": domain,
                       "length": domains.get(domain, 0)})
    return chains, domains, plain


# TESTBENCH
def write_bench(args, module, chains, work):
    count = len(chains)
    cycles = 2 * max(chain["length"] for chain in chains) + 16
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif port["direction"] != "input":
            connections.append(f".{name}()")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.clock):
            connections.append(f".{name}(clock)")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.high):
            connections.append(f".{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{name}({width}'d0)")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] shifted [CYCLES];
  int compared [CHAINS];
  int differ [CHAINS];
  int first [CHAINS];

  {args.top} dut ({", ".join(connections)});

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      differ[chain] = 0;
      first[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = CHAINS'($urandom());
      shifted[cycle] = scan_in;
      #10 clock = 1'b1;
      #10 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] != (shifted[cycle + 1 - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            differ[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d compared %0d differ %0d first %0d", chain, compared[chain], differ[chain], first[chain]);
    end
    $finish;
  end
endmodule
""")
    return bench


# Verilator has no unknown value. Every flop starts from a random value instead, so a chain bit that
# nothing drives shows up as a mismatch.
def simulate(args, models, bench, work):
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--x-assign", "unique",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--top-module", "scan_shift_tb", "-Mdir", str(objects), *map(str, models), str(args.gate_model),
               *map(str, args.netlist), str(bench)]
    run(command, work / "build.log")
    run([str(objects / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        work / "run.log")
    results = {}
    for line in (work / "run.log").read_text().splitlines():
        match = re.match(r"CHAIN (\d+) compared (\d+) differ (\d+) first (-?\d+)$", line)
        if match:
            results[int(match[1])] = tuple(map(int, match.groups()[1:]))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, nargs="+", type=Path)
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--macro-liberty", nargs="*", default=[], type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--gate-model", required=True, type=Path)
    parser.add_argument("--clock", nargs="+", default=["clk_*"])
    parser.add_argument("--high", nargs="+", default=["scan_en", "test_mode", "rst_*"])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", default=2, type=int)
    parser.add_argument("--seed", default=1, type=int)
    args = parser.parse_args()

    try:
        for path in [*args.netlist, args.liberty, *args.macro_liberty, args.lef, args.gate_model]:
            if not path.is_file():
                raise Unusable(f"{path} is missing")
        args.work.mkdir(parents=True, exist_ok=True)
        models = write_models(args, args.work)
        module, drivers, loads = read_flat(args, args.work)
        chains, domains, plain = trace_chains(module, drivers, loads)
        bench = write_bench(args, module, chains, args.work)
        results = simulate(args, models, bench, args.work)
    except (Unusable, OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN SHIFT FAIL: {args.top}: can't check: {error}")
        return 2

    failures = 0
    claimed = defaultdict(list)
    for chain in chains:
        index = chain["index"]
        owner_name, clock = chain["domain"]
        place = f"{owner_name + ' ' if owner_name else ''}{clock}"
        claimed[chain["domain"]].append(index)
        problems = []
        if chain["length"] == 0:
            problems.append("no scan flop")
        if chain["end"] != f"scan_out[{index}]" or chain["traced"] != chain["length"]:
            problems.append(f"traced {chain['traced']} flops to {chain['end']}")
        if index not in results:
            problems.append("not simulated")
        else:
            compared, differ, first = results[index]
            if differ or compared == 0:
                problems.append(f"{differ} of {compared} bits differ, first at shift {first}")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        detail = f"{chain['length']} flops on {place}, {results.get(index, (0,))[0]} bits compared"
        print(f"{verdict} chain {index}: {detail}{'; ' + '; '.join(problems) if problems else ''}")

    for domain, indices in sorted(claimed.items()):
        if len(indices) > 1:
            print(f"FAIL chains {indices} share the flops of {domain}")
            failures += 1
    unchained = {domain: count for domain, count in domains.items() if domain not in claimed}
    for (owner_name, clock), count in sorted(unchained.items()):
        print(f"FAIL {count} scan flops on {owner_name + ' ' if owner_name else ''}{clock} belong to no chain")
        failures += 1

    if plain:
        print(f"FAIL {len(plain)} flops without scan, {', '.join(sorted(plain)[:5])}")
        failures += 1

    total = sum(domains.values())
    if failures:
        print(f"SCAN SHIFT FAIL: {args.top}, {failures} failed, {len(chains)} chains, {total} scan flops")
        return 1
    print(f"SCAN SHIFT PASS: {args.top}, {len(chains)} chains, {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
