"""Floorplan, SRAM, pin, scan and layer targets on the floorplan and placed databases."""

import argparse
import fnmatch
import re
import sys

import odb

UTILIZATION = (0.53, 0.55)
ASPECT = (1.47, 1.53)
SRAM_MASTER = "fakeram7_256x32"
SRAM_COUNT = 8
PIN_CHANNEL = (9.0, 11.0)
HALO = 1.0
SCAN_CHAINS = 16
SIGNAL_LAYERS = (2, 7)
POWER_ONLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# Edge of each port, in the order that the first match wins
PIN_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("h*", "south"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_*", "north"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def encloses(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap(one, other):
    return (one.xMin() < other.xMax() and other.xMin() < one.xMax()
            and one.yMin() < other.yMax() and other.yMin() < one.yMax())


# Floorplan database

def check_utilization(block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_tap(master):
            used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = used / core_area
    if UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        passed(f"starting utilization {utilization:.3f}")
    else:
        fail(f"starting utilization {utilization:.3f}, outside {UTILIZATION}")


def check_scan(block):
    enable = block.findBTerm("scan_en").getNet()
    scan_flops = 0
    plain = {}
    off_enable = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan_flops += 1
            if inst.findITerm("SE").getNet() != enable:
                off_enable += 1
        elif re.match(r"(DFF|DHL|DLL|SDFL)", name):
            plain[name] = plain.get(name, 0) + 1
    # Only the reset synchronizer and the asynchronous reset copies may stay unscanned,
    # since no scan flop has an asynchronous reset.
    unexpected = {name: count for name, count in plain.items() if not name.startswith("DFFASRHQN")}
    if scan_flops and not unexpected and not off_enable:
        passed(f"scan swap: {scan_flops} SDFH flops on scan_en, unscanned {plain or 'none'}")
    else:
        fail(f"scan swap: {scan_flops} SDFH flops, {off_enable} off scan_en, unexpected flops {unexpected}")

    for direction in ("scan_in", "scan_out"):
        count = sum(1 for bterm in block.getBTerms() if re.fullmatch(direction + r"\[\d+\]", bterm.getName()))
        if count == SCAN_CHAINS:
            passed(f"{count} {direction} ports")
        else:
            fail(f"{count} {direction} ports for {SCAN_CHAINS} planned chains")


# Placed database

def check_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    aspect = core.dx() / core.dy()
    if ASPECT[0] <= aspect <= ASPECT[1] and encloses(die, core):
        passed(f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}, "
               f"west and east the short edges")
    else:
        fail(f"core aspect {aspect:.3f}, outside {ASPECT}, or core outside the die")


def check_srams(block):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]
    if len(srams) != SRAM_COUNT:
        fail(f"{len(srams)} SRAMs, not {SRAM_COUNT}")
        return
    north = [inst for inst in srams if inst.getBBox().yMax() == core.yMax()]
    south = [inst for inst in srams if inst.getBBox().yMin() == core.yMin()]
    if len(north) == len(south) == SRAM_COUNT // 2:
        passed("four SRAMs flush with the north core edge and four with the south")
    else:
        fail(f"{len(north)} SRAMs flush north and {len(south)} south")

    for inst in srams:
        if inst.getOrient() not in ("R0", "MY") or not inst.isFixed():
            fail(f"SRAM {inst.getName()} is {inst.getOrient()}, {inst.getPlacementStatus()}")

    # Facing pairs: each mirrored SRAM has an upright partner east of it, in line, with
    # the pins of both in the channel between them.
    pairs = 0
    for left in (inst for inst in srams if inst.getOrient() == "MY"):
        box = left.getBBox()
        for right in (inst for inst in srams if inst.getOrient() == "R0"):
            other = right.getBBox()
            gap = microns(block, other.xMin() - box.xMax())
            if other.yMin() == box.yMin() and PIN_CHANNEL[0] <= gap <= PIN_CHANNEL[1]:
                pairs += 1
    if pairs == SRAM_COUNT // 2:
        passed(f"{pairs} facing SRAM pairs with a pin channel of {PIN_CHANNEL[0]} to {PIN_CHANNEL[1]} um")
    else:
        fail(f"{pairs} facing SRAM pairs, not {SRAM_COUNT // 2}")


def check_keepouts(block):
    halo = int(HALO * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    cells = [cell.getBBox() for cell in block.getInsts() if not cell.getMaster().isBlock() and cell.isPlaced()]

    # Global placement spreads cells across the blockages, so cells are judged only once
    # every one of them stands on a row.
    row_bottoms = {row.getBBox().yMin() for row in block.getRows()}
    legal = all(cell.yMin() in row_bottoms for cell in cells)

    before = len(failures)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        kept = odb.Rect(max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                        min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax()))
        if not any(encloses(blockage, kept) for blockage in blockages):
            fail(f"no placement blockage covers {inst.getName()} and its {HALO} um halo")
        if any(overlap(row.getBBox(), kept) for row in block.getRows()):
            fail(f"a row reaches into the halo of {inst.getName()}")
        inside = sum(1 for cell in cells if overlap(cell, kept)) if legal else 0
        if inside:
            fail(f"{inside} cells placed in the halo of {inst.getName()}")
    if len(failures) == before:
        judged = "rows and cells" if legal else "rows (cells are not legalized yet)"
        passed(f"every SRAM keeps a {HALO} um halo clear of {judged}")


def pin_side(block, box):
    die = block.getDieArea()
    sides = []
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    return sides


def check_pins(block):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if wanted is None or len(boxes) != 1:
            wrong.append(f"{name} ({len(boxes)} shapes, no side)")
            continue
        box = boxes[0]
        level = box.getTechLayer().getRoutingLevel()
        if pin_side(block, box) != [wanted] or not SIGNAL_LAYERS[0] <= level <= SIGNAL_LAYERS[1]:
            wrong.append(f"{name} on {pin_side(block, box)} {box.getTechLayer().getName()}, wanted {wanted}")
    if wrong:
        fail(f"{len(wrong)} pins off their side or layer: {', '.join(wrong[:8])}")
    else:
        passed("every signal pin on its data-flow edge, on a signal layer")


def check_layers(block):
    tech = block.getDataBase().getTech()
    low = block.getMinRoutingLayer()
    high = block.getMaxRoutingLayer()
    if (low, high) == SIGNAL_LAYERS:
        passed(f"signal routing on M{low} to M{high}")
    else:
        fail(f"signal routing layers M{low} to M{high}, not M{SIGNAL_LAYERS[0]} to M{SIGNAL_LAYERS[1]}")

    power_layers = set()
    for net in block.getNets():
        layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                  if not wire.isVia()}
        if net.getSigType() in ("POWER", "GROUND"):
            power_layers |= layers
        elif layers & set(POWER_ONLY_LAYERS):
            fail(f"signal net {net.getName()} has special wires on {sorted(layers)}")
        wire = net.getWire()
        if net.getSigType() not in ("POWER", "GROUND") and wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > SIGNAL_LAYERS[1]:
                    fail(f"signal net {net.getName()} is routed on {layer.getName()}")
                    break
    if set(POWER_ONLY_LAYERS) <= power_layers:
        passed(f"supply straps on {', '.join(POWER_ONLY_LAYERS)}")
    else:
        fail(f"supply straps missing on {sorted(set(POWER_ONLY_LAYERS) - power_layers)}")

    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} \
            if bterm else set()
        if layers == {SUPPLY_PIN_LAYER}:
            passed(f"{name} pins on {SUPPLY_PIN_LAYER}")
        else:
            fail(f"{name} pins on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
    if tech.findLayer(SUPPLY_PIN_LAYER) is None:
        fail(f"no layer {SUPPLY_PIN_LAYER}")


# Deliberate faults, to see each check fail on a bad database
def mutate(block, fault):
    if fault == "orientation":
        sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER)
        sram.setPlacementStatus("PLACED")
        sram.setOrient("R90")
    elif fault == "pin-side":
        bterm = block.findBTerm("s_axis_tvalid")
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        die = block.getDieArea()
        odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, die.xMax() - (box.xMax() - box.xMin()), box.yMin(), die.xMax(), box.yMax())
        bpin.setPlacementStatus("PLACED")
    elif fault == "layers":
        block.setMaxRoutingLayer(9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--mutate", choices=("orientation", "pin-side", "layers"))
    args = parser.parse_args()

    _, floorplan = load(args.floorplan)
    check_utilization(floorplan)
    check_scan(floorplan)

    _, placed = load(args.placed)
    if args.mutate:
        mutate(placed, args.mutate)
    check_outline(placed)
    check_srams(placed)
    check_keepouts(placed)
    check_pins(placed)
    check_layers(placed)

    if failures:
        sys.exit(f"floorplan check: {len(failures)} failed")
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
