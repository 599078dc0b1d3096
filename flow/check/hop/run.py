#!/usr/bin/env python3
"""Build the hop_delay lockstep and run it from several seeds."""
import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/hop_delay_tb.sv"
MODELS = ["flow/check/sg13g2_slgcp_1.v"]
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Werror-MODDUP", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", "hop_delay_tb", "--assert"]


def build(work, threads, spoil):
    command = [sys.executable, "flow/check/hop/generate.py", "--out", str(work / "rtl")]
    if spoil:
        command += ["--spoil", spoil]
    generated = subprocess.run(command, capture_output=True, text=True)
    if generated.returncode != 0:
        return generated.stdout + generated.stderr
    sources = (work / "rtl" / "files.txt").read_text().split()
    verilate = VERILATOR + ["-j", str(threads), "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                            "--Mdir", str(work / "obj"), "-o", "bench"] + MODELS + sources + [BENCH]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(verilate) + "\n")
        log.flush()
        status = subprocess.run(verilate, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "obj" / "bench").is_file():
        return "\n".join((work / "build.log").read_text(errors="replace").splitlines()[-30:])
    return ""


def run(work, seed, cycles):
    log = work / f"run.seed{seed}.log"
    command = [str(work / "obj" / "bench"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+seed={seed}", f"+cycles={cycles}"]
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith(("HOP PASS", "HOP FAIL seed"))]
    passed = status == 0 and verdicts == [f"HOP PASS seed {seed}"]
    return {"seed": seed, "passed": passed, "status": status, "log": log,
            "seconds": time.monotonic() - start, "lines": [line for line in lines if line.startswith("HOP")]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/hop")
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1, help="seed of the first run, the next runs count up")
    parser.add_argument("--cycles", type=int, default=500000)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--spoil")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run.*.log"):
        old.unlink()

    # BUILD
    error = build(work, args.threads, args.spoil)
    if error:
        print(error)
        print(f"HOP FAIL: build failed, {work / 'build.log'}")
        sys.exit(1)
    built = time.monotonic() - start

    # RUNS
    seeds = [args.seed + number for number in range(args.seeds)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda seed: run(work, seed, args.cycles), seeds))
    total = time.monotonic() - start

    lines = [f"hop_delay lockstep on {work}" + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""),
             f"build {built:.0f} s, total {total:.0f} s at {args.threads} threads, {args.cycles} cycles a run", ""]
    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        lines.append(f"{verdict} seed {result['seed']} exit {result['status']} {result['seconds']:.1f} s, {result['log']}")
        lines += [f"    {line}" for line in result["lines"] if not line.startswith("HOP PASS")]
    failed = [result for result in results if not result["passed"]]
    lines += ["", f"HOP PASS: {len(results)} runs" if not failed else f"HOP FAIL: {len(failed)} of {len(results)} runs"]
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
