#!/usr/bin/env python3
"""D0 design description from C1's"""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Write the D0 design.json from the C1 one.")
parser.add_argument("--from", dest="source", required=True, help="the C1 design.json")
parser.add_argument("--folder", required=True, help="the C1 build folder that its paths name")
parser.add_argument("--to-folder", required=True, help="the D0 build folder")
parser.add_argument("--core-period", type=float, required=True, help="core_clk period in ns; axi_clk runs at half")
parser.add_argument("--sdc", required=True, help="the D0 functional constraints")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)


def moved(path):
    """Name the D0 copy of a file in the C1 folder."""
    prefix = args.folder.rstrip("/") + "/"
    return args.to_folder.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path


# Point the sources and the bench at the D0 copies
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

# Set the periods
# The bench takes +period_ns from the first clock, so every bench run,
# the power workload among them, runs at the D0 core period.
periods = {"core_clk": args.core_period, "axi_clk": 2 * args.core_period}
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit(f"design.py: no D0 period for clock {clock['port']}")
    clock["period_ns"] = round(periods[clock["port"]], 3)
    clock["target_ns"] = round(periods[clock["port"]], 3)
if design["clocks"][0]["port"] != "core_clk":
    sys.exit("design.py: the first clock must be core_clk")

# Take the D0 constraints
design["flow"]["sdc"] = [args.sdc]

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design.py: wrote {args.out} with core_clk at {design['clocks'][0]['period_ns']} ns")
