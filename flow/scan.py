"""Scan swap: every DFFHQN flop becomes the SDFH flop of the same drive and flavour."""

import re

import odb

PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
STORAGE = re.compile(r"(DFF|DHL|DLL)")


def swap_flops(db, block, scan_enable="scan_en"):
    """Swap the flops in place and return {old master: count} of sequential cells left as they were."""
    enable_net = block.findBTerm(scan_enable).getNet()
    if enable_net is None:
        enable_net = odb.dbNet_create(block, scan_enable)
        block.findBTerm(scan_enable).connect(enable_net)

    swapped = 0
    kept = {}
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        match = PLAIN_FLOP.match(master.getName())
        if not match:
            if STORAGE.match(master.getName()):
                kept[master.getName()] = kept.get(master.getName(), 0) + 1
            continue
        scan_master = db.findMaster(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}")
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        name = inst.getName()
        odb.dbInst_destroy(inst)

        scan_flop = odb.dbInst_create(block, scan_master, name)
        if nets["QN"] is None:
            nets["QN"] = odb.dbNet_create(block, name + "_qn")
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(enable_net)

        # Until the chains are stitched, SI takes the flop's own QN. Function is unchanged
        # while scan_en is low, and the short loop stands in for the wire and hold load
        # of the chain link that replaces it.
        scan_flop.findITerm("SI").connect(nets["QN"])
        swapped += 1
    return swapped, kept
