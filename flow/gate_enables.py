"""Table of every clock gate's worst enable path at one corner, from flow/gate_enables.tcl."""

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True, help="or 'placement' for estimated wires")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--corner", default="SS")
parser.add_argument("--scratch", required=True)
parser.add_argument("--out", required=True, help="table")
args = parser.parse_args()


def fail(message):
    print(f"gate_enables: FAIL: {message}")
    sys.exit(1)


# Paths from one session
os.makedirs(args.scratch, exist_ok=True)
paths = os.path.join(args.scratch, f"gate_enables_{args.corner}.rpt")
environment = dict(os.environ, NUM_CORES=os.environ.get("NUM_CORES", "4"), ODB=args.odb, SPEF=args.spef, SDC=args.sdc, CORNER=args.corner, OUT=paths)
run = subprocess.run(["openroad", "-exit", "flow/gate_enables.tcl"], env=environment, capture_output=True, text=True)
if run.returncode != 0 or not os.path.isfile(paths):
    fail("openroad failed:\n" + "\n".join((run.stdout + run.stderr).splitlines()[-20:]))

# One block a gate: its header line, then the full path with the clocks expanded
with open(paths) as handle:
    blocks = re.split(r"^(?=gate )", handle.read(), flags=re.M)[1:]
if not blocks:
    fail(f"no gate in {paths}")
TIME = r"(-?\d+\.\d+)"
rows = []
for block in blocks:
    header = block.splitlines()[0].split()
    if len(header) != 4:
        fail(f"unparsed header: {block.splitlines()[0]}")
    _, gate, cell, registers = header
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    slack = re.search(rf"^\s*{TIME}\s+slack \((MET|VIOLATED)\)", block, re.M)
    edges = re.findall(rf"^\s*{TIME}\s+{TIME}\s+clock \S+ \(rise edge\)", block, re.M)
    if not (start and slack and len(edges) == 2):
        fail(f"no enable path read for {gate}")
    launch, ena, gate_clock = None, None, None
    levels = 0
    for line in block.splitlines():
        pin = re.search(rf"{TIME}\s+{TIME} [v^] (\S+) \((\w+)\)$", line)
        if not pin:
            continue
        time, name = float(pin[2]), pin[3]
        if launch is None and name == f"{start[1]}/CLK":
            launch = time
        elif launch is not None and ena is None:
            if name.endswith("/ENA"):
                ena = time
            elif not name.endswith(("/QN", "/Q")):
                levels += 1
        elif ena is not None and name.endswith("/CLK") and name.startswith(gate.replace("\\", "")):
            gate_clock = time - float(edges[1][1])
    if launch is None or ena is None or gate_clock is None:
        fail(f"unparsed path for {gate}")
    rows.append((gate, cell, int(registers), gate_clock, launch, levels, float(slack[1]), start[1]))

# Table, worst first
lines = [f"Enable paths of {len(rows)} clock gates at {args.corner}, {args.odb} with {args.spef} ({args.sdc})",
         "clock arrivals in ps after the clk edge; levels are the gates from the launching register to ENA", "",
         f"{'gate':44s} {'cell':18s} {'regs':>5s} {'gate clk':>9s} {'launch clk':>10s} {'levels':>6s} {'slack':>7s}  startpoint"]
for gate, cell, registers, gate_clock, launch, levels, slack, start in sorted(rows, key=lambda row: row[6]):
    lines.append(f"{gate:44s} {cell:18s} {registers:5d} {gate_clock:9.1f} {launch:10.1f} {levels:6d} {slack:7.1f}  {start}")
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
