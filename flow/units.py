"""Unit of every standard cell and SRAM of the flat database, as a JSON map from instance name to unit."""

import argparse
import collections
import json
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

UNITS = ("u_stream_in", "u_unpack", "u_gather", "u_xstore", "u_lane", "u_y", "u_stream_out", "u_counters",
         "u_regs")
TOP = "top"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Registers on the nets between units take the top-level net's name, so we map them
# to the unit whose output port drives that net in the top level.
PORT_REGISTERS = {
    "s_axis_tready": "u_stream_in",
    "entry_row": "u_unpack",
    "error_event": "u_unpack",
    "free_count": "u_gather",
    "lane_value": "u_gather",
    "lane_x": "u_gather",
    "group_valid": "u_gather",
    "group_close": "u_gather",
    "group_pass_end": "u_gather",
    "block_count": "u_gather",
    "stall_event": "u_gather",
    "term0": "u_lane",
    "term1": "u_lane",
    "sum": "u_y",
    "carry": "u_y",
    "result": "u_y",
    "m_axis_tdata": "u_stream_out",
    "m_axis_tlast": "u_stream_out",
    "m_axis_tvalid": "u_stream_out",
    "credit_return": "u_stream_out",
    "enable": "u_counters",
    "clear_ack": "u_counters",
    "snap_req": "u_counters",
    "snap_data": "u_counters",
    "error": "u_counters",
    "busy_out": "u_counters",
    "clk_reset": "u_counters",
    "hrdata": "u_regs",
    "enable_raw": "u_regs",
    "clear_req_raw": "u_regs",
    "snap_ack_raw": "u_regs",
}


def register_unit(name):
    stem = re.split(r"[.\\$\[]", name, maxsplit=1)[0]
    if stem in UNITS:
        return stem
    return PORT_REGISTERS.get(stem, TOP)


db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()

# Cells and their connections
cells = [inst for inst in block.getInsts() if not PHYSICAL_ONLY.match(inst.getMaster().getName())]
driver = {}
inputs = {}
loads = collections.defaultdict(list)
for inst in cells:
    name = inst.getName()
    inputs[name] = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            driver[net.getName()] = name
        elif iterm.isInputSignal():
            inputs[name].append(net.getName())
for name, nets in inputs.items():
    for net in nets:
        if net in driver:
            loads[driver[net]].append(name)

# Registers, clock gates and SRAMs by name
unit = {inst.getName(): register_unit(inst.getName()) for inst in cells if inst.getMaster().isSequential()}
registers = set(unit)

# A gate takes the unit of the registers that its output cone reaches first. We walk
# back from every register input, clock pins included, one level of cells at a time,
# and a cell reached from several units at the same depth takes the one that reaches it
# through the most pins. So clock tree, hold and repair buffers take the unit of what
# they drive, and a net shared at the same depth goes to its larger user.
frontier = list(registers)
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for net in inputs[name]:
            source = driver.get(net)
            if source is not None and source not in unit:
                votes[source][unit[name]] += 1
    frontier = []
    for source, counter in votes.items():
        unit[source] = min(counter, key=lambda candidate: (-counter[candidate], candidate))
        frontier.append(source)

# Cells that reach no register, such as output port buffers, take their driver's unit
frontier = list(unit)
while frontier:
    reached = []
    for name in frontier:
        for load in loads[name]:
            if load not in unit:
                unit[load] = unit[name]
                reached.append(load)
    frontier = reached
for name in inputs:
    unit.setdefault(name, TOP)

# Names as the DEF reader gives them, without the database's escapes
with open(args.out, "w") as handle:
    json.dump({name.replace("\\", ""): value for name, value in unit.items()}, handle, indent=0, sort_keys=True)
counts = collections.Counter(unit.values())
print("units: " + ", ".join(f"{name} {counts[name]}" for name in UNITS + (TOP,)))
print(f"units: {len(unit)} cells, {len(registers)} registers and macros, written to {args.out}")
