#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells
from checks import cannot_run, finish, say
from checks import fill_command

NAME = "reset_x"

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json, which lists the RTL")
parser.add_argument("--harness", required=True)
parser.add_argument("--kit-models", required=True, help="the kit's cell models, for cells that the RTL instantiates")
parser.add_argument("--macro-model", required=True)
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=float, default=600)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the RTL list
try:
    with open(args.design, encoding="utf-8") as handle:
        design = json.load(handle)
    # A level's copy of design.json names its files from the project's root, a test case's from its own folder
    root = os.path.dirname(os.path.abspath(args.design))
    sources = [path if os.path.isfile(path) else os.path.join(root, path) for path in design["files"]]
    includes = [path if os.path.isdir(path) else os.path.join(root, path) for path in design.get("inc") or []]
except (OSError, ValueError, KeyError, TypeError) as error:
    cannot_run(NAME, args.out, f"cannot read the RTL list from {args.design}: {error}")
missing = [path for path in [*sources, args.harness, args.macro_model] if not os.path.isfile(path)]
if missing:
    cannot_run(NAME, args.out, f"there is no {missing[0]}")
say(NAME, f"RTL of {design.get('top')} from {args.design}: {len(sources)} files")

# Run the harness from X in four states
os.makedirs(args.work, exist_ok=True)
try:
    models = cells.build(args.kit_models, os.path.join(args.work, "cells"))
except FileNotFoundError as error:
    cannot_run(NAME, args.out, str(error))
listing = os.path.join(args.work, "sources.f")
with open(listing, "w", encoding="utf-8") as handle:
    for include in includes:
        handle.write(f"+incdir+{include}\n")
    for source in [*models, args.macro_model, *sources, args.harness]:
        handle.write(os.path.abspath(source) + "\n")
try:
    command = fill_command(args.simulator, top="reset_x_harness", sources=listing)
except ValueError as error:
    cannot_run(NAME, args.out, str(error))
say(NAME, f"simulating: {' '.join(command)}")
log_path = os.path.join(args.work, "simulation.log")
try:
    with open(log_path, "w", encoding="utf-8") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    cannot_run(NAME, args.out, f"the simulation ran past {args.timeout:.0f} s, see {log_path}")
except OSError as error:
    cannot_run(NAME, args.out, f"cannot start the simulator: {error}")
with open(log_path, encoding="utf-8", errors="replace") as handle:
    log_text = handle.read()
for line in re.findall(r"^RESET .*$", log_text, re.M):
    say(NAME, line[len("RESET "):])
if "RESET_X TWO_STATE" in log_text:
    cannot_run(NAME, args.out, "the simulator gave a known value to a register that is never assigned")
done = re.search(r"^RESET_X DONE (\d+) cycles$", log_text, re.M)
if run.returncode != 0 or not done:
    tail = log_text.strip().splitlines()[-1:] or ["no output"]
    cannot_run(NAME, args.out, f"the simulation stopped with status {run.returncode} ({tail[0]}), see {log_path}")

# Judge every control output
results = re.findall(r"^RESET_X (\S+) unknown (\d+) first (-?\d+)$", log_text, re.M)
if len(results) != 11:
    cannot_run(NAME, args.out, f"the harness reported {len(results)} outputs, not 11, see {log_path}")
cycles = int(done.group(1))
unknown = [(signal, int(count), int(first)) for signal, count, first in results if int(count) > 0]
for signal, count, first in unknown:
    say(NAME, f"miss: {signal} is X or Z in {count} samples, first in cycle {first} after the core reset ends")
lines = [f"design {args.design}", f"sources {' '.join(sources)}", f"cycles {cycles}",
         *[f"output {signal} unknown_samples {count} first_cycle {first}" for signal, count, first in results]]
figure = f"{len(results) - len(unknown)} of {len(results)} control outputs known over {cycles} cycles"
reason = "unknown: " + ", ".join(signal for signal, _, _ in unknown)
finish(NAME, args.out, not unknown, figure, reason, lines)
