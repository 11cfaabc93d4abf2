"""Placed standard cells by threshold flavour, against the specification's Vt mix."""

import argparse
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--min-rvt", type=float, default=30.0, help="percent of the cell count")
parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of the cell count")
parser.add_argument("--report-only", action="store_true")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    sys.exit(f"vt_mix: no design in {args.odb}")
dbu = block.getDbUnitsPerMicron()

count = {flavour: 0 for flavour in NAMES}
area = {flavour: 0.0 for flavour in NAMES}
unknown = set()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
        continue
    if not inst.isPlaced():
        sys.exit(f"vt_mix: {inst.getName()} is not placed")
    match = FLAVOUR.search(master.getName())
    if not match:
        unknown.add(master.getName())
        continue
    count[match[1]] += 1
    area[match[1]] += master.getWidth() * master.getHeight() / dbu / dbu
if unknown:
    sys.exit(f"vt_mix: cells of no known flavour: {' '.join(sorted(unknown))}")

cells = sum(count.values())
total_area = sum(area.values())
if not cells:
    sys.exit("vt_mix: no standard cells found")
print(f"{'flavour':8s} {'cells':>8s} {'share':>7s} {'area um2':>10s} {'share':>7s}")
for flavour in ("R", "L", "SL"):
    print(f"{NAMES[flavour]:8s} {count[flavour]:8d} {100 * count[flavour] / cells:6.1f}% "
          f"{area[flavour]:10.1f} {100 * area[flavour] / total_area:6.1f}%")
print(f"{'total':8s} {cells:8d} {'':7s} {total_area:10.1f}")

rvt = 100 * count["R"] / cells
slvt = 100 * count["SL"] / cells
misses = []
if rvt < args.min_rvt:
    misses.append(f"RVT {rvt:.1f}% is under {args.min_rvt:.0f}%")
if slvt > args.max_slvt:
    misses.append(f"SLVT {slvt:.1f}% is over {args.max_slvt:.0f}%")
for miss in misses:
    print(f"vt_mix: {miss}")
if misses and not args.report_only:
    sys.exit(1)
print("vt_mix: " + ("report only" if args.report_only else "within the Vt mix"))
