"""Boundary timing through the late and early Liberty models against the routed netlist, at SS and FF."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("SS", "FF")
VIEWS = ("flat", "late", "early")

# Port groups as the constraints name them, by the ports' names
GROUPS = (
    ("west", re.compile(r"^s_axis_")),
    ("east", re.compile(r"^m_axis_")),
    ("ahb", re.compile(r"^h")),
    ("reset/scan", re.compile(r"^(rst_n|scan_)")),
)

# Values of each port direction, in the order the session writes them
MEASURES = {"input": ("setup slack", "hold slack"), "output": ("late arrival", "early arrival")}

# Each measure is judged on the model that serves its check, and the model must not be on the
# optimistic side of flat timing: a slack no larger, a late arrival no earlier, an early one no later.
SERVED_BY = {"setup slack": "late", "late arrival": "late", "hold slack": "early", "early arrival": "early"}
SAFE_SIGN = {"setup slack": -1, "hold slack": -1, "late arrival": +1, "early arrival": -1}

# Every group has a path of each kind, so a kind with no value at all means a broken session.
EXPECTED = [(group, measure) for group, _ in GROUPS for direction in ("input", "output")
            for measure in MEASURES[direction]]

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True, help="folder with the hand-off views")
parser.add_argument("--scratch", required=True)
parser.add_argument("--limit", type=float, default=8.0, help="ps, largest difference allowed")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()


def fail(message):
    print(f"check_liberty: FAIL: {message}")
    sys.exit(1)


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    fail(f"port {port} is in no group")


# Wrapper top with the block as one cell
netlist = os.path.join(args.handoff, "loden_spmv.v")
models = tuple(f"loden_spmv_{corner}_{kind}.lib" for corner in CORNERS for kind in VIEWS[1:])
for name in ("loden_spmv.v", "loden_spmv.spef", "loden_spmv.lef") + models:
    if not os.path.isfile(os.path.join(args.handoff, name)):
        fail(f"{args.handoff}/{name} is missing")
with open(netlist) as handle:
    header = handle.read(1 << 20)
header = header[: header.find("endmodule")]
ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header, re.M)
if not ports:
    fail(f"no port declarations in {netlist}")
os.makedirs(args.scratch, exist_ok=True)
wrapper = os.path.join(args.scratch, "boundary.v")
with open(wrapper, "w") as handle:
    handle.write(f"module loden_spmv_boundary ({', '.join(name for _, _, name in ports)});\n")
    for direction, width, name in ports:
        handle.write(f"  {direction} {width or ''}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    handle.write(f"  loden_spmv block (\n    {connections});\nendmodule\n")


# One OpenROAD session per view and corner
def session(view, corner):
    out = os.path.join(args.scratch, f"{view}_{corner}.txt")
    log = os.path.join(args.scratch, f"{view}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, CORNER=corner, VIEW=view, HANDOFF_DIR=args.handoff, WRAPPER=wrapper, OUT=out,
               SDC="constraints/func.sdc", NUM_CORES="1")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "tests/flow/check_liberty.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0 or not os.path.exists(out):
        return view, corner, f"session failed with status {status}, log in {log}"
    values = {}
    with open(out) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] not in MEASURES:
                return view, corner, f"unread line in {out}: {line.strip()}"
            try:
                numbers = [None if word == "none" else float(word) for word in words[2:]]
            except ValueError:
                return view, corner, f"unread value in {out}: {line.strip()}"
            values[words[1]] = (words[0], numbers)
    return view, corner, values


jobs = [(view, corner) for corner in CORNERS for view in VIEWS]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(lambda job: session(*job), jobs))
timing = {}
for view, corner, values in results:
    if isinstance(values, str):
        fail(f"{view} {corner}: {values}")
    timing[view, corner] = values

# Every bit of every port but the clocks is timed in both views
expected_ports = set()
for _, width, name in ports:
    if not width:
        expected_ports.add(name)
        continue
    high, low = (int(bound) for bound in re.findall(r"\d+", width))
    expected_ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
misses = []
for corner in CORNERS:
    flat = timing["flat", corner]
    for kind in VIEWS[1:]:
        if set(flat) != set(timing[kind, corner]):
            fail(f"{corner}: the netlist and the {kind} model time different ports: "
                 f"{' '.join(sorted(set(flat) ^ set(timing[kind, corner])))}")
    for name in expected_ports - {"clk", "hclk"}:
        if name not in flat:
            fail(f"{corner}: port {name} was not timed")

    # Per group and measure: ports compared, worst value in each view, largest difference
    rows = {}
    for port in sorted(flat):
        direction, flat_values = flat[port]
        for index, measure in enumerate(MEASURES[direction]):
            kind = SERVED_BY[measure]
            model_direction, model_values = timing[kind, corner][port]
            if direction != model_direction:
                fail(f"{corner}: {port} is an {direction} in the netlist and an {model_direction} "
                     f"in the {kind} model")
            flat_value, model_value = flat_values[index], model_values[index]
            row = rows.setdefault((group_of(port), measure), {"ports": 0, "no path": 0, "flat": [], "model": [],
                                                               "worst": (0.0, "")})
            if flat_value is None and model_value is None:
                row["no path"] += 1
                continue
            if flat_value is None or model_value is None:
                misses.append((float("inf"), f"{corner} {port} {measure}: a path in one view only "
                                             f"(flat {flat_value}, {kind} model {model_value})"))
                continue
            difference = model_value - flat_value
            row["ports"] += 1
            row["flat"].append(flat_value)
            row["model"].append(model_value)
            if abs(difference) >= abs(row["worst"][0]):
                row["worst"] = (difference, port)
            if abs(difference) > args.limit:
                misses.append((abs(difference), f"{corner} {port} {measure}: flat {flat_value:.2f}, "
                                                f"{kind} model {model_value:.2f}, difference {difference:+.2f} ps, "
                                                f"over the limit"))
            elif difference * SAFE_SIGN[measure] < 0:
                misses.append((abs(difference), f"{corner} {port} {measure}: flat {flat_value:.2f}, "
                                                f"{kind} model {model_value:.2f}, difference {difference:+.2f} ps, "
                                                f"optimistic"))

    print(f"\n{corner}: flat netlist with SPEF against the Liberty models, port delays from the clock pin "
          f"(ps, difference is model minus flat)")
    print(f"{'group':11s} {'measure':14s} {'model':5s} {'ports':>5s} {'no path':>7s} {'flat':>8s} {'model':>8s} "
          f"{'largest difference':>19s}  port")
    for group, measure in EXPECTED:
        row = rows.get((group, measure))
        if row is None or not row["ports"]:
            fail(f"{corner}: no {measure} read for the {group} ports")
        pick = max if measure == "late arrival" else min
        difference, port = row["worst"]
        print(f"{group:11s} {measure:14s} {SERVED_BY[measure]:5s} {row['ports']:5d} {row['no path']:7d} "
              f"{pick(row['flat']):8.1f} {pick(row['model']):8.1f} {difference:+19.1f}  {port}")

# Largest differences first
print()
for _, miss in sorted(misses, key=lambda entry: -entry[0])[:20]:
    print(f"check_liberty: {miss}")
if len(misses) > 20:
    print(f"check_liberty: and {len(misses) - 20} more")
if misses:
    print(f"check_liberty: FAIL: {len(misses)} {'difference' if len(misses) == 1 else 'differences'} "
          f"over the limit of {args.limit:g} ps or on the optimistic side")
    sys.exit(1)
print(f"check_liberty: pass, every difference within {args.limit:g} ps and on the safe side")
