"""Routed repair in rounds: extract, time each corner as signoff does, repair while an endpoint is under its margin."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="flow folder with route.odb")
parser.add_argument("--rounds", type=int, default=3)
parser.add_argument("--setup-margin", type=float, default=2.0, help="ps at SS that ends the rounds")
parser.add_argument("--hold-margin", type=float, default=2.0, help="ps at FF that ends the rounds")
parser.add_argument("--repair-setup-margin", type=float, default=15.0, help="ps, asked of the repair")
parser.add_argument("--repair-hold-margin", type=float, default=10.0, help="ps, asked of the repair")
args = parser.parse_args()

# Setup at SS in the functional mode, hold at FF in both modes
CHECKS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"))
THREADS = os.environ.get("NUM_CORES", "8")


def fail(message):
    print(f"fix: FAIL: {message}", flush=True)
    sys.exit(1)


def openroad(script, log, **variables):
    environment = dict(os.environ, **variables)
    with open(log, "w") as handle:
        run = subprocess.run(["openroad", "-exit", script], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if run.returncode != 0:
        fail(f"{script} failed, see {log}:\n" + "\n".join(text.splitlines()[-15:]))
    return text


def slack(odb, spef, mode, corner, check, stem):
    threads = str(max(1, int(THREADS) // len(CHECKS)))
    text = openroad("flow/timing.tcl", f"{stem}_{mode}_{corner}.log", ODB=odb, SPEF=spef, CORNER=corner,
                    SDC=f"constraints/{mode}.sdc", NUM_CORES=threads, PATHS=f"{stem}_{mode}_{corner}")
    match = re.search(r"^timing setup (\S+) \S+ hold (\S+) \S+$", text, re.M)
    misses = re.search(r"^timing electrical (\d+)$", text, re.M)
    if not match or not misses:
        fail(f"no slack or electrical count read for {mode} at {corner} from {odb}")
    return float(match[1] if check == "setup" else match[2]), int(misses[1])


logs = os.path.join(args.dir, "logs", "fix")
os.makedirs(logs, exist_ok=True)
odb = os.path.join(args.dir, "route.odb")
for round_number in range(1, args.rounds + 2):
    stem = os.path.join(logs, f"round{round_number}")

    # Extraction and one session for each corner and mode
    spef = os.path.join(args.dir, f"fix{round_number}.spef")
    openroad("flow/extract.tcl", f"{stem}_extract.log", ODB=odb, SPEF=spef)
    with ThreadPoolExecutor(len(CHECKS)) as pool:
        worst = dict(zip(CHECKS, pool.map(lambda check: slack(odb, spef, *check, stem), CHECKS)))
    print("fix: round {}: {}, {} slew and capacitance misses".format(round_number, ", ".join(
        f"{check} {mode} {corner} {value:+.1f} ps" for (mode, corner, check), (value, _) in worst.items()),
        max(misses for _, misses in worst.values())), flush=True)
    setup = min(value for (mode, corner, check), (value, _) in worst.items() if check == "setup")
    hold = min(value for (mode, corner, check), (value, _) in worst.items() if check == "hold")
    misses = max(misses for _, misses in worst.values())
    if setup >= args.setup_margin and hold >= args.hold_margin and misses == 0:
        break
    if round_number > args.rounds:
        if min(setup, hold) < 0 or misses:
            fail(f"setup {setup:+.1f} ps, hold {hold:+.1f} ps, {misses} slew and capacitance misses "
                 f"after {args.rounds} rounds")
        print(f"fix: under the margins after {args.rounds} rounds, but not below zero", flush=True)
        break

    # Repair round
    repaired = os.path.join(args.dir, f"fix{round_number}.odb")
    text = openroad("flow/fix.tcl", f"{stem}_repair.log", ODB=odb, SPEF=spef, OUT=repaired,
                    SETUP_MARGIN=str(args.repair_setup_margin), HOLD_MARGIN=str(args.repair_hold_margin))
    for line in re.findall(r"^fix[:-].*$", text, re.M):
        print(f"fix: round {round_number}: {line}", flush=True)
    odb = repaired

# Fill and the final database, with the last extraction beside it
openroad("flow/fill.tcl", os.path.join(logs, "fill.log"), ODB=odb, OUT=os.path.join(args.dir, "6_final.odb"))
shutil.copyfile(spef, os.path.join(args.dir, "fix.spef"))
print(f"fix: final database from {os.path.basename(odb)}", flush=True)
