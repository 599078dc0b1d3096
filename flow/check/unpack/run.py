#!/usr/bin/env python3
"""Build the iq_unpack lockstep at each interpolation order and run it from several seeds."""
import argparse
import concurrent.futures
import re
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/iq_unpack_tb.sv"
MODELS = ["flow/check/sg13g2_slgcp_1.v"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Werror-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "iq_unpack_tb", "--assert"]


def build(order, work, threads, spoil):
    command = [sys.executable, "flow/check/unpack/generate.py", "--order", str(order), "--out", str(work / "rtl")]
    if spoil:
        command += ["--spoil", spoil]
    generated = subprocess.run(command, capture_output=True, text=True)
    if generated.returncode != 0:
        return generated.stdout + generated.stderr
    sources = (work / "rtl" / "files.txt").read_text().split()
    defines = (work / "rtl" / "defines.txt").read_text().split()
    verilate = VERILATOR + ["-j", str(threads), "--output-split", "4000", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                            "--Mdir", str(work / "obj"), "-o", "bench"] + defines \
        + MODELS + sources + [BENCH]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(verilate) + "\n")
        log.flush()
        status = subprocess.run(verilate, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "obj" / "bench").is_file():
        return "\n".join((work / "build.log").read_text(errors="replace").splitlines()[-30:])
    return ""


def run(order, work, seed, cycles):
    log = work / f"run.seed{seed}.log"
    command = [str(work / "obj" / "bench"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+seed={seed}", f"+cycles={cycles}"]
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(("UNPACK PASS", "UNPACK FAIL order"))]
    passed = status == 0 and verdicts == [f"UNPACK PASS order {order} seed {seed}"]
    return {"order": order, "seed": seed, "passed": passed, "status": status, "log": log,
            "seconds": time.monotonic() - start, "lines": [line for line in lines if line.startswith("UNPACK")]}


def merge(results, pattern):
    table = {}
    for result in results:
        for line in result["lines"]:
            match = re.match(pattern, line)
            if match:
                counts = [int(value) for value in match.group(2).split()]
                row = table.setdefault(int(match.group(1)), [0] * len(counts))
                table[int(match.group(1))] = [a + b for a, b in zip(row, counts)]
    return [count for key in sorted(table) for count in table[key]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/unpack")
    parser.add_argument("--orders", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--seeds", type=int, default=4, help="runs per order")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, the next runs count up")
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--spoil")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    works = {order: work / f"order{order}" for order in args.orders}
    for path in works.values():
        path.mkdir(parents=True, exist_ok=True)
        for old in path.glob("run.*.log"):
            old.unlink()

    # BUILDS
    for order in args.orders:
        error = build(order, works[order], args.threads, args.spoil)
        if error:
            print(error)
            print(f"UNPACK FAIL: build at order {order} failed, {works[order] / 'build.log'}")
            sys.exit(1)
    built = time.monotonic() - start

    # RUNS
    jobs = [(order, args.seed + number) for order in args.orders for number in range(args.seeds)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: run(job[0], works[job[0]], job[1], args.cycles), jobs))
    total = time.monotonic() - start

    lines = [f"unpack lockstep on {work}" + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""),
             f"builds {built:.0f} s, total {total:.0f} s at {args.threads} threads, {args.cycles} cycles a run", ""]
    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        lines.append(f"{verdict} order {result['order']} seed {result['seed']} exit {result['status']} "
                     f"{result['seconds']:.1f} s, {result['log']}")
        shown = [line for line in result["lines"] if not line.startswith(("UNPACK PASS", "UNPACK inputs"))]
        lines += [f"    {line}" for line in shown[:40]]
    # COVERAGE OVER THE SEEDS OF AN ORDER
    lines.append("")
    for order in args.orders:
        mine = [result for result in results if result["order"] == order]
        highest = [int(m.group(1)) for result in mine for line in result["lines"]
                   for m in [re.match(r"UNPACK highest stored (\d+)", line)] if m]
        pairs = merge(mine, r"UNPACK   base (\d+):((?:\s+\d+)+)\s*$")
        drops = merge(mine, r"UNPACK   drops at carrier (\d+) by stored 0 to \d+:((?: \d+)+)$")
        lines.append(f"order {order} over {len(mine)} runs: highest stored {max(highest, default=-1)}, "
                     f"(base, offset) pairs written {sum(count > 0 for count in pairs)} of {len(pairs)}, "
                     f"ready drops at {sum(count > 0 for count in drops)} of {len(drops)} (stored, carrier) pairs")
    failed = [result for result in results if not result["passed"]]
    lines += ["", f"UNPACK PASS: {len(results)} runs at orders {', '.join(map(str, args.orders))}" if not failed
              else f"UNPACK FAIL: {len(failed)} of {len(results)} runs"]
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
