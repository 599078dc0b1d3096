#!/usr/bin/env python3
import argparse
import concurrent.futures
import importlib.util
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LOCKSTEP = Path(__file__).resolve().parent.parent / "lockstep" / "generate.py"
spec = importlib.util.spec_from_file_location("lockstep_generate", LOCKSTEP)
lockstep = importlib.util.module_from_spec(spec)
spec.loader.exec_module(lockstep)

TOP = "deq_directed_tb"
BENCH = ["tb/deq_link_source.sv", "tb/deq_framer.sv", "tb/deq_uplink_scoreboard.sv", "tb/deq_bench_env.sv",
         "tests/deq_directed_tb.sv"]
BENCH_PACKAGE = "tb/deq_tb_pkg.sv"
SRAM = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MODELS = [f"{SRAM}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{SRAM}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          "flow/check/sg13g2_slgcp_1.v"]
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
             "--top-module", TOP, "--output-split-cfuncs", "1000",
             "--MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0"]

# The wrap runs at both orders, the stray sync runs only at the default one.
RUNS = [(2, "wrap_low"), (4, "wrap_low"), (2, "wrap_high"), (4, "wrap_high"), (2, "stray16"), (2, "stray17")]

# A run on a faulty RTL must stop on the check that it exists for.
OWN_CHECK = {"wrap_low": r"\d+ of \d+ valid samples misplaced",
             "wrap_high": r"\d+ of \d+ valid samples misplaced",
             "stray16": r"stray \d: (the sync at edge \d+ (reads|has an error)|HUB_FREQ moved by)",
             "stray17": r"stray \d: (the sync at edge \d+ (reads|has an error)|HUB_FREQ moved by)"}

RTL_ORDER = re.compile(r"(parameter\s+int\s+INTERP_ORDER\s*=\s*)\d+(\s*;)")
BENCH_ORDER = re.compile(r"(localparam\s+int\s+INTERP_ORDER\s*=\s*)\d+(\s*;)")


def set_order(path, pattern, order, out):
    text = Path(path).read_text()
    if len(pattern.findall(text)) != 1:
        raise lockstep.Refused(f"{path}: the INTERP_ORDER parameter is not found exactly once")
    out.write_text(pattern.sub(lambda match: f"{match.group(1)}{order}{match.group(2)}", text))
    return out


def build(order, sources, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    package = next(path for path in sources if Path(path).name == "deq_pkg.sv")
    rtl = [str(set_order(path, RTL_ORDER, order, work / "deq_pkg.sv")) if path == package else str(path)
           for path in sources]
    bench = [str(set_order(BENCH_PACKAGE, BENCH_ORDER, order, work / "deq_tb_pkg.sv"))] + BENCH
    models = [os.path.expandvars(model) for model in MODELS]
    missing = [path for path in models + bench if not Path(path).is_file()]
    if missing:
        return f"missing {' '.join(missing)}"
    command = VERILATOR + ["-j", str(threads), "-Mdir", str(work / "obj")] + rtl + models + bench
    with open(work / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not (work / "obj" / f"V{TOP}").is_file():
        return "\n".join((work / "build.log").read_text(errors="replace").splitlines()[-20:])
    return ""


def run(order, test, work, timeout):
    log = work / f"run.{test}.log"
    command = [str(work / "obj" / f"V{TOP}"), f"+test={test}"]
    start = time.monotonic()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("DIRECTED ")]
    return {"order": order, "test": test, "status": status, "seconds": time.monotonic() - start, "log": log,
            "verdict": verdicts[-1] if len(verdicts) == 1 else "",
            "notes": [line for line in lines if line.startswith(("NOTE failure", "NOTE ramp", "NOTE stray"))]}


def judge(result, expect):
    prefix = f"DIRECTED {'PASS' if expect == 'pass' else 'FAIL'} {result['test']} order {result['order']}"
    if result["status"] is None:
        return "timed out"
    if not result["verdict"]:
        return "no single verdict line"
    if expect == "pass":
        return "" if result["status"] == 0 and result["verdict"] == prefix else "failed"
    if result["status"] == 0 or not result["verdict"].startswith(prefix + ": "):
        return "not refused"
    reason = result["verdict"][len(prefix) + 2:]
    return "" if re.match(OWN_CHECK[result["test"]], reason) else "refused on another check"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/deq_top.json")
    parser.add_argument("--reference", help="folder of a release's RTL with its SHA256SUMS, in place of the design")
    parser.add_argument("--expect", choices=("pass", "fail"), default="pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    try:
        if args.reference:
            # The release's files as its checksums list them, without the lockstep check's mends.
            sources = lockstep.checked_files(Path(args.reference))
            foreign = [str(path) for path in sources if Path(args.reference) not in Path(path).parents]
            if foreign:
                raise lockstep.Refused(f"files from outside {args.reference}: {' '.join(foreign)}")
        else:
            sources = [Path(name) for name in json.loads(Path(args.design).read_text())["files"]]
    except lockstep.Refused as refused:
        sys.exit(f"DIRECTED FAIL: {refused}")
    label = args.reference or args.design

    # BUILDS
    # The two orders build side by side, sharing the threads.
    orders = sorted({order for order, _ in RUNS})
    share = max(1, args.threads // len(orders))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(orders)) as pool:
        try:
            errors = dict(zip(orders, pool.map(lambda order: build(order, sources, work / f"order{order}", share),
                                               orders)))
        except lockstep.Refused as refused:
            sys.exit(f"DIRECTED FAIL: {refused}")
    for order, error in errors.items():
        if error:
            print(error)
            sys.exit(f"DIRECTED FAIL: the build at order {order} stopped, {work / f'order{order}' / 'build.log'}")
    built = time.monotonic() - start

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(lambda job: run(job[0], job[1], work / f"order{job[0]}", args.timeout), RUNS))
    total = time.monotonic() - start

    lines = [f"directed runs on {label}, expected to {args.expect}",
             f"builds {built:.0f} s, total {total:.0f} s at {args.threads} threads", ""]
    missed = []
    for result in results:
        problem = judge(result, args.expect)
        if problem:
            missed.append(result)
        if args.expect == "pass":
            state = "FAIL" if problem else "PASS"
        else:
            state = "NOT REFUSED" if problem else "REFUSED"
        lines.append(f"{state} order {result['order']} {result['test']} exit {result['status']} "
                     f"{result['seconds']:.1f} s{': ' + problem if problem else ''}")
        lines.append(f"    {result['verdict'] or 'no verdict'}")
        lines += [f"    {line}" for line in result["notes"] if line.startswith("NOTE failure")][:6]
    if args.expect == "pass":
        verdict = (f"DIRECTED PASS: {len(results)} runs" if not missed
                   else f"DIRECTED FAIL: {len(missed)} of {len(results)} runs")
    else:
        verdict = (f"DIRECTED REFUSED: {len(results)} runs, each on its own check" if not missed
                   else f"DIRECTED NOT REFUSED: {len(missed)} of {len(results)} runs")
    lines += ["", verdict]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
