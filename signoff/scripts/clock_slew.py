#!/usr/bin/env python3
# Clock-path slew

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks import cannot_run, finish, say

NAME = "clock_slew"

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, help="the sign-off configuration, whose [[mode]] entries give the SDC")
parser.add_argument("--def", dest="layout", required=True, help="the final layout")
parser.add_argument("--parasitics", required=True, help="the folder of CORNER.spef files")
parser.add_argument("--corner", action="append", required=True)
parser.add_argument("--layout-tool", required=True, help="the command that runs an OpenROAD script")
parser.add_argument("--slew-script", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=float, default=1800, help="for each session")
parser.add_argument("--out", required=True)
args = parser.parse_args()
try:
    with open(args.config, "rb") as handle:
        modes = {entry["name"]: list(entry["sdc"]) for entry in tomllib.load(handle).get("mode", [])}
except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
    cannot_run(NAME, args.out, f"cannot read the modes of {args.config}: {error}")
if not modes:
    cannot_run(NAME, args.out, f"{args.config} has no [[mode]]")
say(NAME, f"modes of {args.config}: " + ", ".join(f"{mode} ({' '.join(files)})" for mode, files in modes.items()))


def commands(path, seen):
    """The commands of an SDC file and of the files it sources, without comments, with continued lines joined."""
    if path in seen:
        return []
    seen.append(path)
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        cannot_run(NAME, args.out, f"cannot read {path}: {error}")
    found = []
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = re.sub(r";\s*#.*$", "", line).strip()
        if not line or line.startswith("#"):
            continue
        for command in line.split(";"):
            command = command.strip()
            if not command:
                continue
            found.append((path, command))
            source = re.match(r"^source\s+(\S+)", command)
            if source:
                target = source.group(1).strip("{}\"")
                if "$" in target or "[" in target:
                    cannot_run(NAME, args.out, f"{path} sources '{target}', which the scan cannot follow")
                found.extend(commands(target, seen))
    return found


# Look for a clock-path limit in the text of every mode's constraints
read = []
limits = []
for mode, files in modes.items():
    seen = []
    for sdc in files:
        for path, command in commands(sdc, seen):
            words = command.split()
            if "clock_path" in command or (words and words[0] == "set_max_transition"
                                           and not re.search(r"-data_path\b", command)
                                           and re.search(r"\$|\[|\{\*\}", " ".join(words[1:]))):
                limits.append((mode, path, command))
    read.extend(seen)
read = list(dict.fromkeys(read))
say(NAME, f"read {len(read)} constraint files: {' '.join(read)}")
lines = [f"sdc {path}" for path in read]

# Pass on the text alone when no limit is set
if not limits:
    say(NAME, "no set_max_transition -clock_path in any mode, so the clock tree has no limit of the project's own")
    finish(NAME, args.out, True, f"no -clock_path limit in {len(read)} constraint files", "",
           [*lines, "clock_path_limits 0"])
for mode, path, command in limits:
    say(NAME, f"{mode}: {path} limits clock paths: {command}")
lines += [f"limit {mode} {path}: {command}" for mode, path, command in limits]

# Measure every clock-tree pin at each corner and mode
if not os.path.isfile(args.layout):
    cannot_run(NAME, args.out, f"there is no {args.layout}", lines)
os.makedirs(args.work, exist_ok=True)
over = []
worst = {}
for corner in args.corner:
    spef = os.path.join(args.parasitics, f"{corner}.spef")
    if not os.path.isfile(spef):
        cannot_run(NAME, args.out, f"there is no {spef}, which a whole sign-off run writes", lines)
    if os.path.getmtime(spef) < os.path.getmtime(args.layout):
        cannot_run(NAME, args.out, f"{spef} is older than {args.layout}", lines)
    for mode, files in modes.items():
        log_path = os.path.join(args.work, f"{mode}_{corner}.log")
        environment = dict(os.environ, SLEW_DEF=args.layout, SLEW_SPEF=spef, SLEW_CORNER=corner,
                           SLEW_SDC=" ".join(files),
                           OUT=os.path.join(args.work, f"{mode}_{corner}.txt"))
        say(NAME, f"{mode} at {corner}: measuring")
        try:
            with open(log_path, "w", encoding="utf-8") as log:
                run = subprocess.run([*shlex.split(args.layout_tool), args.slew_script], stdout=log,
                                     stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            cannot_run(NAME, args.out, f"the {mode} session at {corner} ran past {args.timeout:.0f} s", lines)
        except OSError as error:
            cannot_run(NAME, args.out, f"cannot start {args.layout_tool}: {error}", lines)
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        summary = re.search(r"^SLEW_SUMMARY limits (\d+) checks (\d+) worst_ps (\S+) limit_ps (\S+) pin (\S+) over (\d+)$",
                            text, re.M)
        if run.returncode != 0 or not summary:
            tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no output"]
            cannot_run(NAME, args.out, f"the {mode} session at {corner} failed ({tail[0]}), see {log_path}", lines)
        recorded, checks, worst_ps, limit_ps, worst_pin, count = summary.groups()
        if int(recorded) == 0:
            cannot_run(NAME, args.out, f"the text sets a clock-path limit that the {mode} session at {corner} "
                                       f"did not record, see {log_path}", lines)
        if int(checks) == 0:
            cannot_run(NAME, args.out, f"the {mode} session at {corner} found no clock-tree pin under a limit", lines)
        say(NAME, f"{mode} at {corner}: {checks} pin edges checked, worst {float(worst_ps):.1f} ps at {worst_pin} "
                  f"against {float(limit_ps):.1f} ps, {count} over")
        lines.append(f"session {mode} {corner} checks {checks} worst_ps {worst_ps} limit_ps {limit_ps} pin {worst_pin} "
                     f"over {count}")
        for pin, slew, limit in re.findall(r"^SLEW_OVER (\S+) (\S+) (\S+)$", text, re.M):
            over.append(f"{mode} {corner} {pin} {float(slew):.1f} ps over {float(limit):.1f} ps")
        worst[(mode, corner)] = (float(worst_ps) - float(limit_ps), float(worst_ps), worst_pin)
        if int(count) and not any(line.startswith(f"{mode} {corner} ") for line in over):
            over.append(f"{mode} {corner}: {count} pins over")

# Judge every session
for line in over[:10]:
    say(NAME, f"miss: {line}")
lines += [f"over {line}" for line in over]
margin, slew, pin = max(worst.values())
figure = f"worst clock-tree slew {slew:.1f} ps ({margin:+.1f} ps against its limit) over {len(worst)} sessions"
finish(NAME, args.out, not over, figure, f"{len(over)} pins over the limit", lines)
