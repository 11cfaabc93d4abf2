"""The LEF abstract against the routed database: outline, pins and obstructions."""

import argparse
import os
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--odb", required=True)
args = parser.parse_args()

problems = []


def fail(message):
    print(f"check_lef: FAIL: {message}")
    sys.exit(1)


for path in (args.lef, args.odb):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Routed database
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"no design in {args.odb}")
die = block.getDieArea()
name = block.getName()

# Abstract, read into a database of its own on the kit's technology
abstract_db = odb.dbDatabase.create()
odb.read_lef(abstract_db, os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef"))
odb.read_lef(abstract_db, args.lef)
master = abstract_db.findMaster(name)
if master is None:
    fail(f"{args.lef} has no macro {name}")
if abstract_db.getTech().getDbUnitsPerMicron() != block.getDbUnitsPerMicron():
    fail("the abstract and the database use different database units")

# Outline
if master.getType() != "BLOCK":
    problems.append(f"class {master.getType()}, not BLOCK")
if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
    problems.append(f"size {master.getWidth()} by {master.getHeight()}, the die is {die.dx()} by {die.dy()}")
width, height = master.getWidth(), master.getHeight()


def side(shapes):
    """Edge of the outline that a pin's shapes touch, from the abstract's origin."""
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 == 0:
            edges.add("west")
        if x1 == width:
            edges.add("east")
        if y0 == 0:
            edges.add("south")
        if y1 == height:
            edges.add("north")
    return "/".join(sorted(edges)) or "inside"


# Pins: direction, use, layer and shapes
routed = {}
for bterm in block.getBTerms():
    shapes = sorted((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                     box.xMax() - die.xMin(), box.yMax() - die.yMin())
                    for pin in bterm.getBPins() for box in pin.getBoxes())
    routed[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
abstract = {}
for mterm in master.getMTerms():
    shapes = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for pin in mterm.getMPins() for box in pin.getGeometry())
    abstract[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)

for pin in sorted(set(routed) - set(abstract)):
    problems.append(f"pin {pin} is missing from the abstract")
for pin in sorted(set(abstract) - set(routed)):
    problems.append(f"pin {pin} is not a port of the database")
sides = Counter()
for pin in sorted(set(routed) & set(abstract)):
    (routed_direction, routed_use, routed_shapes) = routed[pin]
    (abstract_direction, abstract_use, abstract_shapes) = abstract[pin]
    if not abstract_shapes:
        problems.append(f"pin {pin} has no shape in the abstract")
        continue
    if (routed_direction, routed_use) != (abstract_direction, abstract_use):
        problems.append(f"pin {pin} is {abstract_direction} {abstract_use} in the abstract, "
                        f"{routed_direction} {routed_use} in the database")
    if routed_shapes != abstract_shapes:
        problems.append(f"pin {pin} has shapes {abstract_shapes[:2]} in the abstract, {routed_shapes[:2]} in the database")
    if routed_use == "SIGNAL":
        where = side(abstract_shapes)
        if where != side(routed_shapes) or where == "inside" or "/" in where:
            problems.append(f"pin {pin} is on the {where} edge of the abstract, {side(routed_shapes)} in the database")
        layers = "/".join(sorted({shape[0] for shape in abstract_shapes}))
        sides[where, layers] += 1
    else:
        sides[f"supply {pin}", "/".join(sorted({shape[0] for shape in abstract_shapes}))] += len(abstract_shapes)

# Metal of the block by layer: signal routing, supply wiring, and the cells' and SRAMs' own
used = Counter()
decoder = odb.dbWireDecoder()
wire_ops = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        decoder.begin(wire)
        while (operation := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if operation in wire_ops:
                used[decoder.getLayer().getName()] += 1
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                used[box.getTechLayer().getName()] += 1
for cell in {inst.getMaster() for inst in block.getInsts()}:
    for box in cell.getObstructions():
        used[box.getTechLayer().getName()] += 1
    for mterm in cell.getMTerms():
        for pin in mterm.getMPins():
            for box in pin.getGeometry():
                used[box.getTechLayer().getName()] += 1
routing_layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
metal = [layer for layer in routing_layers if used[layer]]

# Obstructions: each layer with metal is covered over the whole outline
covered = set()
obstructed = Counter()
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    obstructed[layer] += 1
    if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > width or box.yMax() > height:
        problems.append(f"an obstruction on {layer} reaches outside the outline")
    if box.xMin() <= 0 and box.yMin() <= 0 and box.xMax() >= width and box.yMax() >= height:
        covered.add(layer)
for layer in metal:
    if layer not in obstructed:
        problems.append(f"{layer} carries metal in the database but has no obstruction in the abstract")
    elif layer not in covered:
        problems.append(f"the obstruction on {layer} does not cover the outline")

print(f"check_lef: {master.getName()} {width / block.getDbUnitsPerMicron():g} by "
      f"{height / block.getDbUnitsPerMicron():g} um, {len(abstract)} pins, {len(routed)} ports in the database")
for (where, layers), count in sorted(sides.items()):
    print(f"  {where:12s} {layers:6s} {count:4d} {'shapes' if where.startswith('supply') else 'pins'}")
print(f"  metal in the database on {' '.join(metal)}")
print(f"  obstructed over the outline: {' '.join(layer for layer in routing_layers if layer in covered)}")
for problem in problems[:20]:
    print(f"check_lef: {problem}")
if len(problems) > 20:
    print(f"check_lef: and {len(problems) - 20} more")
if problems:
    print(f"check_lef: FAIL: {len(problems)} {'difference' if len(problems) == 1 else 'differences'} "
          f"between the abstract and the database")
    sys.exit(1)
print("check_lef: pass, the abstract matches the routed database")
