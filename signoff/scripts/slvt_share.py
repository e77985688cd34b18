#!/usr/bin/env python3
# SLVT share of the netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
from checks import cannot_run, finish, say

NAME = "slvt_share"
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="the first that exists is read")
parser.add_argument("--max-pct", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Pick the latest netlist
found = [path for path in args.netlist if os.path.isfile(path)]
if not found:
    cannot_run(NAME, args.out, f"none of {', '.join(args.netlist)} exists")
path = found[0]
say(NAME, f"reading {path}")
try:
    module = netlist.read(path)
except (netlist.NetlistError, ValueError) as error:
    cannot_run(NAME, args.out, f"{path}: {error}")

# Count the standard cells by Vt
counts = {"R": 0, "L": 0, "SL": 0}
physical = 0
others = {}
for instance in module.instances:
    match = CELL.search(instance.master)
    if match and PHYSICAL.match(instance.master):
        physical += 1
    elif match:
        counts[match.group(1)] += 1
    else:
        others[instance.master] = others.get(instance.master, 0) + 1
cells = sum(counts.values())
if cells == 0:
    cannot_run(NAME, args.out, f"{path} holds no standard cell")
share = 100.0 * counts["SL"] / cells
say(NAME, f"{cells} standard cells: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
left_out = [f"{physical} tap, fill and decap cells"] + [f"{count} {master}" for master, count in sorted(others.items())]
say(NAME, "left out: " + ", ".join(left_out))

# Hold the share to the limit
figure = f"{share:.2f} % SLVT of {cells} cells in {path}"
lines = [f"netlist {path}", f"cells {cells}", f"rvt {counts['R']}", f"lvt {counts['L']}",
         f"slvt {counts['SL']}", f"left_out_physical {physical}",
         *[f"left_out {master} {count}" for master, count in sorted(others.items())],
         f"slvt_pct {share:.3f}", f"limit_pct {args.max_pct}"]
finish(NAME, args.out, share <= args.max_pct, figure, f"over {args.max_pct:g} %", lines)
