#!/usr/bin/env python3
# One testbench run on a routed netlist

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "scripts"))
import cells
from checks import fill_command

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json whose testbench runs")
parser.add_argument("--netlist", required=True)
parser.add_argument("--plusargs", required=True, help="the run, such as '+test=timer'")
parser.add_argument("--kit-models", required=True)
parser.add_argument("--macro-model", required=True)
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--work", required=True)
parser.add_argument("--expect", choices=["pass", "fail"], required=True)
parser.add_argument("--says", default="", help="a pattern that a failing run must print")
parser.add_argument("--timeout", type=float, default=1800)
args = parser.parse_args()
name = f"netlist_run {args.plusargs} on {args.netlist}"


def verdict(passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


# Gather the cell models, the macro model, the netlist and the testbench
for path in [args.design, args.netlist, args.macro_model]:
    if not os.path.isfile(path):
        verdict(False, f"cannot run: there is no {path}")
with open(args.design, encoding="utf-8") as handle:
    bench = json.load(handle)["bench"]
os.makedirs(args.work, exist_ok=True)
models = cells.build(args.kit_models, os.path.join(args.work, "cells"))
listing = os.path.join(args.work, "sources.f")
with open(listing, "w", encoding="utf-8") as handle:
    for source in [*models, args.macro_model, args.netlist, *bench["files"]]:
        handle.write(os.path.abspath(source) + "\n")

# Run the testbench
period_ns = float(json.load(open(args.design, encoding="utf-8"))["clocks"][0]["period_ns"])
command = [*fill_command(args.simulator, top=bench["top"], sources=listing), *args.plusargs.split(),
           f"+period_ns={period_ns:g}"]
log_path = os.path.join(args.work, "run.log")
print(f"{name}: running, log in {log_path}", flush=True)
try:
    with open(log_path, "w", encoding="utf-8") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    verdict(False, f"cannot run: past {args.timeout:.0f} s")
text = open(log_path, encoding="utf-8", errors="replace").read()
passed = "BENCH PASS" in text and "BENCH FAIL" not in text and status == 0
failed = "BENCH FAIL" in text
if not passed and not failed:
    verdict(False, f"cannot run: no BENCH PASS or BENCH FAIL line (exit {status}), see {log_path}")
if args.expect == "pass":
    verdict(passed, "the run passes" if passed else f"the run fails, see {log_path}")
said = re.search(args.says, text, re.M) if args.says else None
if passed:
    verdict(False, "the run passes, though it must fail")
if args.says and not said:
    verdict(False, f"the run fails without '{args.says}', see {log_path}")
verdict(True, f"the run fails as it must{': ' + said.group(0) if said else ''}")
