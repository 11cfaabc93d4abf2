"""Hold buffers of a routed database by the class of pin they delay, with area and power.

    openroad -python -exit tests/flow/hold_buffers.py --odb DB [--power instances.tsv]
"""

import argparse
import csv
import sys
from collections import defaultdict

import odb

HOLD_PREFIX = "hold"
CLASSES = ("shift", "sram", "functional")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--power", help="signoff's power/instances.tsv for the same database")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"hold_buffers: cannot read {args.odb}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def is_hold(inst):
    return inst.getName().startswith(HOLD_PREFIX)


def end_pins(inst):
    """The pins that a chain of hold buffers finally reaches."""
    found = []
    pending = [inst]
    while pending:
        buffer = pending.pop()
        net = next(iterm for iterm in buffer.getITerms() if iterm.isOutputSignal()).getNet()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_hold(iterm.getInst()):
                pending.append(iterm.getInst())
            else:
                found.append(iterm)
    return found


def pin_class(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        return "sram"
    if iterm.getMTerm().getName() == "SI":
        return "shift"
    return "functional"


# Class of each buffer
# A buffer that serves several kinds of pin counts once, in the first class of CLASSES that it reaches.
classes = {}
for inst in block.getInsts():
    if not is_hold(inst):
        continue
    kinds = {pin_class(iterm) for iterm in end_pins(inst)}
    if not kinds:
        sys.exit(f"hold_buffers: {inst.getName()} reaches no pin")
    classes[inst.getName()] = next(kind for kind in CLASSES if kind in kinds)

power = {}
if args.power:
    with open(args.power) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    missing = [name for name in classes if name not in power]
    if missing:
        sys.exit(f"hold_buffers: {len(missing)} hold buffers have no power figure, such as {missing[0]}")

count = defaultdict(int)
area = defaultdict(float)
watts = defaultdict(float)
for name, kind in classes.items():
    master = block.findInst(name).getMaster()
    count[kind] += 1
    area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    watts[kind] += power.get(name, 0.0)

print(f"{'class':12s} {'buffers':>8s} {'area um2':>9s} {'power uW':>9s}")
for kind in CLASSES + ("total",):
    if kind == "total":
        row = (sum(count.values()), sum(area.values()), sum(watts.values()))
    else:
        row = (count[kind], area[kind], watts[kind])
    power_text = f"{row[2] * 1e6:9.1f}" if args.power else f"{'-':>9s}"
    print(f"{kind:12s} {row[0]:8d} {row[1]:9.1f} {power_text}")
