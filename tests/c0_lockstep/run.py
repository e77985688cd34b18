#!/usr/bin/env python3
# C0 against B1 lockstep runs

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(ROOT, "signoff", "scripts"))
from checks import cannot_run, fill_command, finish, say

NAME = "c0_lockstep"
TOP = "c0_lockstep"
PARTS = ["c0_lockstep_macro.sv", "c0_lockstep_parity.sv", "c0_lockstep_write_path.sv"]
DEPTH_LINE = re.compile(r"^(  parameter int HOLD_FLITS = )\d+;$", re.M)

# Counts of the result line that fail a run, and those that it reports
ERRORS = ["port_mismatches", "unknown_outputs", "macro_mismatches", "parity_errors", "full_pushes", "overwrites",
          "empty_takes", "late_parity", "take_errors", "stray_loads", "entry_beats"]
FIGURES = ["straight_beats", "still_moves", "still_cycles", "beats_taken", "beats_sent", "replay_beats", "resets",
           "full_cycles", "flag_cycles", "flag_rise_compare", "flag_rise_update", "headers_none", "acks", "naks",
           "selective_naks", "macro_writes", "bank_writes"]

# What each mode must reach for its run to count
RANDOM_REACH = ["naks", "selective_naks", "replay_beats", "flag_rise_compare", "flag_rise_update"]
REACH = {
    "random": RANDOM_REACH,
    "reset": ["resets", *RANDOM_REACH],
    "stream": ["flag_rise_compare", "flag_rise_update"],
    "pulse_compare": ["flag_rise_compare"],
    "pulse_update": ["flag_rise_update"],
    "idle": ["still_cycles"],
}
ABSENT = {"pulse_compare": ["flag_rise_update"], "pulse_update": ["flag_rise_compare"]}

parser = argparse.ArgumentParser()
parser.add_argument("--b1", required=True, help="B1 design.json")
parser.add_argument("--c0", required=True, help="C0 design.json")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models that the RTL instantiates")
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--depths", nargs="+", type=int, required=True)
parser.add_argument("--runs", nargs="+", required=True, metavar="MODE:SEEDS:CYCLES",
                    help="modes random, reset, streamN, pulse_compare, pulse_update and idle; seeds as 5, 1-4 or 1,7")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=1800, help="seconds for one simulation")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_sources(design_path):
    """Return the RTL files and include folders of a design.json."""
    with open(design_path, encoding="utf-8") as handle:
        design = json.load(handle)
    base = os.path.dirname(os.path.abspath(design_path))
    # A level's copy names its files from the project's root, a test case's from its own folder
    files = [os.path.join(base, path) if os.path.isfile(os.path.join(base, path)) and not os.path.isfile(path)
             else path for path in design["files"]]
    includes = [os.path.join(base, path) if os.path.isdir(os.path.join(base, path)) and not os.path.isdir(path)
                else path for path in design.get("inc") or []]
    return [os.path.abspath(path) for path in files], [os.path.abspath(path) for path in includes]


def parse_run(text):
    """Split MODE:SEEDS:CYCLES into its simulations."""
    try:
        mode, seeds, cycles = text.split(":")
        numbers = []
        for part in seeds.split(","):
            first, _, last = part.partition("-")
            numbers += list(range(int(first), int(last or first) + 1))
        cycles = int(cycles)
    except ValueError:
        raise ValueError(f"the run '{text}' is not MODE:SEEDS:CYCLES")
    stream = re.fullmatch(r"stream(\d+)", mode)
    if stream:
        plusargs = ["+mode=stream", f"+stream_period={stream.group(1)}"]
        kind = "stream"
    elif mode in REACH and mode != "stream":
        plusargs = [f"+mode={mode}"]
        kind = mode
    else:
        raise ValueError(f"the run '{text}' has no known mode")
    if not numbers or cycles < 1000:
        raise ValueError(f"the run '{text}' needs a seed and at least 1000 cycles")
    return [(mode, kind, seed, cycles, plusargs) for seed in numbers]


# Read the inputs
try:
    b1_sources, b1_includes = read_sources(args.b1)
    c0_sources, c0_includes = read_sources(args.c0)
except (OSError, ValueError, KeyError, TypeError) as error:
    cannot_run(NAME, args.out, f"cannot read the RTL lists: {error}")
parts = [os.path.join(HERE, name) for name in PARTS]
top_source = os.path.join(HERE, f"{TOP}.sv")
missing = [path for path in [*b1_sources, *c0_sources, *args.models, *parts, top_source] if not os.path.isfile(path)]
missing += [path for path in [*b1_includes, *c0_includes] if not os.path.isdir(path)]
if missing:
    cannot_run(NAME, args.out, f"there is no {missing[0]}")
try:
    runs = [run for text in args.runs for run in parse_run(text)]
except ValueError as error:
    cannot_run(NAME, args.out, str(error))
try:
    fill_command(args.simulator, top=TOP, sources="files.f")
except ValueError as error:
    cannot_run(NAME, args.out, str(error))
if any(depth not in (1, 2, 3) for depth in args.depths):
    cannot_run(NAME, args.out, f"HOLD_FLITS must be 1, 2 or 3, not {args.depths}")
say(NAME, f"B1 RTL from {args.b1}, C0 RTL from {args.c0}, {len(c0_sources)} files each")

# Copy the B1 RTL with every module name suffixed, so that both designs
# elaborate in one simulation
b1_folder = os.path.join(args.work, "b1_rtl")
os.makedirs(b1_folder, exist_ok=True)
texts = {}
for path in b1_sources:
    with open(path, encoding="utf-8") as handle:
        texts[path] = handle.read()
modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
if "llrb" not in modules:
    cannot_run(NAME, args.out, f"no module llrb in the B1 RTL of {args.b1}")
module_name = re.compile(r"\b(" + "|".join(modules) + r")\b")
b1_copies = []
for path, text in texts.items():
    stem = os.path.splitext(os.path.basename(path))[0]
    copy = os.path.join(b1_folder, f"{stem}_b1.sv")
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(module_name.sub(r"\1_b1", text))
    b1_copies.append(copy)
say(NAME, f"B1 copy in {b1_folder}: {len(modules)} modules renamed with _b1")

# Write the harness top and the file list of each depth
with open(top_source, encoding="utf-8") as handle:
    top_text = handle.read()
if len(DEPTH_LINE.findall(top_text)) != 1:
    cannot_run(NAME, args.out, f"no single HOLD_FLITS default in {top_source}")
listings = {}
for depth in args.depths:
    folder = os.path.join(args.work, f"d{depth}")
    os.makedirs(folder, exist_ok=True)
    top_copy = os.path.join(folder, f"{TOP}.sv")
    with open(top_copy, "w", encoding="utf-8") as handle:
        handle.write(DEPTH_LINE.sub(rf"\g<1>{depth};", top_text))
    listings[depth] = os.path.join(folder, "files.f")
    with open(listings[depth], "w", encoding="utf-8") as handle:
        for include in sorted(set(b1_includes + c0_includes)):
            handle.write(f"+incdir+{include}\n")
        for source in [*args.models, *b1_copies, *c0_sources, *parts, top_copy]:
            handle.write(os.path.abspath(source) + "\n")
    say(NAME, f"HOLD_FLITS {depth}: file list {listings[depth]}")


def simulate(index, depth, mode, kind, seed, cycles, plusargs):
    """Run one simulation and judge its log."""
    log_path = os.path.join(args.work, f"d{depth}", f"{mode}_s{seed}.log")
    label = f"HOLD_FLITS {depth} {mode} seed {seed}"
    command = fill_command(args.simulator, top=TOP, sources=listings[depth]) + [
        f"+seed={seed}", f"+cycles={cycles}", *plusargs]
    result = {"index": index, "depth": depth, "mode": mode, "seed": seed, "cycles": cycles, "log": log_path, "label": label,
              "kinds": [], "values": {}, "seconds": args.timeout}
    start = time.monotonic()
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=ROOT).returncode
        result["seconds"] = time.monotonic() - start
    except subprocess.TimeoutExpired:
        result["kinds"] = ["time-out"]
        result["reason"] = f"time-out after {args.timeout:.0f} s"
        return result
    except OSError as error:
        result["kinds"] = ["simulator"]
        result["reason"] = f"cannot start the simulator: {error}"
        return result
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()

    # Read the result line and the verdict after it
    found = [line for line in lines if line.startswith("LOCKSTEP RESULT ")]
    verdicts = [line for line in lines if line in ("LOCKSTEP PASS", "LOCKSTEP FAIL")]
    complaints = [line for line in lines if line.startswith("LOCKSTEP ERROR")
                  or (not line.startswith("LOCKSTEP") and re.search(r"\b(error|fatal)\b", line, re.I))]
    if status != 0 or complaints:
        result["kinds"] = ["simulator"]
        result["reason"] = f"simulator exit status {status}: {(complaints or lines[-1:] or ['no output'])[0]}"
        return result
    words = found[0].split()[2:] if len(found) == 1 else []
    values = dict(zip(words[0::2], words[1::2]))
    try:
        numbers = {key: int(values[key]) for key in ["depth", "seed", "cycles", *ERRORS, *FIGURES]}
    except (KeyError, ValueError):
        numbers = None
    if numbers is None or len(verdicts) != 1 or values.get("mode") != kind or numbers["depth"] != depth \
            or numbers["seed"] != seed or numbers["cycles"] != cycles:
        result["kinds"] = ["unparsed"]
        result["reason"] = f"no single result line for this run ({len(found)} result, {len(verdicts)} verdict lines)"
        return result
    result["values"] = numbers

    # Judge the counts, then what the mode had to reach
    result["kinds"] = [key for key in ERRORS if numbers[key] > 0]
    if kind == "idle" and numbers["still_moves"] > 0:
        result["kinds"].append("still_moves")
    missed = [key for key in REACH[kind] if numbers[key] == 0]
    missed += [key for key in ABSENT.get(kind, []) if numbers[key] > 0]
    result["kinds"] += [f"reach:{key}" for key in missed]
    reasons = [f"{key} {numbers[key]}" for key in result["kinds"] if not key.startswith("reach:")]
    reasons += [f"{key} {numbers[key]} in a {kind} run" for key in missed]
    if (verdicts[0] == "LOCKSTEP PASS") != (not any(key in ERRORS or key == "still_moves" for key in result["kinds"])):
        result["kinds"].append("unparsed")
        reasons.append(f"{verdicts[0]} disagrees with the counts")
    result["reason"] = ", ".join(reasons)
    return result


def describe(result):
    """One verdict line of a run."""
    values = result["values"]
    if result["kinds"]:
        return f"{result['label']}: FAIL {result['reason']}, see {result['log']}"
    text = (f"{result['label']}: PASS {values['cycles']} cycles, 0 mismatches, 0 invariant errors, "
            f"{values['entry_beats']} of {values['straight_beats'] + values['entry_beats']} beats through an entry, "
            f"{values['resets']} resets, {values['naks']} NAKs, {values['selective_naks']} selective NAKs, "
            f"flag rises {values['flag_rise_compare']} in compare and {values['flag_rise_update']} in update, "
            f"{values['bank_writes']} bank writes checked")
    if result["mode"] == "idle":
        text += f", {values['still_cycles']} NOP-only cycles still"
    return f"{text}, {result['seconds']:.0f} s"


# Run every simulation, a few at a time
simulations = [(depth, *run) for depth in args.depths for run in runs]
say(NAME, f"{len(simulations)} simulations, {args.jobs} at a time")
results = []
with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
    futures = [pool.submit(simulate, index, *simulation) for index, simulation in enumerate(simulations)]
    for future in concurrent.futures.as_completed(futures):
        result = future.result()
        results.append(result)
        say(NAME, f"[{len(results)}/{len(simulations)}] {describe(result)}")
results.sort(key=lambda result: result["index"])

# Sum each depth
lines = [f"b1 {args.b1}", f"c0 {args.c0}", f"runs {' '.join(args.runs)}"]
for result in results:
    values = " ".join(f"{key} {value}" for key, value in result["values"].items() if key not in ("depth", "seed", "cycles"))
    verdict = "FAIL " + result["reason"] if result["kinds"] else "PASS"
    lines.append(f"run depth {result['depth']} mode {result['mode']} seed {result['seed']} cycles {result['cycles']} "
                 f"{values} verdict {verdict}")
for depth in args.depths:
    mine = [result for result in results if result["depth"] == depth]
    passed = sum(not result["kinds"] for result in mine)
    totals = {key: sum(result["values"].get(key, 0) for result in mine)
              for key in ["cycles", *ERRORS, "resets", "naks", "selective_naks", "flag_rise_compare",
                          "flag_rise_update", "replay_beats", "bank_writes"]}
    totals["still_moves"] = sum(result["values"].get("still_moves", 0) for result in mine if result["mode"] == "idle")
    line = f"depth {depth} runs {len(mine)} passed {passed} " + " ".join(f"{key} {value}" for key, value in totals.items())
    lines.append(line)
    say(NAME, f"HOLD_FLITS {depth}: {passed} of {len(mine)} runs passed, {totals['cycles']} cycles, "
              f"{sum(totals[key] for key in ERRORS)} mismatches and invariant errors, "
              f"{totals['still_moves']} write path moves in NOP-only windows, {totals['resets']} resets, "
              f"{totals['naks']} NAKs, {totals['selective_naks']} selective NAKs, flag rises "
              f"{totals['flag_rise_compare']} in compare and {totals['flag_rise_update']} in update")

# Give the verdict, with the failures counted by kind
failed = [result for result in results if result["kinds"]]
kinds = {}
for result in failed:
    for kind in result["kinds"]:
        kinds[kind] = kinds.get(kind, 0) + 1
figure = f"{len(results) - len(failed)} of {len(results)} runs passed at HOLD_FLITS {' '.join(map(str, args.depths))}"
reason = f"- {len(failed)} of {len(results)} runs failed: " + ", ".join(f"{kind} in {count}" for kind, count in kinds.items())
finish(NAME, args.out, not failed, figure, reason, lines)
