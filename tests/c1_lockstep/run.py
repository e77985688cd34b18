#!/usr/bin/env python3
# Stepping lockstep runs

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

TOP = "c1_lockstep"
PARTS = [os.path.join(HERE, "c1_lockstep_macro.sv"), os.path.join(HERE, "c1_lockstep_bus.sv"),
         os.path.join(ROOT, "tests", "c0_lockstep", "c0_lockstep_parity.sv"),
         os.path.join(ROOT, "tests", "c0_lockstep", "c0_lockstep_write_path.sv")]
DEPTH_LINE = re.compile(r"^(  parameter int HOLD_FLITS = )\d+;$", re.M)

# Counts of the result line that fail a run, and those that it reports
# A data beat that waits in the input register (at depth 1 only) loads the
# payload register when it is taken, so the bus moves to it ahead of its
# push. That is a data beat's move, which the specification allows, and it
# is reported, not failed.
PORT_ERRORS = ["port_mismatches", "unknown_outputs", "macro_mismatches", "parity_errors"]
INTERNAL_ERRORS = ["full_pushes", "overwrites", "empty_takes", "late_parity", "take_errors", "stray_loads",
                   "entry_beats", "bus_moves", "window_moves"]
STILLNESS = ["bus_moves", "window_moves"]
INTERNAL_FIGURES = ["straight_beats", "still_moves", "still_cycles", "bus_wait_moves", "bus_after_push",
                    "bus_cut_moves", "bus_reset_moves", "window_cycles", "window_episodes", "moved_episodes"]
REFERENCE_FIGURES = ["bus_moves", "bus_wait_moves", "bus_after_push", "bus_cut_moves", "still_moves", "window_moves",
                     "moved_episodes"]
REFERENCE_REACH = ["still_cycles", "window_cycles", "window_episodes"]
EVENTS = ["beats_taken", "beats_sent", "replay_beats", "resets", "full_cycles", "stall_cycles", "flag_cycles",
          "flag_rise_compare", "flag_rise_update", "headers_none", "acks", "naks", "selective_naks", "macro_writes",
          "bank_writes", "limit_writes", "limit_mid_count", "limit_below_count", "deaf_cycles", "expiries",
          "expiries_small", "expiries_large", "expiries_top"]

# What each mode must reach for its run to count
RANDOM_REACH = ["naks", "selective_naks", "replay_beats", "flag_rise_compare", "flag_rise_update", "expiries_small",
                "limit_mid_count"]
REACH = {
    "random": RANDOM_REACH,
    "reset": ["resets", "bus_cut_moves", *RANDOM_REACH],
    "timer": ["expiries_large", "expiries_top", "limit_mid_count", "limit_below_count"],
    "stream": ["flag_rise_compare", "flag_rise_update"],
    "pulse_compare": ["flag_rise_compare"],
    "pulse_update": ["flag_rise_update"],
    "idle": ["still_cycles"],
    "bus_flit": ["window_episodes", "window_cycles", "toggle_cycles"],
    "bus_reset": ["window_episodes", "window_cycles", "toggle_cycles", "resets"],
}
ABSENT = {"pulse_compare": ["flag_rise_update"], "pulse_update": ["flag_rise_compare"]}

parser = argparse.ArgumentParser()
parser.add_argument("--name", default="c1_lockstep", help="name of the check in its verdict line")
parser.add_argument("--reference", required=True, help="design.json of the reference, simulated with its modules renamed")
parser.add_argument("--reference-stepping", required=True, help="name of the reference stepping, such as c0")
parser.add_argument("--suffix", required=True, help="suffix of the reference's module names, such as _c0")
parser.add_argument("--design", required=True, help="design.json of the RTL under test")
parser.add_argument("--design-stepping", required=True, help="name of the stepping under test, such as c1")
parser.add_argument("--design-internals", action="store_true",
                    help="check the write path and write bus of the design under test as well, which must have "
                         "the internal names of the reference")
parser.add_argument("--limit-ffff", action="store_true",
                    help="write REPLAY_TIMEOUT 0xFFFF too, for a reference of C1 or later")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models that the RTL instantiates")
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--depths", nargs="+", type=int, required=True)
parser.add_argument("--runs", nargs="+", required=True, metavar="MODE:SEEDS:CYCLES",
                    help="modes random, reset, timer, streamN, pulse_compare, pulse_update, idle, bus_flit and "
                         "bus_reset; seeds as 5, 1-4 or 1,7")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=float, default=1800, help="seconds for one simulation")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
NAME = args.name
REFERENCE = args.reference_stepping
DESIGN = args.design_stepping
INTERNALS = args.design_internals
ERRORS = PORT_ERRORS + (INTERNAL_ERRORS if INTERNALS else [])
FIGURES = ((INTERNAL_FIGURES if INTERNALS else []) + ["toggle_cycles"]
           + [f"{REFERENCE}_{key}" for key in REFERENCE_FIGURES + ([] if INTERNALS else REFERENCE_REACH)]
           + EVENTS + (["expiries_full"] if args.limit_ffff else []))
if args.limit_ffff:
    REACH["timer"] = REACH["timer"] + ["expiries_full"]


def reach_key(key):
    """Name the figure of a reach, the reference's where the design's internals go unchecked."""
    return f"{REFERENCE}_{key}" if not INTERNALS and key in INTERNAL_FIGURES else key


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
for stepping in (REFERENCE, DESIGN):
    if not re.fullmatch(r"[a-z][a-z0-9]*", stepping):
        cannot_run(NAME, args.out, f"the stepping name '{stepping}' is not a lower-case word")
if args.suffix != f"_{REFERENCE}":
    cannot_run(NAME, args.out, f"the suffix {args.suffix} does not name the reference stepping {REFERENCE}")
try:
    reference_sources, reference_includes = read_sources(args.reference)
    design_sources, design_includes = read_sources(args.design)
except (OSError, ValueError, KeyError, TypeError) as error:
    cannot_run(NAME, args.out, f"cannot read the RTL lists: {error}")
top_source = os.path.join(HERE, f"{TOP}.sv")
missing = [path for path in [*reference_sources, *design_sources, *args.models, *PARTS, top_source]
           if not os.path.isfile(path)]
missing += [path for path in [*reference_includes, *design_includes] if not os.path.isdir(path)]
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
say(NAME, f"{REFERENCE.upper()} RTL from {args.reference}, {DESIGN.upper()} RTL from {args.design}, "
          f"{len(design_sources)} files each")
say(NAME, f"internals of {DESIGN.upper()} {'checked' if INTERNALS else 'not checked'}, REPLAY_TIMEOUT "
          f"{'up to 0xFFFF' if args.limit_ffff else 'up to 0xFFFE'}")

# Copy the reference RTL with every module name suffixed, so that both
# designs elaborate in one simulation
reference_folder = os.path.join(args.work, f"{REFERENCE}_rtl")
os.makedirs(reference_folder, exist_ok=True)
texts = {}
for path in reference_sources:
    with open(path, encoding="utf-8") as handle:
        texts[path] = handle.read()
modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
if "llrb" not in modules:
    cannot_run(NAME, args.out, f"no module llrb in the {REFERENCE.upper()} RTL of {args.reference}")
module_name = re.compile(r"\b(" + "|".join(modules) + r")\b")
reference_copies = []
for path, text in texts.items():
    stem = os.path.splitext(os.path.basename(path))[0]
    copy = os.path.join(reference_folder, f"{stem}{args.suffix}.sv")
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(module_name.sub(rf"\1{args.suffix}", text))
    reference_copies.append(copy)
say(NAME, f"{REFERENCE.upper()} copy in {reference_folder}: {len(modules)} modules renamed with {args.suffix}")

# Write the harness top and the file list of each depth, with the steppings
# and the checks of this run defined at the head of the top
with open(top_source, encoding="utf-8") as handle:
    top_text = handle.read()
if len(DEPTH_LINE.findall(top_text)) != 1:
    cannot_run(NAME, args.out, f"no single HOLD_FLITS default in {top_source}")
defines = [f"`define LOCKSTEP_REFERENCE llrb{args.suffix}", f'`define LOCKSTEP_REFERENCE_NAME "{REFERENCE}"',
           f'`define LOCKSTEP_DESIGN_NAME "{DESIGN}"']
if INTERNALS:
    defines.append("`define LOCKSTEP_DESIGN_INTERNALS")
if args.limit_ffff:
    defines.append("`define LOCKSTEP_LIMIT_FFFF")
top_text = "\n".join(defines) + "\n\n" + top_text
listings = {}
for depth in args.depths:
    folder = os.path.join(args.work, f"d{depth}")
    os.makedirs(folder, exist_ok=True)
    top_copy = os.path.join(folder, f"{TOP}.sv")
    with open(top_copy, "w", encoding="utf-8") as handle:
        handle.write(DEPTH_LINE.sub(rf"\g<1>{depth};", top_text))
    listings[depth] = os.path.join(folder, "files.f")
    with open(listings[depth], "w", encoding="utf-8") as handle:
        for include in sorted(set(reference_includes + design_includes)):
            handle.write(f"+incdir+{include}\n")
        for source in [*args.models, *reference_copies, *design_sources, *PARTS, top_copy]:
            handle.write(os.path.abspath(source) + "\n")
    say(NAME, f"HOLD_FLITS {depth}: file list {listings[depth]}")


def simulate(index, depth, mode, kind, seed, cycles, plusargs):
    """Run one simulation and judge its log."""
    log_path = os.path.join(args.work, f"d{depth}", f"{mode}_s{seed}.log")
    label = f"HOLD_FLITS {depth} {mode} seed {seed}"
    command = fill_command(args.simulator, top=TOP, sources=listings[depth]) + [
        f"+seed={seed}", f"+cycles={cycles}", *plusargs]
    result = {"index": index, "depth": depth, "mode": mode, "kind": kind, "seed": seed, "cycles": cycles,
              "log": log_path, "label": label, "kinds": [], "values": {}, "seconds": args.timeout}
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
            or numbers["seed"] != seed or numbers["cycles"] != cycles or values.get("reference") != REFERENCE \
            or values.get("design") != DESIGN:
        result["kinds"] = ["unparsed"]
        result["reason"] = f"no single result line for this run ({len(found)} result, {len(verdicts)} verdict lines)"
        return result
    result["values"] = numbers

    # Judge the counts, then what the mode had to reach
    result["kinds"] = [key for key in ERRORS if numbers[key] > 0]
    if INTERNALS and kind == "idle" and numbers["still_moves"] > 0:
        result["kinds"].append("still_moves")
    missed = [reach_key(key) for key in REACH[kind] if numbers[reach_key(key)] == 0]
    missed += [reach_key(key) for key in ABSENT.get(kind, []) if numbers[reach_key(key)] > 0]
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
    expiries = (f"{values['expiries']} expiries ({values['expiries_small']} small, {values['expiries_large']} large, "
                f"{values['expiries_top']} at 0xFFFE"
                + (f", {values['expiries_full']} at 0xFFFF)" if args.limit_ffff else ")"))
    if not INTERNALS:
        text = (f"{result['label']}: PASS {values['cycles']} cycles, 0 port mismatches, 0 macro mismatches "
                f"({values['macro_writes']} writes), {values['resets']} resets, {values['naks']} NAKs, "
                f"{values['replay_beats']} replayed beats, {expiries}, {values['limit_mid_count']} limits written "
                f"mid-count")
        if result["kind"] == "idle":
            text += f", {values[reach_key('still_cycles')]} NOP-only cycles"
        if result["kind"] in ("bus_flit", "bus_reset"):
            text += (f", {values[reach_key('window_episodes')]} windows of {values[reach_key('window_cycles')]} "
                     f"cycles")
        return f"{text}, {result['seconds']:.0f} s"
    text = (f"{result['label']}: PASS {values['cycles']} cycles, 0 mismatches, 0 invariant errors, "
            f"0 write bus moves ({values['bus_after_push']} after a push, {values['bus_cut_moves']} on a cut beat 1; "
            f"{REFERENCE.upper()} {values[f'{REFERENCE}_bus_moves']}), {values['resets']} resets, "
            f"{values['naks']} NAKs, {expiries}, {values['limit_mid_count']} limits written mid-count, "
            f"{values['bank_writes']} bank writes checked")
    if result["kind"] == "idle":
        text += f", {values['still_cycles']} NOP-only cycles still"
    if result["kind"] in ("bus_flit", "bus_reset"):
        text += (f", {values['window_episodes']} windows of {values['window_cycles']} cycles still "
                 f"({REFERENCE.upper()} moved in {values[f'{REFERENCE}_moved_episodes']})")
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

# Sum each depth, with the stillness of the reference beside that of the
# design where its internals are checked
lines = [f"{REFERENCE} {args.reference}", f"{DESIGN} {args.design}", f"runs {' '.join(args.runs)}"]
for result in results:
    values = " ".join(f"{key} {value}" for key, value in result["values"].items() if key not in ("depth", "seed", "cycles"))
    verdict = "FAIL " + result["reason"] if result["kinds"] else "PASS"
    lines.append(f"run depth {result['depth']} mode {result['mode']} seed {result['seed']} cycles {result['cycles']} "
                 f"{values} verdict {verdict}")
prefix = f"{REFERENCE}_"
for depth in args.depths:
    mine = [result for result in results if result["depth"] == depth]
    passed = sum(not result["kinds"] for result in mine)
    idle = [result for result in mine if result["kind"] == "idle"]
    if not INTERNALS:
        keys = ["cycles", *ERRORS, "resets", "naks", "selective_naks", "replay_beats", "flag_rise_compare",
                "flag_rise_update", "expiries", "expiries_small", "expiries_large", "expiries_top",
                *(["expiries_full"] if args.limit_ffff else []), "limit_mid_count", "limit_below_count",
                "macro_writes", "bank_writes", f"{prefix}still_cycles", f"{prefix}window_episodes"]
        totals = {key: sum(result["values"].get(key, 0) for result in mine) for key in keys}
        lines.append(f"depth {depth} runs {len(mine)} passed {passed} "
                     + " ".join(f"{key} {value}" for key, value in totals.items()))
        say(NAME, f"HOLD_FLITS {depth}: {passed} of {len(mine)} runs passed, {totals['cycles']} cycles, "
                  f"{totals['port_mismatches']} port mismatches, {totals['unknown_outputs']} unknown outputs, "
                  f"{totals['macro_mismatches']} macro mismatches ({totals['macro_writes']} writes), "
                  f"{totals['parity_errors']} parity errors, {totals['resets']} resets, {totals['naks']} NAKs, "
                  f"{totals['replay_beats']} replayed beats, {totals['expiries']} expiries "
                  f"({totals['expiries_top']} at 0xFFFE"
                  + (f", {totals['expiries_full']} at 0xFFFF)" if args.limit_ffff else ")")
                  + f", {totals['limit_mid_count']} limits written mid-count")
        continue
    totals = {key: sum(result["values"].get(key, 0) for result in mine)
              for key in ["cycles", *ERRORS, "bus_wait_moves", "bus_after_push", "bus_cut_moves", "bus_reset_moves",
                          f"{prefix}bus_moves", f"{prefix}bus_wait_moves", f"{prefix}bus_cut_moves", "window_episodes",
                          f"{prefix}moved_episodes", "resets", "naks", "selective_naks", "expiries", "expiries_small",
                          "expiries_large", "expiries_top", *(["expiries_full"] if args.limit_ffff else []),
                          "limit_mid_count", "limit_below_count", "flag_rise_compare", "flag_rise_update",
                          "replay_beats", "bank_writes"]}
    totals["still_moves"] = sum(result["values"].get("still_moves", 0) for result in idle)
    totals[f"{prefix}still_moves"] = sum(result["values"].get(f"{prefix}still_moves", 0) for result in idle)
    totals[f"{prefix}bus_runs"] = sum(result["values"].get(f"{prefix}bus_moves", 0)
                                      + result["values"].get(f"{prefix}bus_wait_moves", 0) > 0 for result in mine)
    totals[f"{prefix}still_runs"] = sum(result["values"].get(f"{prefix}still_moves", 0) > 0 for result in idle)
    line = f"depth {depth} runs {len(mine)} passed {passed} " + " ".join(f"{key} {value}" for key, value in totals.items())
    lines.append(line)
    say(NAME, f"HOLD_FLITS {depth}: {passed} of {len(mine)} runs passed, {totals['cycles']} cycles, "
              f"{sum(totals[key] for key in ERRORS if key not in STILLNESS)} mismatches and invariant errors, "
              f"{totals['bus_moves']} write bus moves and {totals['bus_wait_moves']} on a waiting beat "
              f"({totals['bus_cut_moves']} more on cut beats 1), {totals['still_moves']} write path moves in NOP-only "
              f"windows, {totals['resets']} resets, {totals['expiries']} expiries ({totals['expiries_top']} at 0xFFFE"
              + (f", {totals['expiries_full']} at 0xFFFF" if args.limit_ffff else "")
              + f"), {totals['limit_mid_count']} limits written mid-count; {REFERENCE.upper()} moved its write bus "
              f"{totals[f'{prefix}bus_moves'] + totals[f'{prefix}bus_wait_moves']} times in "
              f"{totals[f'{prefix}bus_runs']} of {len(mine)} runs and in NOP-only windows "
              f"{totals[f'{prefix}still_moves']} times in {totals[f'{prefix}still_runs']} of {len(idle)} idle runs")

# Give the verdict, with the failures counted by kind
failed = [result for result in results if result["kinds"]]
kinds = {}
for result in failed:
    for kind in result["kinds"]:
        kinds[kind] = kinds.get(kind, 0) + 1
figure = f"{len(results) - len(failed)} of {len(results)} runs passed at HOLD_FLITS {' '.join(map(str, args.depths))}"
directed = [result for result in results if result["kind"] in ("bus_flit", "bus_reset")]
if not INTERNALS:
    total = {key: sum(result["values"].get(key, 0) for result in results)
             for key in ["cycles", "port_mismatches", "macro_mismatches", "macro_writes"]}
    figure += (f", {total['port_mismatches']} port mismatches in {total['cycles']} cycles, "
               f"{total['macro_mismatches']} macro mismatches ({total['macro_writes']} writes)")
elif directed:
    windows = sum(result["values"].get("window_episodes", 0) for result in directed)
    moved = sum(result["values"].get("moved_episodes", 0) for result in directed)
    reference_moved = sum(result["values"].get(f"{prefix}moved_episodes", 0) for result in directed)
    figure += (f", write bus moved in {moved} of {windows} directed windows ({REFERENCE.upper()} reference in "
               f"{reference_moved})")
reason = f"- {len(failed)} of {len(results)} runs failed: " + ", ".join(f"{kind} in {count}" for kind, count in kinds.items())
finish(NAME, args.out, not failed, figure, reason, lines)
