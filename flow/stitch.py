"""Scan stitching after the clock tree: sixteen chains in tree order, fifteen on clk and chain 15 on hclk."""

import json
import os
import re

import odb
from openroad import Design, Tech

OUT_DIR = os.environ["OUT_DIR"]

CLK_CHAINS = 15
HCLK_CHAIN = 15
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_")
SYNC_FIRST_STAGE = re.compile(r"stage\\?\[0\\?\]\.stage_q|u_reset\.stage_q\\?\[0\\?\]")
CLOCK_PASS_PINS = {"ICG": ("CLK", "GCLK"), "BUF": ("A", "Y"), "INV": ("A", "Y")}

PORT_BUFFER = "BUFx2_ASAP7_75t_R"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/setup.tcl")
design.readDb(os.path.join(OUT_DIR, "tree.odb"))
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def clock_pass(inst):
    """The input and output pins of a cell that the clock passes through, or None."""
    name = inst.getMaster().getName()
    return next((pins for prefix, pins in CLOCK_PASS_PINS.items() if name.startswith(prefix)), None)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_first(items, position, place):
    """Items in a greedy tour from a position, each next to the one before."""
    ordered = []
    pending = list(items)
    while pending:
        following = min(pending, key=lambda item: distance(place(item), position))
        pending.remove(following)
        ordered.append(following)
        position = place(following)
    return ordered


def tree_order(net, position):
    """Scan flops below a clock net in depth-first order of the tree.

    A leaf's own flops come first, in a short tour, and then its child branches, the
    nearest first, so that consecutive flops share a leaf buffer or hang on sibling leaves."""
    sinks, branches = [], []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pins = clock_pass(inst)
        if pins and iterm.getMTerm().getName() == pins[0]:
            output = inst.findITerm(pins[1]).getNet()
            if output is not None:
                branches.append((inst, output))
        elif SCAN_FLOP.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "CLK":
            sinks.append(inst)
    order = nearest_first(sinks, position, centre)
    if order:
        position = centre(order[-1])
    for inst, output in nearest_first(branches, position, lambda branch: centre(branch[0])):
        below = tree_order(output, position)
        if below:
            position = centre(below[-1])
        order += below
    return order


def split_even(items, parts):
    """Consecutive slices whose lengths differ by one at most."""
    size, extra = divmod(len(items), parts)
    slices = []
    start = 0
    for index in range(parts):
        end = start + size + (1 if index < extra else 0)
        slices.append(items[start:end])
        start = end
    return slices


def keep_sync_off_end(chain):
    """Move a synchronizer's first stage off the chain's end, where scan_out would load it."""
    for position in range(len(chain) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(chain[position].getName()):
            chain.append(chain.pop(position))
            return chain
    raise RuntimeError("a chain holds only synchronizer first stages")


# Flops in tree order, by clock
# Every scan flop must be found below exactly one clock port.
flops = {}
for clock in ("clk", "hclk"):
    root = block.findBTerm(clock).getNet()
    flops[clock] = tree_order(root, centre(block.findBTerm(clock)))
found = flops["clk"] + flops["hclk"]
scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
if len(found) != len(scan_flops) or len(set(found)) != len(found):
    raise RuntimeError(f"{len(scan_flops)} scan flops, {len(set(found))} found below the clock ports")
print(f"scan flops: {len(flops['clk'])} on clk, {len(flops['hclk'])} on hclk")

# Chains
chains = [(index, "clk", chain) for index, chain in enumerate(split_even(flops["clk"], CLK_CHAINS))]
chains.append((HCLK_CHAIN, "hclk", flops["hclk"]))

buffer_master = db.findMaster(PORT_BUFFER)
record = []
for index, clock, chain in chains:
    keep_sync_off_end(chain)

    # Scan input through a port buffer placed at the pin
    scan_in = block.findBTerm(f"scan_in[{index}]")
    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(in_net)
    if in_net.getITerms():
        raise RuntimeError(f"scan_in[{index}] already has loads")
    port_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    port_buffer.findITerm("A").connect(in_net)
    previous = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    port_buffer.findITerm("Y").connect(previous)
    pin_box = scan_in.getBBox()
    port_buffer.setLocation(pin_box.xMin(), pin_box.yMin() - 2 * int(0.27 * dbu))
    port_buffer.setPlacementStatus("PLACED")

    # Each flop's SI from the QN before it
    for flop in chain:
        flop.findITerm("SI").disconnect()
        flop.findITerm("SI").connect(previous)
        previous = flop.findITerm("QN").getNet()

    # Last QN to scan_out in place of the tie cell
    scan_out = block.findBTerm(f"scan_out[{index}]")
    out_net = scan_out.getNet()
    driver = next(iterm for iterm in out_net.getITerms() if iterm.isOutputSignal())
    while not driver.getInst().getMaster().getName().startswith("TIE"):
        input_net = driver.getInst().findITerm("A").getNet()
        driver = next(iterm for iterm in input_net.getITerms() if iterm.isOutputSignal())
    tie_net = driver.getNet()
    tie = driver.getInst()
    driver.disconnect()
    for iterm in list(tie_net.getITerms()):
        iterm.disconnect()
        iterm.connect(previous)
    odb.dbNet_destroy(tie_net)
    if not any(iterm.getNet() is not None and not iterm.getMTerm().getSigType() in ("POWER", "GROUND")
               for iterm in tie.getITerms()):
        odb.dbInst_destroy(tie)

    record.append({"chain": index, "clock": clock, "scan_in": f"scan_in[{index}]",
                   "scan_out": f"scan_out[{index}]", "length": len(chain),
                   "inverted": len(chain) % 2 == 1, "flops": [flop.getName() for flop in chain]})
    print(f"chain {index:2d} {clock:4s} {len(chain)} flops, ends at {chain[-1].getName()}")

# Legal placement of the port buffers
tcl("detailed_placement")
tcl("check_placement -verbose")

design.writeDb(os.path.join(OUT_DIR, "stitch.odb"))
with open(os.path.join(OUT_DIR, "scan_chains.json"), "w") as handle:
    json.dump({"chains": record}, handle, indent=1)
