#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "scan_out", "hreadyout", "hresp",
           "hrdata"]

# Each run starts from unknown state, with its own clock phase and order of release.
RUNS = [
    ("own_minimum", ["+hclk_offset_ps=300", "+release_offset_ps=211"]),
    ("together", ["+together=1", "+hclk_offset_ps=977", "+release_offset_ps=530"]),
]


def fail(message):
    print(f"reset_x: {message}")
    sys.exit(1)


def kit_cell_file(cell):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    for path in sorted(Path(flow_home, "platforms/asap7/verilog/stdcell").glob("*.v")):
        if re.search(rf"^\s*module\s+{cell}\b", path.read_text(errors="replace"), re.M):
            return path
    fail(f"no model of {cell} under {flow_home}/platforms/asap7/verilog/stdcell")


def drop_reset(source, register, folder):
    """Copy source into folder without the reset assignment of register."""
    lines = source.read_text().splitlines(keepends=True)
    in_reset = False
    hits = []
    for number, line in enumerate(lines):
        if re.search(r"\bif \((rst\w*|reset)\b[^)]*\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            hits.append(number)
    if len(hits) != 1:
        fail(f"--mutate: {len(hits)} reset assignments of {register} in {source}, need exactly one")
    print(f"mutant: {source.relative_to(ROOT)} line {hits[0] + 1} removed: {lines[hits[0]].strip()}")
    del lines[hits[0]]
    copy = Path(folder, source.name)
    copy.write_text("".join(lines))
    return copy


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/simscripts/reset_x", help="work folder")
    parser.add_argument("--idle", type=int, default=400, help="idle clk cycles after both resets")
    parser.add_argument("--short", action="append", default=[], metavar="RESET=EDGES",
                        help="release rst_n or hresetn after this many edges of its clock "
                        "(the together run still releases hresetn after rst_n)")
    parser.add_argument("--mutate", metavar="FILE:REGISTER",
                        help="simulate a copy of FILE whose reset branch no longer assigns REGISTER")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per simulation")
    return parser.parse_args()


def main():
    args = parse_args()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")

    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing RTL: {' '.join(missing)}")

    plusargs = [f"+idle_cycles={args.idle}"]
    for item in args.short:
        match = re.fullmatch(r"(rst_n|hresetn)=(\d+)", item)
        if not match:
            fail(f"--short {item}: expected rst_n=EDGES or hresetn=EDGES")
        if match[1] == "rst_n":
            plusargs += [f"+rst_clk_edges={match[2]}", "+rst_hclk_edges=0"]
        else:
            plusargs += [f"+hreset_edges={match[2]}"]

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    with tempfile.TemporaryDirectory(prefix="reset_x_") as scratch:
        if args.mutate:
            name, _, register = args.mutate.partition(":")
            target = (ROOT / name).resolve()
            if target not in sources or not register:
                fail(f"--mutate {args.mutate}: expected an RTL file of design.json and a register name")
            sources[sources.index(target)] = drop_reset(target, register, scratch)

        image = out / "reset_x.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", str(HERE / "reset_x_tb.sv"),
                   *map(str, sources), str(kit_cell_file("ICGx1_ASAP7_75t_R")),
                   str(HERE / "fakeram7_256x32.sv")]
        compiled = subprocess.run(command, capture_output=True, text=True)
        (out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            print(compiled.stderr)
            fail("iverilog failed, see compile.log")

    failures = []
    for run_name, run_args in RUNS:
        command = ["vvp", "-n", str(image), *run_args, *plusargs]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"{run_name}: no result after {args.timeout} s")
        log = result.stdout + result.stderr
        (out / f"{run_name}.log").write_text(" ".join(command) + "\n" + log)

        checks = {}
        for line in log.splitlines():
            match = re.match(r"CHECK (\S+) samples (\d+) unknown (\d+) first_ps (-?\d+)$", line)
            if match:
                checks[match[1]] = tuple(int(value) for value in match.group(2, 3, 4))
        if result.returncode != 0 or "RESET_X DONE" not in log or set(checks) != set(OUTPUTS):
            fail(f"{run_name}: the simulation did not finish, see {out / (run_name + '.log')}")

        print(f"{run_name}: " + "; ".join(line for line in log.splitlines()
                                          if "released" in line or "with ENABLE" in line))
        for name in OUTPUTS:
            samples, unknowns, first_ps = checks[name]
            if samples == 0 and name != "m_axis_tdata":
                failures.append(f"{run_name}: {name} was never sampled")
            elif unknowns:
                failures.append(f"{run_name}: {name} unknown in {unknowns} of {samples} samples, "
                                f"first at {first_ps} ps")
            else:
                note = " (m_axis_tvalid stayed 0)" if samples == 0 else ""
                print(f"  {name:14s} known in all {samples} samples{note}")

    print(f"reset_x: {len(RUNS)} runs in {time.monotonic() - started:.1f} s")
    if failures:
        for line in failures:
            print(f"  X {line}")
        print("RESET_X FAIL")
        sys.exit(1)
    print("RESET_X PASS")


if __name__ == "__main__":
    main()
