#!/usr/bin/env python3
"""Scan shift simulation of every chain of the stitched netlist in Icarus Verilog."""

import argparse
import json
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CHAINS = 16
SNAPSHOT_EDGES = 16
STORAGE_CELL = re.compile(r"(DFF|SDF|DHL|DLL)")
CELL_LINE = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)(\s+)(\\\S+|\w+)(\s*\()")
KIT_FILES = ["asap7sc7p5t_*.v", "empty.v"]

# Storage cells get this delay on their outputs. The kit models have none, so without it a flop whose
# clock passes more buffers or a clock gate could take its neighbour's new value in the same time step.
OUTPUT_DELAY_PS = 10


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]}: no result after {timeout} s")
    log.write_text(" ".join(map(str, command)) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} failed, see {log}")
    return result.stdout


def plain(name):
    """Instance name without the escapes of odb or Verilog."""
    return name.lstrip("\\").replace("\\", "")


def load_chains(path, swaps):
    if not path.is_file():
        fail(f"no chain description {path}")
    chains = {}
    for entry in json.loads(path.read_text())["chains"]:
        index = entry["chain"]
        if index in chains:
            fail(f"chain {index} is described twice")
        if entry["clock"] not in ("clk", "hclk"):
            fail(f"chain {index}: clock {entry['clock']}")
        flops = [plain(name) for name in entry["flops"]]
        if entry.get("length", len(flops)) != len(flops):
            fail(f"chain {index}: length {entry['length']} against {len(flops)} flops")
        if not flops:
            fail(f"chain {index} is empty")
        chains[index] = {"clock": entry["clock"], "flops": flops, "inverted": bool(entry["inverted"])}
    missing = sorted(set(range(CHAINS)) - set(chains))
    extra = sorted(set(chains) - set(range(CHAINS)))
    if missing or extra:
        fail(f"chains missing {missing}, unexpected {extra}")

    for swap in swaps:
        match = re.fullmatch(r"(\d+):(\d+):(\d+)", swap)
        if not match or int(match[1]) not in chains:
            fail(f"--swap {swap}: expected CHAIN:POSITION:POSITION")
        flops = chains[int(match[1])]["flops"]
        first, second = int(match[2]), int(match[3])
        if max(first, second) >= len(flops):
            fail(f"--swap {swap}: chain {match[1]} has {len(flops)} flops")
        flops[first], flops[second] = flops[second], flops[first]
        print(f"expected order of chain {match[1]}: positions {first} and {second} swapped")
    return chains


def kit_models():
    """Port lists of the kit's cell models, by module name."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    folder = Path(flow_home, "platforms/asap7/verilog/stdcell")
    files = sorted(path for pattern in KIT_FILES for path in folder.glob(pattern))
    if not files:
        fail(f"no cell models in {folder}")
    models = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            ports = [port.strip() for port in (match[2] or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", match[3], re.M):
                outputs.update(name.strip() for name in declaration[1].split(","))
            models.setdefault(match[1], (ports, outputs))
    return files, models


def prepare_netlist(netlist, models, out):
    """Map every cell to the kit's RVT model and wrap storage cells with an output delay."""
    lines = netlist.read_text().splitlines(keepends=True)
    cells = {}
    used = set()
    for number, line in enumerate(lines):
        match = CELL_LINE.match(line)
        if not match:
            continue
        base = match[2]
        model = f"{base}_ASAP7_75t_R"
        used.add(model)
        kind = f"{model}_shift" if STORAGE_CELL.match(base) else model
        cells[plain(match[5])] = model
        lines[number] = f"{match[1]}{kind}{match[4]}{match[5]}{match[6]}" + line[match.end():]
    missing = sorted(model for model in used if model not in models)
    if missing:
        fail(f"no kit model for {' '.join(missing)}")

    wrappers = ["`timescale 1ps/1ps\n"]
    for model in sorted(used):
        if not STORAGE_CELL.match(model):
            continue
        ports, outputs = models[model]
        inputs = [port for port in ports if port not in outputs]
        connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})"
                                for port in ports)
        wrappers.append(f"module {model}_shift ({', '.join(ports)});\n")
        wrappers.append(f"  output {', '.join(sorted(outputs))};\n  input {', '.join(inputs)};\n")
        wrappers.append("".join(f"  wire {port}_cell;\n" for port in sorted(outputs)))
        wrappers.append(f"  {model} kit_cell ({connections});\n")
        wrappers.append("".join(f"  assign #({OUTPUT_DELAY_PS}) {port} = {port}_cell;\n" for port in sorted(outputs)))
        wrappers.append("endmodule\n\n")

    (out / "shift_netlist.v").write_text("".join(lines))
    (out / "shift_cells.v").write_text("".join(wrappers))
    return cells


def chain_pin(model, models):
    outputs = models[model][1]
    for pin in ("QN", "Q"):
        if pin in outputs:
            return pin
    fail(f"{model} has neither QN nor Q")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/stitch.odb", help="stitched database")
    parser.add_argument("--chains", default="build/flow/scan_chains.json", help="chain description")
    parser.add_argument("--out", default="build/simscripts/scan_shift", help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random tail")
    parser.add_argument("--swap", action="append", default=[], metavar="CHAIN:POSITION:POSITION",
                        help="swap two flops in the expected order of a chain")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    return parser.parse_args()


def main():
    args = parse_args()
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    odb_path = (ROOT / args.odb).resolve()
    if not odb_path.is_file():
        fail(f"no database {odb_path}")
    chains = load_chains((ROOT / args.chains).resolve(), args.swap)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Netlist from the database
    (out / "write_netlist.tcl").write_text(f"read_db {{{odb_path}}}\nwrite_verilog {{{out / 'netlist.v'}}}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(out / "write_netlist.tcl")],
        out / "write_netlist.log", args.timeout)
    kit_files, models = kit_models()
    cells = prepare_netlist(out / "netlist.v", models, out)

    listed = [name for chain in chains.values() for name in chain["flops"]]
    absent = [name for name in listed if name not in cells]
    if absent:
        fail(f"{len(absent)} chain flops not in the netlist, first {absent[:3]}")
    if len(set(listed)) != len(listed):
        fail("a flop is listed in more than one chain position")
    unchained = sorted(name for name, model in cells.items() if model.startswith("SDF") and name not in set(listed))

    # Flush patterns: 0011 repeated over the longest chain, then a random tail that fills it again
    longest = max(len(chain["flops"]) for chain in chains.values())
    head = 4 * math.ceil(longest / 4)
    edges = head + longest + SNAPSHOT_EDGES + 16
    generator = random.Random(args.seed)
    patterns = {index: [(position // 2) % 2 for position in range(head)]
                + [generator.randint(0, 1) for _ in range(edges - head)] for index in range(CHAINS)}
    with open(out / "patterns.mem", "w") as handle:
        for position in range(edges):
            handle.write("".join(str(patterns[index][position]) for index in reversed(range(CHAINS))) + "\n")

    # Harness settings and the flop probes
    on_hclk = sum(1 << index for index, chain in chains.items() if chain["clock"] == "hclk")
    probe = {index: [chain_pin(cells[name], models) for name in chain["flops"]] for index, chain in chains.items()}
    include = [
        f"localparam logic [CHAINS-1:0] ON_HCLK = {CHAINS}'h{on_hclk:04x};\n",
        f"localparam int EDGES = {edges};\n",
        f"localparam int SNAPSHOT_FROM = {head + longest};\n",
        f"localparam int SNAPSHOT_EDGES = {SNAPSHOT_EDGES};\n",
        f"localparam int CLK_PAUSE_AT = {longest // 2};\n",
        "localparam int CLK_PAUSE = 3;\n",
        f"localparam int HCLK_PAUSE_AT = {longest + 10};\n",
        "localparam int HCLK_PAUSE = 5;\n\n",
        "task automatic show_state(input int chain, input int edge_index);\n  case (chain)\n",
    ]
    for index, chain in sorted(chains.items()):
        references = ", ".join(f"dut.\\{name} .{pin}" for name, pin in zip(chain["flops"], probe[index]))
        include.append(f"    {index}: $display(\"STATE {index} %0d %b\", edge_index, {{{references}}});\n")
    include.append("  endcase\nendtask\n")
    (out / "scan_chains.svh").write_text("".join(include))

    # Simulation
    image = out / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", "-I", str(out),
         str(HERE / "scan_shift_tb.sv"), str(out / "shift_cells.v"), str(out / "shift_netlist.v"),
         str(HERE / "fakeram7_256x32.sv"), *map(str, kit_files)], out / "compile.log", args.timeout)
    log = run(["vvp", "-n", str(image), f"+patterns={out / 'patterns.mem'}"], out / "simulation.log", args.timeout)
    if "SCAN_SHIFT DONE" not in log:
        fail(f"the simulation did not finish, see {out / 'simulation.log'}")

    observed = {}
    states = {index: {} for index in chains}
    for line in log.splitlines():
        if line.startswith("OUT "):
            _, index, bits = line.split()
            observed[int(index)] = bits
        elif line.startswith("STATE "):
            _, index, edge, bits = line.split()
            states[int(index)][int(edge)] = bits

    # Compare
    failures = []
    print(f"{'chain':>5} {'clock':5} {'flops':>5} {'inverted':8} {'scan_out bits':>13} {'mismatches':>10} "
          f"{'flops out of place':>18}")
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        pattern = patterns[index]
        bits = observed.get(index, "")
        if len(bits) != edges or len(states[index]) != SNAPSHOT_EDGES:
            fail(f"chain {index}: incomplete simulation output")

        compared = range(length, edges)
        wrong = [edge for edge in compared if bits[edge] != str(pattern[edge - length] ^ chain["inverted"])]

        # Each flop must hold its own position's bit, inverted once for every QN up to and including it.
        misplaced = []
        inversion = 0
        for position, name in enumerate(chain["flops"]):
            inversion ^= probe[index][position] == "QN"
            for edge, state in states[index].items():
                if state[position] != str(pattern[edge - 1 - position] ^ inversion):
                    misplaced.append((position, name))
                    break
        print(f"{index:5d} {chain['clock']:5} {length:5d} {str(chain['inverted']):8} {len(compared):13d} "
              f"{len(wrong):10d} {len(misplaced):18d}")
        if wrong:
            failures.append(f"chain {index}: scan_out differs in {len(wrong)} of {len(compared)} bits, first at "
                            f"edge {wrong[0]} (expected {pattern[wrong[0] - length] ^ chain['inverted']}, "
                            f"got {bits[wrong[0]]})")
        if misplaced:
            shown = ", ".join(f"{position} {name}" for position, name in misplaced[:4])
            failures.append(f"chain {index}: {len(misplaced)} flops do not hold their position's bit: {shown}")
        if inversion != chain["inverted"]:
            failures.append(f"chain {index}: the flops invert {inversion} times mod 2, the description says "
                            f"{int(chain['inverted'])}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops are in no chain, first {unchained[:3]}")

    print(f"scan_shift: {len(listed)} flops in {len(chains)} chains, {edges} shift edges, "
          f"{time.monotonic() - started:.0f} s")
    if failures:
        for line in failures:
            print(f"  {line}")
        print("SCAN_SHIFT FAIL")
        sys.exit(1)
    print("SCAN_SHIFT PASS")


if __name__ == "__main__":
    main()
