"""Deliberate damage to a hand-off view, for the checks of the views to catch."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
actions = parser.add_subparsers(dest="action", required=True)
arc = actions.add_parser("slow-arc", help="add a delay to every value of one output pin's arcs in a Liberty file")
arc.add_argument("--lib", required=True)
arc.add_argument("--pin", default="s_axis_tready")
arc.add_argument("--ps", type=float, default=40.0)
pin = actions.add_parser("move-pin", help="put one pin of a LEF abstract on another metal layer")
pin.add_argument("--lef", required=True)
pin.add_argument("--pin", default="s_axis_tready")
pin.add_argument("--layer", default="M6")
args = parser.parse_args()


def rewrite(path, pattern, change):
    with open(path) as handle:
        text = handle.read()
    match = re.search(pattern, text, re.S | re.M)
    if match is None:
        sys.exit(f"handoff_views: nothing to damage in {path}")
    damaged = change(match[0])
    if damaged == match[0]:
        sys.exit(f"handoff_views: {path} is unchanged")
    with open(path, "w") as handle:
        handle.write(text[: match.start()] + damaged + text[match.end():])


def slower(found):
    numbers = ",".join(f"{float(number) + args.ps:.5f}" for number in found[3].split(","))
    return f'{found[1]}{found[2]}values("{numbers}")'


if args.action == "slow-arc":
    pattern = rf'^    pin\("{re.escape(args.pin)}"\) \{{.*?^    \}}'
    rewrite(args.lib, pattern, lambda block: re.sub(r'(cell_rise|cell_fall)(\(\w+\) \{.*?)values\("([^"]*)"\)',
                                                    slower, block, flags=re.S))
    print(f"handoff_views: {args.pin} arcs in {args.lib} made {args.ps:g} ps slower")
else:
    pattern = rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n"
    rewrite(args.lef, pattern, lambda block: re.sub(r"LAYER \w+ ;", f"LAYER {args.layer} ;", block))
    print(f"handoff_views: {args.pin} in {args.lef} moved to {args.layer}")
