"""Figure tables of the integration notes from one finished build, as list-table blocks to paste."""

import argparse
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "hclk")
INSTANCES = 64

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build", help="build folder of the run")
parser.add_argument("--run", required=True, help='run name for the captions, e.g. "run release-1.1c"')
args = parser.parse_args()

signoff = os.path.join(args.build, "signoff", "loden_spmv_eco")


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def number(value, source):
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f"unread number {value!r} in {source}")


def fixed(value, places):
    return f"{value:.{places}f}"


def scaled(value):
    total = value * INSTANCES
    return f"{total:,.0f}" if total >= 100 else f"{total:.1f}"


# Tables are printed only once every one of them is read, so that a failure leaves no partial output
output = []


def table(replaces, caption, widths, rows):
    output.append(f".. Replaces the {replaces} of the integration notes.")
    output.append("")
    output.append(f".. list-table:: {caption}".replace("\n", "\n   "))
    output.append("   :header-rows: 1")
    output.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    output.append("")
    for row in rows:
        for index, cell in enumerate(row):
            marker = "   * -" if index == 0 else "     -"
            output.append(f"{marker} {cell}" if cell else marker)
    output.append("")


# Sign-off report
report_path = os.path.join(signoff, "report.json")
try:
    report = json.loads(read(report_path))
except json.JSONDecodeError as error:
    fail(f"{report_path} is not JSON: {error}")
if report.get("name") != "loden_spmv_eco":
    fail(f"{report_path} is of {report.get('name')}, not of the recovered design loden_spmv_eco")
print(f"integration_tables: {report_path} has verdict {report.get('verdict')}", file=sys.stderr)


def figure(name):
    if name not in report.get("figures", {}):
        fail(f"{report_path} has no figure {name}")
    return number(report["figures"][name], f"figure {name}")


def item(check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry["text"]
    fail(f"{report_path} has no item {check}/{name}")


# Timing tables, one per corner of the functional mode
def timing(corner):
    path = os.path.join(signoff, "timing", "func", corner, "sta.tsv")
    result = {"path": path, "ports": set(), "sinks": {clock: [] for clock in CLOCKS}, "slacks": [], "drivers": {}}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            result["ports"].add(fields[1])
        elif fields[0] == "sink":
            if len(fields) != 4 or fields[1] not in CLOCKS:
                fail(f"unread sink row in {path}: {line}")
            result["sinks"][fields[1]].append(number(fields[3], path) * 1000)
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"unread slack row in {path}: {line}")
            result["slacks"].append(fields)
        elif fields[0] == "sdc" and fields[1] == "set_driving_cell":
            if "-lib_cell" not in fields or not fields[-1].startswith("ports:"):
                fail(f"unread driving cell row in {path}: {line}")
            result["drivers"][fields[-1][len("ports:"):]] = fields[fields.index("-lib_cell") + 1]
    if not result["ports"] or not result["slacks"]:
        fail(f"{path} has no port or slack rows")
    for clock in CLOCKS:
        if not result["sinks"][clock]:
            fail(f"{path} has no {clock} sink rows")
    return result


timings = {corner: timing(corner) for corner in CORNERS}


# Signal pins of the abstract
PIN_ROWS = (
    ("west", "``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``",
     r"s_axis_(tdata|tuser|tlast|tvalid|tready)(\[\d+\])?"),
    ("east", "``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``",
     r"m_axis_(tdata|tlast|tvalid|tready)(\[\d+\])?"),
    ("south", "``hclk``, ``hresetn`` and the AHB-Lite ports", r"h[a-z]+(\[\d+\])?"),
    ("north", "``scan_in[15:0]``", r"scan_in\[\d+\]"),
    ("north", "``rst_n``, ``clk``, ``scan_en``", r"rst_n|clk|scan_en"),
    ("north", "``scan_out[15:0]``", r"scan_out\[\d+\]"),
)

lef_path = os.path.join(args.build, "eco", "loden_spmv.lef")
lef = read(lef_path)
size = re.search(r"^  SIZE (\S+) BY (\S+) ;$", lef, re.M)
if not size:
    fail(f"{lef_path} has no SIZE")
width, height = number(size[1], lef_path), number(size[2], lef_path)
blocks = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M)
if not blocks or len(blocks) != len(re.findall(r"^  PIN ", lef, re.M)):
    fail(f"unread PIN blocks in {lef_path}")

pins = [[] for _ in PIN_ROWS]
for name, body in blocks:
    if name in ("VDD", "VSS"):
        continue
    shapes = re.findall(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
    if len(shapes) != 1:
        fail(f"pin {name} in {lef_path} has {len(shapes)} shapes, not one")
    layer, *box = shapes[0]
    x0, y0, x1, y1 = (number(value, lef_path) for value in box)
    if x0 == 0:
        edge, position = "west", (y0 + y1) / 2
    elif abs(x1 - width) < 1e-6:
        edge, position = "east", (y0 + y1) / 2
    elif y0 == 0:
        edge, position = "south", (x0 + x1) / 2
    elif abs(y1 - height) < 1e-6:
        edge, position = "north", (x0 + x1) / 2
    else:
        fail(f"pin {name} in {lef_path} does not touch the outline")
    matches = [index for index, row in enumerate(PIN_ROWS) if re.fullmatch(row[2], name)]
    if len(matches) != 1:
        fail(f"pin {name} in {lef_path} belongs to {len(matches)} rows of the pin table")
    if PIN_ROWS[matches[0]][0] != edge:
        fail(f"pin {name} in {lef_path} is on the {edge} edge, not the {PIN_ROWS[matches[0]][0]}")
    pins[matches[0]].append((position, layer, name))

rows = [("edge", "ports", "layer", "pins", "span (um)")]
for (edge, text, _), group in zip(PIN_ROWS, pins):
    names = {pin[2].split("[")[0] for pin in group}
    for named in re.findall(r"``(\w+)", text):
        if named not in names:
            fail(f"{lef_path} has no pin {named} on the {edge} edge")
    layers = {pin[1] for pin in group}
    if len(layers) != 1:
        fail(f"the pins {text} in {lef_path} are on layers {sorted(layers)}")
    positions = sorted(pin[0] for pin in group)
    rows.append((edge, text, layers.pop(), str(len(group)), f"{fixed(positions[0], 2)} to {fixed(positions[-1], 2)}"))
table("signal pin table in section Outline and pins",
      f"Signal pins, from the abstract of {args.run} (positions along the edge from the south-west corner)",
      (10, 44, 8, 8, 30), rows)


# Clock arrival at the register clock pins
drivers = {timings[corner]["drivers"].get(clock) for corner in CORNERS for clock in CLOCKS}
if None in drivers or len(drivers) != 1:
    fail(f"the clock ports have driving cells {drivers} in the sta.tsv tables, not one cell")
driver = drivers.pop()

rows = [("clock", "corner", "earliest", "mean", "latest", "port registers from the mean", "port registers")]
for clock in CLOCKS:
    for corner in CORNERS:
        sinks = timings[corner]["sinks"][clock]
        mean = figure(f"clock_arrival_{clock}_func_{corner}_ns") * 1000
        text = item("clocks", f"port_skew/func/{corner}/{clock}")
        match = re.match(r"(\S+) ns \(at most \S+\).*; \d+ of (\d+) port registers over$", text)
        if not match:
            fail(f"unread port skew item port_skew/func/{corner}/{clock}: {text}")
        skew = number(match[1], "port skew item") * 1000
        rows.append((clock, corner, fixed(min(sinks), 1), fixed(mean, 1), fixed(max(sinks), 1), fixed(skew, 1),
                     match[2]))
table("clock arrival table in section Clocks",
      f"Clock arrival at the register clock pins from the clock pin (ps), {args.run}, with\n{driver} driving the pin",
      (12, 12, 12, 12, 12, 20, 20), rows)


# Port margins in the functional mode
INTERFACES = (
    ("matrix stream (west)", r"s_axis_\w+(\[\d+\])?"),
    ("result stream (east)", r"m_axis_\w+(\[\d+\])?"),
    ("AHB-Lite (south)", r"h(addr|wdata|rdata|sel|write|trans|size|ready|readyout|resp|resetn)(\[\d+\])?"),
    ("``rst_n`` (north)", r"rst_n"),
    ("scan (north)", r"scan_(in|out)\[\d+\]"),
)
MARGIN_ROWS = (
    ("matrix stream (west)", "in"),
    ("matrix stream (west)", "out"),
    ("result stream (east)", "in"),
    ("result stream (east)", "out"),
    ("AHB-Lite (south)", "in"),
    ("AHB-Lite (south)", "out"),
    ("``rst_n`` (north)", "in"),
    ("scan (north)", "in"),
    ("scan (north)", "out"),
)
NO_HOLD = ("``rst_n`` (north)", "in")


def interface(port, path):
    for label, pattern in INTERFACES:
        if re.fullmatch(pattern, port):
            return label
    fail(f"port {port} has a timed path in {path} but no row in the port margin table")


# An input's margin is the worst endpoint row that starts at it, and an output's is its own endpoint row
worst = {}
for corner in CORNERS:
    path = timings[corner]["path"]
    ports = timings[corner]["ports"]
    for _, kind, check, _, value, endpoint, startpoint in timings[corner]["slacks"]:
        if check.startswith("output"):
            if endpoint not in ports:
                fail(f"output check at {endpoint}, which is no port, in {path}")
            port, direction = endpoint, "out"
        elif startpoint in ports:
            port, direction = startpoint, "in"
        else:
            continue
        side = "hold" if kind == "min" else "setup"
        key = (interface(port, path), direction, side, corner)
        slack = number(value, path) * 1000
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)

unexpected = {key[:2] for key in worst} - set(MARGIN_ROWS)
if unexpected:
    fail(f"timed port paths of {sorted(unexpected)} have no row in the port margin table")

rows = [("interface", "dir", "setup SS", "setup TT", "setup FF", "hold SS", "hold TT", "hold FF",
         "worst port (setup SS, hold FF)")]
for group, direction in MARGIN_ROWS:
    cells = [group, direction]
    for side in ("setup", "hold"):
        for corner in CORNERS:
            key = (group, direction, side, corner)
            if (group, direction) == NO_HOLD and side == "hold":
                # rst_n has a false path for hold, because its synchronizer retimes both edges.
                # The notes leave these cells empty.
                if key in worst:
                    fail(f"{group} has a hold figure at {corner}, but the notes' table has no hold check for it")
                cells.append("")
                continue
            if key not in worst:
                fail(f"no {side} figure for {group} {direction} at {corner} in {timings[corner]['path']}")
            cells.append(fixed(worst[key][0], 1))
    setup_port = worst[(group, direction, "setup", "SS")][1]
    if (group, direction) == NO_HOLD:
        cells.append("no hold check")
    elif worst[(group, direction, "hold", "FF")][1] == setup_port:
        cells.append(f"``{setup_port}``")
    else:
        cells.append(f"``{setup_port}``, ``{worst[(group, direction, 'hold', 'FF')][1]}``")
    rows.append(cells)
table("port margin table in section Port budgets and margins",
      f"Port margins in functional mode (ps), {args.run}, recovered design",
      (22, 6, 9, 9, 9, 9, 9, 9, 18), rows)


# Power at TT
text = item("power", "total")
match = re.match(r"\S+ mW on the run test=(\S+), mode (\S+), corner (\S+)$", text)
if not match:
    fail(f"unread power item power/total: {text}")
if match.groups() != ("banded_workload", "func", "TT"):
    fail(f"the power figures are of {match.groups()}, not of the banded workload in mode func at TT")

instances_path = os.path.join(signoff, "power", "instances.tsv")
lines = read(instances_path).splitlines()
if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
    fail(f"{instances_path} has no header")
liberty_total = 0.0
sram_count = 0
sram_leakage = 0.0
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unread row in {instances_path}: {line}")
    liberty_total += number(fields[5], instances_path) * 1000
    if fields[1].startswith("fakeram"):
        sram_count += 1
        sram_leakage += number(fields[4], instances_path) * 1000
if sram_count == 0:
    fail(f"{instances_path} has no SRAM")

total = figure("power_mw")
leakage = figure("leakage_power_mw")
addition = total - liberty_total
rows = [("figure", "one block", f"{INSTANCES} instances")]
for label, value in (("total", total),
                     ("dynamic (total less leakage)", total - leakage),
                     ("leakage", leakage),
                     ("of which in the SRAMs", sram_leakage),
                     ("of which in the standard cells", leakage - sram_leakage),
                     ("clock network", figure("clock_power_mw")),
                     (f"SRAM addition in the total ({sram_count} x {fixed(addition / sram_count, 1)} mW)", addition)):
    rows.append((label, fixed(value, 2), scaled(value)))
table("power table in section Power",
      f"Power at TT on the banded workload (mW), {args.run}, recovered design",
      (50, 25, 25), rows)


# Leakage after recovery, from the ECO's report
eco_path = os.path.join(args.build, "eco", "eco_vt.rpt")
eco = read(eco_path)
rows = [("corner", "one block", f"{INSTANCES} instances")]
for corner in ("TT", "SS"):
    match = re.search(rf"^after: {corner} leakage (\S+) mW in standard cells, (\S+) mW in the SRAMs$", eco, re.M)
    if not match:
        fail(f"{eco_path} has no line of the {corner} leakage after recovery")
    value = number(match[1], eco_path) + number(match[2], eco_path)
    rows.append((corner, fixed(value, 2), scaled(value)))
table("leakage table in section Power",
      f"Leakage after recovery (mW), {args.run}, from the recovery ECO's report",
      (50, 25, 25), rows)


# IR drop per rail
# Only the VDD log carries the supply, since the VSS analysis runs at 0 V
log_path = os.path.join(signoff, "ir", "VDD.log")
supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", read(log_path), re.M)
if not supply:
    fail(f"{log_path} has no supply voltage")
supply = number(supply[1], log_path)

rows = [("rail", "limit", "block's drop", "worst point", "left for the chip")]
for net in ("VDD", "VSS"):
    text = item("ir", f"drop/{net}")
    match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at (\S+)", text)
    if not match:
        fail(f"unread IR item drop/{net}: {text}")
    percent, limit, millivolts = (number(value, f"IR item drop/{net}") for value in match.group(1, 2, 3))
    limit_mv = limit * supply * 10
    bank = re.fullmatch(r"u_xstore\.u_bank\[(\d+)\]\.sram_bank\.u_sram", match[4])
    place = f"SRAM of bank {bank[1]}" if bank else f"``{match[4]}``"
    rows.append((net, f"{match[2]}% ({fixed(limit_mv, 1)} mV)", f"{fixed(percent, 2)}% ({fixed(millivolts, 2)} mV)",
                 place, f"{fixed(limit - percent, 2)}% ({fixed(limit_mv - millivolts, 2)} mV)"))
table("IR drop table in section IR drop",
      f"IR drop per rail at {fixed(supply, 2)} V, {args.run}, recovered design",
      (12, 22, 22, 22, 22), rows)


# Scan chains as stitched
chains_path = os.path.join(args.build, "flow", "scan_chains.json")
try:
    chains = sorted(json.loads(read(chains_path))["chains"], key=lambda chain: chain["chain"])
    chains = [(chain["chain"], chain["scan_in"], chain["scan_out"], chain["clock"], chain["length"], chain["inverted"])
              for chain in chains]
except (json.JSONDecodeError, KeyError, TypeError) as error:
    fail(f"unread chain list in {chains_path}: {error!r}")
if not chains:
    fail(f"{chains_path} lists no chain")

groups = []
for chain, scan_in, scan_out, clock, length, inverted in chains:
    if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
        fail(f"chain {chain} in {chains_path} runs from {scan_in} to {scan_out}")
    if groups and groups[-1][1:] == (clock, length, inverted) and groups[-1][0][-1] == chain - 1:
        groups[-1][0].append(chain)
    else:
        groups.append(([chain], clock, length, inverted))

rows = [("chains", "clock", "ports", "flops each", "``scan_out`` against ``scan_in``")]
for numbers, clock, length, inverted in groups:
    if len(numbers) == 1:
        names, ports = f"{numbers[0]}", f"``[{numbers[0]}]``"
    elif len(numbers) == 2:
        names, ports = f"{numbers[0]} and {numbers[1]}", f"``[{numbers[0]}]``, ``[{numbers[1]}]``"
    else:
        names, ports = f"{numbers[0]} to {numbers[-1]}", f"``[{numbers[0]}]`` to ``[{numbers[-1]}]``"
    rows.append((names, clock, ports, f"{length:,}", "inverted" if inverted else "not inverted"))
table("scan chain table in section Scan", f"Scan chains, {args.run}", (15, 12, 18, 15, 40), rows)

print("\n".join(output).rstrip("\n"))
