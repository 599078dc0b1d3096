#!/usr/bin/env python3
"""Build a locked testbench on the lockstep deq_top and run each of its tests from a random start."""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SRAM = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = [f"{SRAM}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{SRAM}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          "flow/check/sg13g2_slgcp_1.v"]

# Flags of the sign-off bench build, with duplicate modules made an error, since every
# design unit of both RTL copies must carry its prefix.
VERILATOR = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Werror-MODDUP", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000"]


# The testbench's main initial block becomes one coroutine of some 150,000 lines, which takes
# gcc about eight minutes at -O1. Its file is compiled with the slow path's -O0 instead.
def slow_path(obj, prefix, limit=4_000_000):
    classes = obj / f"{prefix}_classes.mk"
    text = classes.read_text()
    for source in sorted(obj.glob(f"{prefix}*.cpp")):
        if source.stat().st_size < limit or source.stem.endswith("__Slow"):
            continue
        entry = f"  {source.stem} \\\n"
        fast = text.index("VM_CLASSES_FAST += \\\n")
        slow = text.index("VM_CLASSES_SLOW += \\\n")
        if text.count(entry) != 1 or not fast < text.index(entry) < slow:
            raise SystemExit(f"LOCKSTEP FAIL: {source.stem} not found once in the fast classes of {classes}")
        text = text.replace(entry, "")
        slow = text.index("VM_CLASSES_SLOW += \\\n") + len("VM_CLASSES_SLOW += \\\n")
        text = text[:slow] + entry + text[slow:]
    classes.write_text(text)


def benches(design, signoff):
    found = {"main": (design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"])}
    for extra in tomllib.loads(Path(signoff).read_text()).get("extra_bench", []):
        found[extra["top"].removesuffix("_tb").removeprefix("deq_")] = (extra["top"], extra["files"], extra["plusargs"])
    return found


def run_test(binary, work, number, seed, plusarg, period):
    label = re.sub(r"[^\w=.-]", "_", plusarg.lstrip("+"))
    log = work / f"run.{label}.log"
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", plusarg, f"+period_ns={period}"]
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    bench_lines = [line for line in lines[1:] if line.strip() and not line.startswith(("- ", "LOCKSTEP END"))]
    differences = [line for line in lines if line.startswith("LOCKSTEP FAIL")]
    end = [line for line in lines if line.startswith("LOCKSTEP END")]
    edges = re.findall(r"(clk_\w+) (\d+)", end[0]) if end else []
    live = bool(edges) and all(int(count) > 0 for _, count in edges)
    passed = status == 0 and not differences and live and bench_lines[-1:] == ["BENCH PASS"]
    return {"plusarg": plusarg, "seed": seed, "status": status, "seconds": seconds, "log": str(log),
            "differences": differences, "end": end[0] if end else "", "passed": passed,
            "bench": next((line for line in reversed(bench_lines) if line.startswith("BENCH")), "")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="main")
    parser.add_argument("--tests", nargs="*", help="plusargs to run, default every test of the bench")
    parser.add_argument("--spoil")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first test, the next tests count up")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--signoff", default="signoff/deq_top.toml")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    top, patterns, plusargs = benches(design, args.signoff)[args.bench]
    plusargs = args.tests or plusargs
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run.*.log"):
        old.unlink()
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)

    # GENERATION
    start = time.monotonic()
    command = [sys.executable, "flow/check/lockstep/generate.py", "--design", args.design, "--out", str(work / "rtl")]
    if args.spoil:
        command += ["--spoil", args.spoil]
    if subprocess.run(command).returncode != 0:
        sys.exit(1)
    sources = (work / "rtl" / "files.txt").read_text().split()

    # BUILD
    bench_files = []
    for pattern in patterns:
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise SystemExit(f"LOCKSTEP FAIL: bench file {pattern} not found")
        bench_files += matched
    models = [os.path.expandvars(model) for model in MODELS]
    for model in models:
        if not Path(model).is_file():
            raise SystemExit(f"LOCKSTEP FAIL: model {model} not found")
    binary = work / "obj" / "bench"
    prefix = "V" + top
    verilate = VERILATOR + ["-j", str(args.threads), "--top-module", top, "--prefix", prefix,
                            "--Mdir", str(work / "obj"), "-o", "bench"] + models + sources + bench_files
    compile = ["make", "-s", "-C", str(work / "obj"), "-f", f"{prefix}.mk", "-j", str(args.threads),
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OPT_SLOW=-O0"]
    with open(work / "build.log", "w") as log:
        log.write(" ".join(verilate) + "\n")
        log.flush()
        status = subprocess.run(verilate, stdout=log, stderr=subprocess.STDOUT).returncode
        if status == 0:
            slow_path(work / "obj", prefix)
            log.write(" ".join(compile) + "\n")
            log.flush()
            status = subprocess.run(compile, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        print("\n".join((work / "build.log").read_text(errors="replace").splitlines()[-30:]))
        raise SystemExit(f"LOCKSTEP FAIL: build of {top} failed, {work / 'build.log'}")
    built = time.monotonic() - start

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda item: run_test(binary, work, item[0], args.seed + item[0], item[1], period),
                                enumerate(plusargs)))
    total = time.monotonic() - start

    lines = [f"lockstep {top} on {work / 'rtl'}" + (f", new RTL spoiled ({args.spoil})" if args.spoil else ""),
             f"build and generation {built:.0f} s, total {total:.0f} s at {args.threads} threads", ""]
    for result in results:
        verdict = "PASS" if result["passed"] else "FAIL"
        lines.append(f"{verdict} {result['plusarg']} seed {result['seed']} exit {result['status']} "
                     f"{result['seconds']:.1f} s: {result['bench'] or 'no BENCH line'}")
        lines += [f"    {line}" for line in result["differences"][:8]]
        lines.append(f"    {result['end'] or 'no LOCKSTEP END line'}")
    failed = [result for result in results if not result["passed"]]
    verdict = (f"LOCKSTEP PASS {top}: {len(results)} runs" if not failed
               else f"LOCKSTEP FAIL {top}: {len(failed)} of {len(results)} runs")
    lines += ["", verdict]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
