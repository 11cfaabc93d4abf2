"""Deliberate test bugs in a copy of a built database, written back in place."""

import argparse
import json
import re
import sys

import odb

SRAM_MASTER = "fakeram7_256x32"
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"plant: no instance {name}")
    return inst


def swap_scan_flops(block, args):
    chains = {entry["chain"]: entry["flops"] for entry in json.load(open(args.chains))["chains"]}
    flops = chains[args.chain][args.position:args.position + 3]
    if len(flops) < 3:
        sys.exit(f"plant: chain {args.chain} has no flops {args.position} to {args.position + 2}")
    first, second, after = (find_inst(block, name).findITerm("SI") for name in flops)

    # The chain becomes ... second, first, after ...: the second flop takes the scan net that fed
    # the first, the first takes the one the second drives, and the flop after takes the first's.
    into_first, into_second, into_after = (iterm.getNet() for iterm in (first, second, after))
    for iterm, net in ((second, into_first), (first, into_after), (after, into_second)):
        iterm.disconnect()
        iterm.connect(net)
    print(f"plant: chain {args.chain} positions {args.position} and {args.position + 1} swapped: "
          f"{flops[0]} and {flops[1]}")


def downsize_clock_buffer(block, args):
    # Buffers of the clk tree above the clock gates, with the number of loads on their output
    loads = {}
    nets = [block.findBTerm("clk").getNet()]
    while nets:
        for iterm in nets.pop().getITerms():
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF") and iterm.getMTerm().getName() == "A":
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    loads[inst.getName()] = len(output.getITerms()) - 1
                    nets.append(output)
    if not loads:
        sys.exit("plant: no buffer on the clk tree")

    busiest = find_inst(block, max(loads, key=loads.get))
    flavour = FLAVOUR.search(busiest.getMaster().getName())[1]
    smallest = block.getDataBase().findMaster(f"{args.master}_ASAP7_75t_{flavour}")
    if smallest is None:
        sys.exit(f"plant: no master {args.master} in flavour {flavour}")
    print(f"plant: {busiest.getName()} with {loads[busiest.getName()]} loads, "
          f"{busiest.getMaster().getName()} to {smallest.getName()}")
    busiest.swapMaster(smallest)


def back_to_lvt(block, args):
    database = block.getDataBase()
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_ASAP7_75t_R"):
            continue
        twin = database.findMaster(name[:-1] + "L")
        if twin is not None:
            inst.swapMaster(twin)
            swapped += 1
    print(f"plant: {swapped} RVT cells back to LVT")


def flip_sram(block, args):
    upright = sorted((inst for inst in block.getInsts()
                      if inst.getMaster().getName() == SRAM_MASTER and inst.getOrient() == "R0"),
                     key=lambda inst: inst.getName())
    if not upright:
        sys.exit("plant: no upright SRAM")

    # Mirrored about its own horizontal axis and moved back onto its old bounding box, so that
    # only the orientation is wrong
    sram = upright[0]
    status = sram.getPlacementStatus()
    corner = sram.getLocation()
    sram.setPlacementStatus("PLACED")
    sram.setOrient("MX")
    sram.setLocation(*corner)
    sram.setPlacementStatus(status)
    print(f"plant: {sram.getName()} R0 to {sram.getOrient()}")


FAULTS = {
    "swap-scan-flops": swap_scan_flops,
    "downsize-clock-buffer": downsize_clock_buffer,
    "back-to-lvt": back_to_lvt,
    "flip-sram": flip_sram,
}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=FAULTS)
parser.add_argument("--odb", required=True, help="database, changed in place")
parser.add_argument("--chains", default="build/flow/scan_chains.json")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--master", default="BUFx2", help="replacement clock buffer, without its flavour")
args = parser.parse_args()

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None or db.getChip() is None:
    sys.exit(f"plant: cannot read {args.odb}")
FAULTS[args.fault](db.getChip().getBlock(), args)
odb.write_db(db, args.odb)
