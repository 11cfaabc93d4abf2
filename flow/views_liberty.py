"""Derated SDF for the Liberty views, derated output tables, and the early model's assembly."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
actions = parser.add_subparsers(dest="action", required=True)
derate = actions.add_parser("derate", help="scale a nominal SDF to the derates of the constraints")
derate.add_argument("--sdf", required=True)
derate.add_argument("--out", required=True)
derate.add_argument("--delays", required=True, choices=("late", "early"),
                    help="late: early and late derates, as flat timing takes them; early: early delays only")
derate.add_argument("--derate", nargs=3, action="append", default=[], metavar=("SCOPE", "SIDE", "FACTOR"),
                    help="cell, net or a library cell's name; early or late; factor")
derate.add_argument("--clock-ports", nargs="+", required=True)
derate.add_argument("--margin", type=float, required=True, help="ps, early clock arrivals earlier, late later")
outputs = actions.add_parser("outputs", help="derate the load dependence of a model's output arcs")
outputs.add_argument("--lib", required=True)
outputs.add_argument("--out", required=True)
outputs.add_argument("--delays", required=True, choices=("late", "early"))
outputs.add_argument("--derate", nargs=3, action="append", default=[], metavar=("SCOPE", "SIDE", "FACTOR"))
early = actions.add_parser("early", help="early model: output arcs of one model, every other pin of the late one")
early.add_argument("--late", required=True)
early.add_argument("--outputs", required=True)
early.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"views_liberty: {message}")


TRIPLE = re.compile(r"\((-?[\d.]+)::(-?[\d.]+)\)")


def triples(line):
    return [[float(low), float(high)] for low, high in TRIPLE.findall(line)]


def write_triples(line, values):
    found = iter(values)
    return TRIPLE.sub(lambda _: "({:.4f}::{:.4f})".format(*next(found)), line)


def derate_factors():
    factors = {}
    for scope, side, factor in args.derate:
        if side not in ("early", "late"):
            fail(f"derate side {side} is neither early nor late")
        factors.setdefault(scope, {})[side] = float(factor)
    for scope in ("cell", "net"):
        if set(factors.get(scope, {})) != {"early", "late"}:
            fail(f"no early and late {scope} derate was given")
    return factors


def scaled_sdf():
    factors = derate_factors()

    with open(args.sdf) as handle:
        lines = handle.read().split("\n")

    # Nets from input ports
    # OpenSTA puts the port driver's delay on the port's wires. The integrator's timing adds
    # it at the pin, so each wire keeps only its delay beyond that to the nearest load.
    port_wires = {}
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) > 2 and words[0] == "(INTERCONNECT" and "/" not in words[1]:
            port_wires.setdefault(words[1], []).append(number)
    nearest = {}
    for port, numbers in port_wires.items():
        delays = [triples(lines[number]) for number in numbers]
        nearest[port] = [[min(wire[edge][field] for wire in delays) for field in (0, 1)]
                         for edge in range(len(delays[0]))]
    missing = set(args.clock_ports) - set(port_wires)
    if missing:
        fail(f"no wire from clock port {' '.join(sorted(missing))} in {args.sdf}")

    kept = []
    cell_type = None
    check_depth = 0
    scaled = 0
    for line in lines:
        words = line.split()

        # Timing checks are left to the libraries
        if check_depth:
            check_depth += line.count("(") - line.count(")")
            continue
        if words and words[0] == "(TIMINGCHECK":
            check_depth = line.count("(") - line.count(")")
            continue

        if words and words[0] == "(CELLTYPE":
            cell_type = words[1].strip('")')
        if words and words[0] in ("(IOPATH", "(INTERCONNECT", "(COND"):
            values = triples(line)
            if not values:
                if words[0] != "(COND":
                    fail(f"no delay read in: {line.strip()}")
                kept.append(line)
                continue
            if "(INTERCONNECT" in words:
                scope = "net"
                source = words[1]
                if source in nearest:
                    values = [[value - base for value, base in zip(edge, start)]
                              for edge, start in zip(values, nearest[source])]
            else:
                scope = cell_type if cell_type in factors else "cell"
            early_factor, late_factor = factors[scope]["early"], factors[scope]["late"]
            if args.delays == "late":
                values = [[low * early_factor, high * late_factor] for low, high in values]
            else:
                values = [[low * early_factor, low * early_factor] for low, _ in values]
            if words[0] == "(INTERCONNECT" and words[1] in args.clock_ports:
                if args.delays == "late":
                    values = [[low - args.margin, high + args.margin] for low, high in values]
                else:
                    values = [[low - args.margin, high - args.margin] for low, high in values]
            line = write_triples(line, values)
            scaled += 1
        kept.append(line)
    if check_depth:
        fail(f"{args.sdf} ends inside a timing check")
    if not scaled:
        fail(f"no delay found in {args.sdf}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(kept))


PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.S | re.M)
DELAY_TABLE = re.compile(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"')


# write_timing_model adds the load dependence of an output arc from the driver's library
# table, at nominal delay. Each step up the load index gets the cell derate here, counted
# from the first index (1.44 fF). The step below it, from the arc's own load, keeps its
# nominal delay, which is about 0.2 ps off.
def derated_outputs():
    factor = derate_factors()["cell"][args.delays]
    with open(args.lib) as handle:
        text = handle.read()
    tables = 0

    def derate_table(found):
        nonlocal tables
        values = [float(value) for value in found[2].split(",")]
        tables += 1
        return found[1] + ",".join(f"{values[0] + factor * (value - values[0]):.5f}" for value in values) + '"'

    def derate_pin(found):
        if "direction : output;" not in found[2]:
            return found[0]
        return DELAY_TABLE.sub(derate_table, found[0])

    text = PIN.sub(derate_pin, text)
    if not tables:
        fail(f"no output delay table in {args.lib}")
    with open(args.out, "w") as handle:
        handle.write(text)


def early_model():
    with open(args.late) as handle:
        late_pins = {found[1]: found[0] for found in PIN.finditer(handle.read())}
    with open(args.outputs) as handle:
        text = handle.read()
    output_pins = {found[1] for found in PIN.finditer(text)}
    if not late_pins or output_pins != set(late_pins):
        fail(f"{args.late} and {args.outputs} do not have the same pins")

    def pick(found):
        return found[0] if "direction : output;" in found[2] else late_pins[found[1]]

    with open(args.out, "w") as handle:
        handle.write(PIN.sub(pick, text))


if args.action == "derate":
    scaled_sdf()
elif args.action == "outputs":
    derated_outputs()
else:
    early_model()
