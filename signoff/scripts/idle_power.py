#!/usr/bin/env python3
# Idle power share

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells
from checks import cannot_run, fill_command, finish, say

NAME = "idle_power"
RUNS = ("workload", "idle")
SCOPE = "power_trace/bench/dut"
LEAST_ANNOTATED = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json, which lists the testbench")
parser.add_argument("--stage", action="append", nargs=3, metavar=("NETLIST", "DEF", "SPEF"), required=True,
                    help="a netlist with its layout and parasitics ('-' for estimates); the first that exists is read")
parser.add_argument("--config", required=True, help="the sign-off configuration, whose first [[mode]] gives the SDC")
parser.add_argument("--kit-models", required=True)
parser.add_argument("--macro-model", required=True)
parser.add_argument("--harness", required=True)
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--layout-tool", required=True, help="the command that runs an OpenROAD script")
parser.add_argument("--power-script", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--max-pct", type=float, required=True)
parser.add_argument("--timeout", type=float, default=1800, help="for each simulation and each power session")
parser.add_argument("--keep-traces", action="store_true")
parser.add_argument("--idle-plusargs", default="", help="more plusargs of the idle run, such as a stimulus variant")
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)


def run_logged(command, log_path, environment=None):
    """Run a command into its log; return its status and text."""
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                 env=environment)
    except subprocess.TimeoutExpired:
        cannot_run(NAME, args.out, f"{command[0]} ran past {args.timeout:.0f} s, see {log_path}")
    except OSError as error:
        cannot_run(NAME, args.out, f"cannot start {command[0]}: {error}")
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        return run.returncode, handle.read()


def simulate(top, sources):
    try:
        return fill_command(args.simulator, top=top, sources=sources)
    except ValueError as error:
        cannot_run(NAME, args.out, str(error))


def last_line(text):
    lines = [line for line in text.strip().splitlines() if line.strip()]
    return lines[-1] if lines else "no output"


def merge(into, table):
    """Add a configuration table to another, as the sign-off adds up included files."""
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value


def read_config(path):
    """Read a configuration with the files it includes, which come first."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, read_config(include))
    merge(merged, config)
    return merged


# Pick the latest layout that has its netlist
stage = next(((netlist, layout, spef) for netlist, layout, spef in args.stage
              if os.path.isfile(netlist) and os.path.isfile(layout)), None)
if stage is None:
    cannot_run(NAME, args.out, "no netlist with its layout exists: " + ", ".join(entry[0] for entry in args.stage))
netlist_path, def_path, spef_path = stage
if spef_path != "-":
    if not os.path.isfile(spef_path):
        cannot_run(NAME, args.out, f"there is no {spef_path}, which a whole sign-off run writes for {def_path}")
    if os.path.getmtime(spef_path) < os.path.getmtime(def_path):
        cannot_run(NAME, args.out, f"{spef_path} is older than {def_path}")
say(NAME, f"netlist {netlist_path}, layout {def_path}, "
          f"parasitics {'estimated from placement' if spef_path == '-' else spef_path}")

# Take the functional constraints from the first mode, and the power added to each macro
try:
    config = read_config(args.config)
    mode = config["mode"][0]
    mode_name = mode["name"]
    sdc_files = list(mode["sdc"])
    macro_adders = {str(master): float(mw) for master, mw in config.get("power", {}).get("macro_mw", {}).items()}
except (OSError, tomllib.TOMLDecodeError, KeyError, IndexError, TypeError, ValueError, AttributeError) as error:
    cannot_run(NAME, args.out, f"cannot read the first mode of {args.config}: {error}")

# Read the testbench and its clock from design.json
try:
    with open(args.design, encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design["bench"]
    # A level's copy of design.json names its files from the project's root, a test case's from its own folder
    folder = os.path.dirname(os.path.abspath(args.design))
    bench_files = [path if os.path.isfile(path) else os.path.join(folder, path) for path in bench["files"]]
    bench_top = bench["top"]
    period_ns = float(design["clocks"][0]["period_ns"])
    listed_runs = [entry.split() for entry in bench["plusargs"]]
except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
    cannot_run(NAME, args.out, f"cannot read the testbench from {args.design}: {error}")
for name in RUNS:
    if [f"+test={name}"] not in listed_runs:
        cannot_run(NAME, args.out, f"{args.design} lists no run '+test={name}'")
missing = [path for path in [*bench_files, args.harness, args.macro_model, args.power_script] if not os.path.isfile(path)]
if missing:
    cannot_run(NAME, args.out, f"there is no {missing[0]}")
try:
    models = cells.build(args.kit_models, os.path.join(args.work, "cells"))
except FileNotFoundError as error:
    cannot_run(NAME, args.out, str(error))
sources = [*models, args.macro_model, netlist_path, *bench_files]
for top, extra in ((bench_top, []), ("power_trace", [args.harness])):
    with open(os.path.join(args.work, f"{top}.f"), "w", encoding="utf-8") as handle:
        for source in [*sources, *extra]:
            handle.write(os.path.abspath(source) + "\n")

lines = [f"netlist {netlist_path}", f"def {def_path}", f"idle_plusargs {args.idle_plusargs or '-'}",
         f"parasitics {'placement estimate' if spef_path == '-' else spef_path}",
         "corner SS", f"mode {mode_name}", f"sdc {' '.join(sdc_files)}", f"period_ns {period_ns}"]
if macro_adders:
    lines.append("macro_adder_mw " + " ".join(f"{master} {mw:g}" for master, mw in sorted(macro_adders.items())))
figures = {}
bench_failures = []
for name in RUNS:
    plusargs = [f"+test={name}", *(args.idle_plusargs.split() if name == "idle" else []), f"+period_ns={period_ns:g}"]

    # Run the testbench on the netlist for its verdict and its window
    command = [*simulate(bench_top, os.path.join(args.work, f"{bench_top}.f")), *plusargs]
    say(NAME, f"{name}: running the testbench on the netlist")
    status, text = run_logged(command, os.path.join(args.work, f"{name}_bench.log"))
    # A failing run still gives its activity, but the figure then stands for a design that does not work
    if "BENCH PASS" not in text or "BENCH FAIL" in text or status != 0:
        bench_failures.append(f"the {name} run fails on the netlist ({last_line(text)}), "
                              f"see {args.work}/{name}_bench.log")
        say(NAME, f"{name}: {bench_failures[-1]}")
    window = {key: float(value) for key, value in re.findall(rf"^FIGURE {name}_(start|end)_ns (\S+)$", text, re.M)}
    if set(window) != {"start", "end"} or window["end"] <= window["start"]:
        cannot_run(NAME, args.out, f"the {name} run prints no FIGURE {name}_start_ns and {name}_end_ns")
    say(NAME, f"{name}: window {window['start']:.3f} to {window['end']:.3f} ns")

    # Trace the design through the window alone
    trace = os.path.join(args.work, f"{name}.vcd")
    command = [*simulate("power_trace", os.path.join(args.work, "power_trace.f")), *plusargs, f"+trace_file={trace}",
               f"+trace_from_ns={window['start']}", f"+trace_to_ns={window['end']}"]
    say(NAME, f"{name}: tracing the window")
    status, text = run_logged(command, os.path.join(args.work, f"{name}_trace.log"))
    if status != 0 or "TRACE window closes" not in text or not os.path.isfile(trace):
        cannot_run(NAME, args.out, f"the {name} trace did not finish ({last_line(text)}), "
                                   f"see {args.work}/{name}_trace.log")

    # Read the trace into the power analysis
    environment = dict(os.environ, POWER_DEF=def_path, POWER_SPEF="" if spef_path == "-" else spef_path,
                       POWER_VCD=trace, POWER_SCOPE=SCOPE, POWER_SDC=" ".join(sdc_files),
                       OUT=os.path.join(args.work, f"{name}_power.txt"))
    say(NAME, f"{name}: power at SS")
    log_path = os.path.join(args.work, f"{name}_power.log")
    status, text = run_logged([*shlex.split(args.layout_tool), args.power_script], log_path, environment)
    if not args.keep_traces:
        os.remove(trace)
    result = re.search(r"^POWER total_w (\S+) macro_w (\S+) pad_w (\S+) clock_w (\S+)$", text, re.M)
    tree = re.search(r"^TREE buffers (\d+)$", text, re.M)
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if status != 0 or not result or not tree or not annotated or not unannotated:
        cannot_run(NAME, args.out, f"the {name} power session failed ({last_line(text)}), see {log_path}")
    total, macro, pad, clock = (float(value) for value in result.groups())
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = int(annotated.group(1)) / pins if pins else 0.0
    if share < LEAST_ANNOTATED:
        cannot_run(NAME, args.out, f"the {name} trace annotates {100 * share:.1f} % of the pins, "
                                   f"under {100 * LEAST_ANNOTATED:.0f} %")
    cell_power = total - macro - pad
    figures[name] = cell_power
    say(NAME, f"{name}: standard cells {1000 * cell_power:.3f} mW (total {1000 * total:.3f}, macros {1000 * macro:.3f}, "
              f"clock {1000 * clock:.3f}), {100 * share:.1f} % of pins annotated")
    lines += [f"{name}_window_ns {window['start']:.3f} {window['end']:.3f}", f"{name}_total_mw {1000 * total:.4f}",
              f"{name}_macro_mw {1000 * macro:.4f}", f"{name}_pad_mw {1000 * pad:.4f}",
              f"{name}_clock_mw {1000 * clock:.4f}", f"{name}_cell_mw {1000 * cell_power:.4f}",
              f"{name}_annotated_pct {100 * share:.2f}", f"{name}_tree_buffers {tree.group(1)}"]

# Divide the idle run by the workload
if figures["workload"] <= 0:
    cannot_run(NAME, args.out, "the workload run gives no standard-cell power", lines)
ratio = 100.0 * figures["idle"] / figures["workload"]
lines += [f"idle_share_pct {ratio:.3f}", f"limit_pct {args.max_pct}", *[f"miss {miss}" for miss in bench_failures]]
figure = (f"{ratio:.2f} % ({1000 * figures['idle']:.3f} of {1000 * figures['workload']:.3f} mW standard-cell power) "
          f"on {netlist_path}{' with ' + args.idle_plusargs + ' in the idle run' if args.idle_plusargs else ''}{' (estimate: no SPEF, wires estimated from placement)' if spef_path == '-' else ''}")
reasons = ([f"over {args.max_pct:g} %"] if ratio > args.max_pct else []) + bench_failures
finish(NAME, args.out, not reasons, figure, "; ".join(reasons), lines)
