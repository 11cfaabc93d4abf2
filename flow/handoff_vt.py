"""Vt and leakage report of the recovered block for chip integration."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
CORNERS = ("SS", "TT", "FF")
FLAVOURS = ("RVT", "LVT", "SLVT")

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="closed database")
parser.add_argument("--eco-dir", required=True, help="recovered database, its SPEF and eco_vt.rpt")
parser.add_argument("--out", required=True)
parser.add_argument("--instances", type=int, default=64, help="instances on the chip")
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()


def fail(message):
    sys.exit(f"handoff_vt: {message}")


def openroad(command, environment=None):
    run = subprocess.run(["openroad", "-exit", *command], capture_output=True, text=True,
                         env=dict(os.environ, **(environment or {})))
    if run.returncode != 0:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-10:])
        fail(f"openroad {' '.join(command)} failed:\n{tail}")
    return run.stdout


# Cells and area by flavour
def flavours(odb):
    text = openroad(["-python", "tests/flow/vt_mix.py", "--odb", odb, "--report-only"])
    table = {}
    for flavour in FLAVOURS + ("total",):
        match = re.search(rf"^{flavour}\s+(\d+)\s+(?:[\d.]+%\s+)?([\d.]+)", text, re.M)
        if not match:
            fail(f"no {flavour} row in the Vt count of {odb}")
        table[flavour] = (int(match[1]), float(match[2]))
    return table


# Leakage from the ECO's own report, which times both states in one session
def leakage(report):
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        text = handle.read()
    table = {}
    for stage in ("before", "after"):
        for corner in ("TT", "SS"):
            match = re.search(rf"^{stage}: {corner} leakage ([\d.]+) mW in standard cells, ([\d.]+) mW in the SRAMs$",
                              text, re.M)
            if not match:
                fail(f"no {stage} {corner} leakage line in {report}")
            table[stage, corner] = (float(match[1]), float(match[2]))
    return table


# Each mode and corner in its own session
def timing(job):
    mode, corner = job
    threads = max(1, int(os.environ.get("NUM_CORES", "1")) // args.jobs)
    text = openroad(["flow/timing.tcl"], {"SDC": MODES[mode], "CORNER": corner,
                                           "ODB": os.path.join(args.eco_dir, "6_final.odb"),
                                           "SPEF": os.path.join(args.eco_dir, "6_final.spef"),
                                           "NUM_CORES": str(threads)})
    match = re.search(r"^timing setup (\S+) (\S+) hold (\S+) (\S+)$", text, re.M)
    if not match:
        fail(f"no slack read for {mode} at {corner}")
    try:
        return job, [float(value) for value in match.groups()]
    except ValueError:
        fail(f"unread slack for {mode} at {corner}: {match[0]}")


counts = {"before": flavours(args.before), "after": flavours(os.path.join(args.eco_dir, "6_final.odb"))}
power = leakage(os.path.join(args.eco_dir, "eco_vt.rpt"))
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    slack = dict(pool.map(timing, [(mode, corner) for mode in MODES for corner in CORNERS]))

lines = ["loden_spmv Vt and leakage report",
         "",
         f"Closed database {args.before}, recovered database {args.eco_dir}/6_final.odb.",
         "Standard cells exclude taps, fillers and decaps. Leakage is from the ECO's report (eco_vt.rpt). The SRAM",
         "has only a typical view, so its leakage is the same at every corner. Timing is of the recovered database",
         "with its SPEF, each mode and corner in a session of its own.",
         "",
         "Standard cells by Vt flavour (area in um2)",
         f"{'':8s} {'before':^28s}   {'after':^28s}".rstrip(),
         (f"{'flavour':8s}" + f" {'cells':>6s} {'share':>6s} {'area':>7s} {'share':>6s}  " * 2).rstrip()]
for flavour in FLAVOURS + ("total",):
    row = f"{flavour:8s}"
    for stage in ("before", "after"):
        cells, area = counts[stage][flavour]
        total_cells, total_area = counts[stage]["total"]
        row += f" {cells:6d} {100 * cells / total_cells:5.1f}% {area:7.1f} {100 * area / total_area:5.1f}%  "
    lines.append(row.rstrip())

lines += ["", f"Leakage (mW) of one block and of {args.instances} instances"]
lines.append(f"{'corner':6s} {'part':15s} {'before':>8s} {'after':>8s} {'x' + str(args.instances) + ' before':>12s} "
             f"{'x' + str(args.instances) + ' after':>12s}")
for corner in ("TT", "SS"):
    parts = {"standard cells": 0, "SRAMs": 1}
    for part, index in parts.items():
        before, after = power["before", corner][index], power["after", corner][index]
        lines.append(f"{corner:6s} {part:15s} {before:8.4f} {after:8.4f} {before * args.instances:12.2f} "
                     f"{after * args.instances:12.2f}")
    before, after = sum(power["before", corner]), sum(power["after", corner])
    lines.append(f"{corner:6s} {'total':15s} {before:8.4f} {after:8.4f} {before * args.instances:12.2f} "
                 f"{after * args.instances:12.2f}")

lines += ["", "Timing after recovery (ps)",
          f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s}"]
for mode in MODES:
    for corner in CORNERS:
        setup, setup_total, hold, hold_total = slack[mode, corner]
        lines.append(f"{mode:6s} {corner:6s} {setup:10.1f} {setup_total:10.1f} {hold:10.1f} {hold_total:10.1f}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
