"""Clock tree skew, insertion delay, port register skew and slew at every pin of the tree, by mode and corner.

Each mode and corner is timed in an OpenROAD session of its own, as sign-off does.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}
CORNERS = ("SS", "TT", "FF")
CLOCK_PORTS = ("clk", "hclk")
RESULT = "clock_tree_result "

# Cells the clock passes through, with their input and output pins
PASS_PINS = {"BUF": ("A", "Y"), "INV": ("A", "Y"), "ICG": ("CLK", "GCLK")}

SESSION = r"""
source flow/setup.tcl
read_timing_views {%(corner)s}
read_db %(odb)s
set_flow_parasitics
set ::clock_tree_built 1
read_sdc %(sdc)s
if {"%(spef)s" ne ""} {
    read_spef %(spef)s
} else {
    estimate_parasitics -placement
}
set handle [open %(pins)s]
set names [read $handle]
close $handle
set out [open %(values)s w]
foreach name $names {
    set pin [get_pins $name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out [list $name $slew $late $early]
}
close $out

# Registers on port paths: the capturing register of every input, the launching one of
# every output, as this mode's constraints leave them
set out [open %(ports)s w]
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk hclk}} continue
    set port
}]
foreach path_end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
        puts $out [get_full_name [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]]
    }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
    set pin [lindex [[$path_end path] pins] 0]
    if {![$pin is_top_level_port]} {
        puts $out [get_full_name $pin]
    }
}
close $out
"""


def clock_network(path):
    """Pins of each clock's tree from its port: {clock: {"pins": [...], "sinks": [...]}}."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {path}")
    block = db.getChip().getBlock()
    trees = {}
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {port} is missing or unconnected")
        pins, sinks = [], []
        nets = [bterm.getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                pins.append(name)
                kind = next((prefix for prefix in PASS_PINS if inst.getMaster().getName().startswith(prefix)), None)
                if kind and iterm.getMTerm().getName() == PASS_PINS[kind][0]:
                    output = inst.findITerm(PASS_PINS[kind][1])
                    pins.append(f"{inst.getName()}/{PASS_PINS[kind][1]}")
                    if output.getNet() is not None:
                        nets.append(output.getNet())
                elif kind is None and any(out.getNet() is not None for out in inst.getITerms()
                                          if out.isOutputSignal()):
                    # The tree builder's dummy loads drive nothing. Their slew counts, but their
                    # arrival is no register's, so they stay out of insertion and skew.
                    sinks.append(name)
        trees[port] = {"pins": pins, "sinks": sinks}
    return trees


def sdc_slew_limit(sdc, seen=None):
    """The clock-path max transition that an SDC or the files it sources sets, in ps, or None."""
    seen = seen if seen is not None else set()
    if sdc in seen:
        return None
    seen.add(sdc)
    limit = None
    with open(sdc) as handle:
        for line in handle:
            line = line.split("#")[0]
            match = re.search(r"set_max_transition\s+(?:-clock_path\s+([\d.]+)|([\d.]+)\s+-clock_path)", line)
            if not match and "set_max_transition" in line and "-clock_path" in line:
                sys.exit(f"clock_tree: cannot read the clock-path limit in {sdc}: {line.strip()}")
            if match:
                value = float(match[1] or match[2])
                limit = value if limit is None else min(limit, value)
            sourced = re.match(r"\s*source\s+(\S+)", line)
            if sourced and os.path.exists(sourced[1]):
                found = sdc_slew_limit(sourced[1], seen)
                if found is not None:
                    limit = found if limit is None else min(limit, found)
    return limit


def measure(args, mode, corner, pin_file, scratch):
    values = os.path.join(scratch, f"{mode}_{corner}.txt")
    ports = os.path.join(scratch, f"{mode}_{corner}_ports.txt")
    script = os.path.join(scratch, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION % {"corner": corner, "odb": args.odb, "sdc": MODES[mode], "spef": args.spef or "",
                                "pins": pin_file, "values": values, "ports": ports})
    environment = dict(os.environ, NUM_CORES="1")
    run = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True,
                         env=environment)
    if run.returncode != 0 or not os.path.exists(values):
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
        raise RuntimeError(f"{mode} {corner}: OpenROAD failed\n{tail}")
    table = {}
    with open(values) as handle:
        for line in handle:
            name, slew, late, early = line.rsplit(" ", 3)
            table[plain(name.strip("{}"))] = (number(slew), number(late), number(early))
    if not os.path.exists(ports):
        raise RuntimeError(f"{mode} {corner}: no port registers written")
    with open(ports) as handle:
        port_registers = {plain(line.strip()) for line in handle if line.strip()}
    if not port_registers:
        raise RuntimeError(f"{mode} {corner}: no register on a port path")
    return table, port_registers


def plain(name):
    """A pin name as the timer prints it, without the database's escapes."""
    return name.replace("\\", "")


def number(text):
    try:
        return float(text)
    except ValueError:
        return float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extracted parasitics; without them wires are estimated from placement")
    parser.add_argument("--limit", type=float, help="slew limit in ps, in place of the SDC's")
    parser.add_argument("--port-skew", type=float, default=30.0,
                        help="ps, the planned distance of a port register from the mean arrival")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--scratch", default="build/flow/clock_tree")
    args = parser.parse_args()

    for path in [args.odb] + ([args.spef] if args.spef else []):
        if not os.path.exists(path):
            sys.exit(f"clock_tree: {path} does not exist")
    os.makedirs(args.scratch, exist_ok=True)

    checker = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, "--network", args.odb],
                             capture_output=True, text=True)
    found = [line for line in checker.stdout.splitlines() if line.startswith(RESULT)]
    if checker.returncode != 0 or not found:
        sys.exit(f"clock_tree: tracing the tree failed\n{checker.stdout[-2000:]}{checker.stderr[-2000:]}")
    trees = json.loads(found[0][len(RESULT):])
    pin_file = os.path.join(args.scratch, "pins.txt")
    with open(pin_file, "w") as handle:
        for tree in trees.values():
            for name in tree["pins"]:
                handle.write("{" + name + "}\n")

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    try:
        with ThreadPoolExecutor(args.jobs) as pool:
            tables = dict(zip(runs, pool.map(lambda run: measure(args, *run, pin_file, args.scratch), runs)))
    except RuntimeError as error:
        sys.exit(f"clock_tree: {error}")

    for tree in trees.values():
        tree["pins"] = [plain(name) for name in tree["pins"]]
        tree["sinks"] = [plain(name) for name in tree["sinks"]]
    failed = False
    print(f"{'mode':6s} {'corner':6s} {'clock':5s} {'sinks':>6s} {'insertion min/mean/max':>22s} {'skew':>6s} "
          f"{'port':>5s} {'sink slew':>9s} {'max slew':>9s} {'limit':>6s}  worst slew pin")
    port_rows = []
    for (mode, corner), (table, port_registers) in tables.items():
        limit = args.limit if args.limit is not None else sdc_slew_limit(MODES[mode])
        for clock, tree in trees.items():
            missing = [name for name in tree["pins"] if name not in table]
            if missing:
                sys.exit(f"clock_tree: {mode} {corner}: no values for {len(missing)} pins, such as {missing[0]}")
            unclocked = [name for name in tree["sinks"] if not abs(table[name][1]) < float("inf")
                         or not abs(table[name][2]) < float("inf")]
            if unclocked:
                sys.exit(f"clock_tree: {mode} {corner} {clock}: {len(unclocked)} sinks without a clock arrival, "
                         f"such as {unclocked[0]}")
            late = [table[name][1] for name in tree["sinks"]]
            skew = max(late) - min(late)

            # Port registers against the mean arrival, each taken midway between early and late
            middle = {name: (table[name][1] + table[name][2]) / 2 for name in tree["sinks"]}
            mean = sum(middle.values()) / len(middle)
            ports = [name for name in tree["sinks"] if name in port_registers]
            if not ports:
                sys.exit(f"clock_tree: {mode} {corner} {clock}: no port register among the sinks")
            farthest = max(ports, key=lambda name: abs(middle[name] - mean))
            port_skew = abs(middle[farthest] - mean)
            port_rows.append((mode, corner, clock, len(ports), mean, port_skew, farthest))

            # A slew that is zero, infinite or not a number means the pin was not timed, so it fails.
            unread = [name for name in tree["pins"] if not 0 < table[name][0] < float("inf")]
            if unread:
                failed = True
                print(f"clock_tree: {mode} {corner} {clock}: no slew for {len(unread)} pins, such as {unread[0]}")
                continue
            worst = max(tree["pins"], key=lambda name: table[name][0])
            slew = table[worst][0]
            sink_slew = max(table[name][0] for name in tree["sinks"])
            over = [name for name in tree["pins"] if limit is not None and table[name][0] > limit]
            limit_text = f"{limit:6.1f}" if limit is not None else "  none"
            print(f"{mode:6s} {corner:6s} {clock:5s} {len(tree['sinks']):6d} "
                  f"{min(late):6.1f} {sum(late) / len(late):6.1f} {max(late):6.1f}  {skew:6.1f} "
                  f"{port_skew:5.1f} {sink_slew:9.1f} {slew:9.1f} {limit_text}  {worst}")
            if over:
                failed = True
                print(f"clock_tree: {mode} {corner} {clock}: {len(over)} pins over {limit:.1f} ps")
    print(f"\nPort registers against the mean arrival (midway between early and late), at most {args.port_skew:.1f} ps")
    print(f"{'mode':6s} {'corner':6s} {'clock':5s} {'ports':>5s} {'mean':>6s} {'skew':>6s}  farthest")
    for mode, corner, clock, count, mean, port_skew, farthest in port_rows:
        print(f"{mode:6s} {corner:6s} {clock:5s} {count:5d} {mean:6.1f} {port_skew:6.1f}  {farthest}")
        if port_skew > args.port_skew:
            failed = True
            print(f"clock_tree: {mode} {corner} {clock}: {farthest} is {port_skew:.1f} ps from the mean arrival")
    if failed:
        sys.exit(1)
    print("clock_tree: " + ("every slew within the limit" if any(
        args.limit is not None or sdc_slew_limit(MODES[mode]) is not None for mode in args.modes)
        else "no clock-path slew limit is set, so slews are reported only"))


if __name__ == "__main__":
    if "--network" in sys.argv:
        print(RESULT + json.dumps(clock_network(sys.argv[sys.argv.index("--network") + 1])))
    else:
        main()
