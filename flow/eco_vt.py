"""Leakage recovery ECO: LVT cells with timing to spare move to their RVT twins."""

import argparse
import os
import re
import sys
import time

from openroad import Design, Tech, Timing

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="closed database")
parser.add_argument("--spef", required=True, help="its extracted parasitics")
parser.add_argument("--out", required=True, help="recovered database")
parser.add_argument("--report", required=True)
parser.add_argument("--setup-margin", type=float, default=12.0, help="ps, at SS")
parser.add_argument("--hold-margin", type=float, default=5.0, help="ps, at FF")
parser.add_argument("--bulk-slack", type=float, default=250.0, help="ps, at SS")
parser.add_argument("--target-rvt", type=float, default=40.0, help="percent of the cell count")
args = parser.parse_args()

LVT = "_ASAP7_75t_L"
RVT = "_ASAP7_75t_R"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PASS = re.compile(r"^(BUF|INV|ICG|HB)")
CLOCK_PORTS = ("clk", "hclk")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/setup.tcl")
tcl("read_timing_views {SS TT FF}")
design.readDb(args.odb)
block = design.getBlock()
db = design.getDb()
for corner in ("SS", "TT", "FF"):
    tcl(f"read_spef -corner {corner} {args.spef}")
tcl("set ::clock_tree_built 1")
tcl("read_flow_constraints")
timing = Timing(design)
corners = {name: timing.findCorner(name) for name in ("SS", "TT", "FF")}
report = open(args.report, "w")


def say(line):
    print(line)
    report.write(line + "\n")
    report.flush()


# Clock network
# Buffers, inverters and clock gates reached from the clock ports keep their flavour,
# so that the trees' balance and the port budgets that follow them stay as built.
clock_cells = set()
nets = [block.findBTerm(port).getNet() for port in CLOCK_PORTS]
while nets:
    net = nets.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal():
            continue
        if inst.getName() in clock_cells or not CLOCK_PASS.match(inst.getMaster().getName()):
            continue
        clock_cells.add(inst.getName())
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                nets.append(output.getNet())


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]


def worst_slack(inst, side):
    worst = float("inf")
    for iterm in signal_iterms(inst):
        for edge in (Timing.Rise, Timing.Fall):
            slack = timing.getPinSlack(iterm, edge, side)
            if not timing.isTimeInf(slack):
                worst = min(worst, slack * 1e12)
    return worst


def leakage_mw(corner, macros):
    return sum(timing.staticPower(inst, corners[corner]) for inst in block.getInsts()
               if inst.getMaster().isBlock() == macros) * 1e3


def flavour_counts():
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or PHYSICAL_ONLY.match(name):
            continue
        counts[name.rsplit("_", 1)[1]] += 1
    return counts


def summary(stage):
    counts = flavour_counts()
    cells = sum(counts.values())
    setup = float(tcl("sta::worst_slack -corner SS -max"))
    hold = float(tcl("sta::worst_slack -corner FF -min"))
    shares = " ".join(f"{flavour}VT {100 * counts[flavour] / cells:.1f}%" for flavour in ("R", "L", "SL"))
    say(f"{stage}: {cells} cells, {shares}, setup WNS {setup:.1f} ps at SS, hold WNS {hold:.1f} ps at FF")
    for corner in ("TT", "SS"):
        say(f"{stage}: {corner} leakage {leakage_mw(corner, False):.4f} mW in standard cells, "
            f"{leakage_mw(corner, True):.4f} mW in the SRAMs")


summary("before")

# Candidates, most slack first
candidates = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PHYSICAL_ONLY.match(name) or not name.endswith(LVT):
        continue
    if inst.getName() in clock_cells:
        continue
    twin = db.findMaster(name[: -len(LVT)] + RVT)
    if twin is None:
        continue
    candidates.append((worst_slack(inst, Timing.Max), inst, master, twin))
candidates.sort(key=lambda entry: -entry[0])
say(f"candidates: {len(candidates)} LVT cells off the clock network, {len(clock_cells)} clock cells kept")

# Cells with a wide margin all at once
# At SS an RVT cell is about 1.25 times as slow as its LVT twin (INVx2, from the kit's
# tables), so a path with this much slack still meets the margin with every cell on it
# swapped. Any cell that misses it
# all the same goes back before the finer pass.
bulk = [entry for entry in candidates if entry[0] >= args.bulk_slack]
for slack, inst, master, twin in bulk:
    inst.swapMaster(twin)
reverted = 0
for slack, inst, master, twin in bulk:
    if worst_slack(inst, Timing.Max) < args.setup_margin or worst_slack(inst, Timing.Min) < args.hold_margin:
        inst.swapMaster(master)
        reverted += 1
say(f"bulk: {len(bulk) - reverted} cells with at least {args.bulk_slack:.0f} ps of slack moved to RVT, {reverted} put back")
candidates = candidates[len(bulk):]

# Swap one cell at a time
# Each swap is kept only if every path through the cell still meets both margins. The
# paths through its driver see only the small change of input capacitance, so they are
# checked once at the end.
# The pass stops at the target share, which leaves room above the specification's floor
# of 30% and keeps the run near half an hour.
started = time.time()
swapped = len(bulk) - reverted
counts = flavour_counts()
wanted = int(args.target_rvt / 100 * sum(counts.values())) - counts["R"] + swapped
for slack, inst, master, twin in candidates:
    if slack < 2 * args.setup_margin or swapped >= wanted:
        break
    inst.swapMaster(twin)
    if worst_slack(inst, Timing.Max) < args.setup_margin or worst_slack(inst, Timing.Min) < args.hold_margin:
        inst.swapMaster(master)
        continue
    swapped += 1
    if swapped % 2000 == 0:
        say(f"swap: {swapped} cells in {time.time() - started:.0f} s")
say(f"swap: {swapped} cells moved to RVT in {time.time() - started:.0f} s")

summary("after")

# Electrical limits
tcl("report_check_types -max_slew -max_capacitance -max_fanout -violators > "
    + os.path.join(os.path.dirname(args.report), "eco_vt_electrical.rpt"))

design.writeDb(args.out)
report.close()
