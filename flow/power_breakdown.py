"""Power breakdown tables by group, unit and register group, from flow/power.tcl's cell table and the unit map."""

import argparse
import collections
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="table written by flow/power.tcl")
parser.add_argument("--units", required=True, help="unit map written by flow/units.py")
parser.add_argument("--report", help="signoff's report.json of the same database and workload")
parser.add_argument("--macro-mw", type=float, default=1.0, help="power added to each SRAM, as signoff adds it")
parser.add_argument("--clock-hz", type=float, default=1.2e9, help="clk")
parser.add_argument("--hclk-hz", type=float, default=0.6e9, help="hclk, which clocks the register block")
parser.add_argument("--out", required=True)
args = parser.parse_args()

UNITS = (("u_stream_in", "stream in"), ("u_unpack", "unpacker"), ("u_gather", "gather"), ("u_xstore", "x store"),
         ("u_lane", "lanes"), ("u_y", "reduction and rounding"), ("u_stream_out", "stream out"),
         ("u_counters", "counters"), ("u_regs", "registers"), ("top", "top level"))
GROUPS = ("clock tree", "register clock pins", "register data and output", "combinational logic",
          "repair and port buffers", "hold buffers", "SRAMs", "leakage")
REGISTER = re.compile(r"^(DFF|SDF|DLL)")
REPAIR = re.compile(r"^(place|fanout|rebuffer|wire|split|load|clone|input|output)\d")

with open(args.units) as handle:
    units = json.load(handle)
with open(args.cells) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows or "clock_pin_w" not in rows[0]:
    sys.exit(f"power_breakdown: no cell rows with clock pin power in {args.cells}")

by_group = collections.Counter()
by_unit = collections.defaultdict(collections.Counter)
registers = collections.defaultdict(lambda: collections.Counter())
gates = {}
sram_count = 0
unmapped = 0
for row in rows:
    name = row["instance"]
    cell = row["cell"]
    internal = float(row["internal_w"]) * 1e3
    switching = float(row["switching_w"]) * 1e3
    leakage = float(row["leakage_w"]) * 1e3
    dynamic = internal + switching
    unit = units.get(name)
    if unit is None:
        if dynamic + leakage == 0:
            continue
        unmapped += 1
        unit = "top"
    shares = {}
    if cell.startswith("fakeram"):
        sram_count += 1
        shares["SRAMs"] = dynamic
    elif cell.startswith("ICG") or row["clock_net"] == "1" or name.startswith("clkload"):
        shares["clock tree"] = dynamic
        if cell.startswith("ICG"):
            gates[name] = float(row["output_rate"] or 0) / float(row["clock_rate"] or 1)
    elif REGISTER.match(cell):
        clock_pin = float(row["clock_pin_w"]) * 1e3
        shares["register clock pins"] = clock_pin
        shares["register data and output"] = dynamic - clock_pin
        group = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))
        entry = registers[group]
        entry["count"] += 1
        entry["clock_pin"] += clock_pin
        entry["data"] += dynamic - clock_pin
        frequency = args.hclk_hz if unit == "u_regs" else args.clock_hz
        entry["clock_cycles"] += float(row["clock_rate"] or 0) / (2 * frequency)
        entry["output_toggles"] += float(row["output_rate"] or 0) / frequency
        entry["unit"] = UNITS.index(next(item for item in UNITS if item[0] == unit))
    elif name.startswith("hold"):
        shares["hold buffers"] = dynamic
    elif REPAIR.match(name):
        shares["repair and port buffers"] = dynamic
    else:
        shares["combinational logic"] = dynamic
    shares["leakage"] = leakage
    for group, value in shares.items():
        by_group[group] += value
        by_unit[unit][group] += value

added = sram_count * args.macro_mw
total = sum(by_group.values()) + added
standard_cells = sum(value for group, value in by_group.items() if group != "SRAMs")
sram_leakage = sum(float(row["leakage_w"]) * 1e3 for row in rows if row["cell"].startswith("fakeram"))
standard_cells -= sram_leakage

lines = []


def table(header, body):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for entry in body:
        lines.append("  ".join(str(item).ljust(width) for item, width in zip(entry, widths)).rstrip())
    lines.append(rule)
    lines.append("")


lines.append(f"Total {total:.2f} mW, of which the SRAMs {by_group['SRAMs'] + sram_leakage + added:.2f} mW "
             f"({added:.1f} mW of it added as {args.macro_mw:.1f} mW per SRAM) and the standard cells "
             f"{standard_cells:.2f} mW.")
if args.report:
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    lines.append(f"Signoff's power check read {figures['power_mw']:.2f} mW in all and "
                 f"{figures['power_mw'] - figures['macro_power_mw']:.2f} mW in the standard cells.")
if unmapped:
    lines.append(f"{unmapped} cells with power were not in the unit map and are counted at the top level.")
lines.append("")

table(["group", "mW", "share"],
      [[group, f"{by_group[group] + (added if group == 'SRAMs' else 0):.2f}",
        f"{100 * (by_group[group] + (added if group == 'SRAMs' else 0)) / total:.1f}%"] for group in GROUPS])

short = {"clock tree": "tree", "register clock pins": "clock pins", "register data and output": "reg data",
         "combinational logic": "logic", "repair and port buffers": "buffers", "hold buffers": "hold",
         "SRAMs": "SRAMs", "leakage": "leakage"}
body = []
for unit, label in UNITS:
    values = by_unit.get(unit, collections.Counter())
    body.append([label] + [f"{values[group]:.2f}" for group in GROUPS] + [f"{sum(values.values()):.2f}"])
table(["unit"] + [short[group] for group in GROUPS] + ["total"], body)

body = []
for group, entry in sorted(registers.items(), key=lambda item: -(item[1]["clock_pin"] + item[1]["data"]))[:30]:
    count = entry["count"]
    body.append([group, UNITS[entry["unit"]][1], int(count), f"{entry['clock_pin']:.3f}", f"{entry['data']:.3f}",
                 f"{entry['clock_cycles'] / count:.2f}", f"{entry['output_toggles'] / count:.3f}"])
table(["register group", "unit", "bits", "clock pin mW", "data mW", "clocked", "toggles"], body)

body = []
for group, entry in sorted(registers.items(), key=lambda item: -item[1]["clock_pin"]):
    count = entry["count"]
    if entry["clock_cycles"] / count > 0.95 and entry["output_toggles"] / count < 0.15 and count >= 8:
        body.append([group, UNITS[entry["unit"]][1], int(count), f"{entry['clock_pin']:.3f}",
                     f"{entry['output_toggles'] / count:.3f}"])
table(["clocked every cycle, holding", "unit", "bits", "clock pin mW", "toggles"], body)

openings = collections.defaultdict(list)
for name, fraction in gates.items():
    openings[re.sub(r"_\d+$", "", name)].append(fraction)
table(["clock gate", "cells", "open"],
      [[gate, len(values), f"{sum(values) / len(values):.2f}"] for gate, values in sorted(openings.items())])

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))
