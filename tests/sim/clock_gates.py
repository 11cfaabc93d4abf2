#!/usr/bin/env python3
"""Every run of the top-level testbench with the clock gate checks bound into the RTL (Verilator)."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"clock_gates: {message}")
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/simscripts/clock_gates", help="work folder")
    parser.add_argument("--rtl", help="folder that replaces rtl/, for a modified copy of the RTL")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    return parser.parse_args()


def main():
    args = parse_args()
    if shutil.which("verilator") is None:
        fail("verilator not found on PATH")

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if args.rtl:
        sources = [Path(args.rtl).resolve() / path.relative_to(ROOT / "rtl") for path in sources]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    period = design["clocks"][0]["period_ns"]

    out = (ROOT / args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    started = time.monotonic()

    # The clock gate model and the checks come first, so the bind finds its target.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "-j", str(args.jobs), "-O1", "--Mdir", str(out / "obj"), "-o", "bench",
               "--top-module", design["bench"]["top"], str(HERE / "ICGx1_ASAP7_75t_R.sv"),
               str(HERE / "fakeram7_256x32.sv"), *map(str, sources), str(HERE / "clock_gates.sv"),
               *map(str, bench)]
    compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail(f"verilator failed, see {out / 'compile.log'}")

    failures = []
    scan_runs = 0
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        command = [str(out / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            failures.append(f"{name}: no result after {args.timeout} s")
            continue
        log = result.stdout + result.stderr
        (out / f"{name}.log").write_text(" ".join(command) + "\n" + log)

        summary = re.search(r"^clock gates: (\d+) checked, (\d+) expected, (\d+) ran in (\d+) cycles with scan_en$",
                            log, re.M)
        bench_failures = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
        print(f"{name}: {summary[0] if summary else 'no clock gate summary'}; {len(bench_failures)} failures")
        for line in bench_failures[:5]:
            print(f"  {line}")
        if result.returncode != 0 or "BENCH PASS" not in log or bench_failures or not summary:
            failures.append(f"{name}: see {out / (name + '.log')}")
        elif int(summary[4]) > 0:
            scan_runs += 1
    if scan_runs == 0:
        failures.append("no run passed with scan_en high")

    print(f"clock_gates: {len(design['bench']['plusargs'])} runs in {time.monotonic() - started:.1f} s")
    if failures:
        for line in failures:
            print(f"  X {line}")
        print("CLOCK_GATES FAIL")
        sys.exit(1)
    print("CLOCK_GATES PASS")


if __name__ == "__main__":
    main()
