"""Scan stitching: sixteen chains by location, fifteen on clk and chain 15 on hclk."""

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

# Serpentine bands of four rows inside each chain's stripe
BAND_HEIGHT = 4 * 0.27

PORT_BUFFER = "BUFx2_ASAP7_75t_R"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/setup.tcl")
design.readDb(os.path.join(OUT_DIR, "place.odb"))
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def clock_root(flop):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        driver = drivers[0].getInst()
        kind = next((prefix for prefix in CLOCK_PASS_PINS if driver.getMaster().getName().startswith(prefix)), None)
        if kind is None:
            break
        net = driver.findITerm(CLOCK_PASS_PINS[kind][0]).getNet()
    raise RuntimeError(f"no clock port found behind {flop.getName()}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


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


def serpentine(flops, descending):
    """Order by bands of rows, alternating direction in x, from north to south or back."""
    def key(flop):
        x, y = centre(flop)
        band = int(y // BAND_HEIGHT)
        band_rank = -band if descending else band
        return band_rank, x if band % 2 == 0 else -x
    return sorted(flops, key=key)


def order_stripe(flops):
    """A chain that runs south along the west half of its stripe and back north along the east half,
    so that both ends lie near the north edge, where the scan pins are."""
    by_x = sorted(flops, key=lambda flop: centre(flop)[0])
    half = len(by_x) // 2
    return serpentine(by_x[:half], True) + serpentine(by_x[half:], False)


def keep_sync_off_end(chain):
    """Move a synchronizer's first stage off the chain's end, where scan_out would load it."""
    for position in range(len(chain) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(chain[position].getName()):
            chain.append(chain.pop(position))
            return chain
    raise RuntimeError("a chain holds only synchronizer first stages")


# Flops by clock
flops = {"clk": [], "hclk": []}
for inst in block.getInsts():
    if SCAN_FLOP.match(inst.getMaster().getName()):
        root = clock_root(inst)
        if root not in flops:
            raise RuntimeError(f"{inst.getName()} is clocked by {root}")
        flops[root].append(inst)
print(f"scan flops: {len(flops['clk'])} on clk, {len(flops['hclk'])} on hclk")

# Chains
# clk flops are cut into vertical stripes of equal count, one chain each, west to east.
stripes = split_even(sorted(flops["clk"], key=lambda flop: centre(flop)[0]), CLK_CHAINS)
chains = [(index, "clk", order_stripe(stripe)) for index, stripe in enumerate(stripes)]
chains.append((HCLK_CHAIN, "hclk", order_stripe(flops["hclk"])))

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
