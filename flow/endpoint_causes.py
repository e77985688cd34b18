"""Setup endpoints by unit and cause."""

import argparse
import collections
import re
import sys

# Derates of the constraints on every clock path, and the rules that name a
# path's main cause
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
SKEW_CAUSE_PS = 25.0
WIRE_SHARE = 0.30
WIDE_FANOUT = 24

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"^\s*(\d+)?\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)")
TIMED = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(.*\S)\s*$")
UNIT = re.compile(r"^(u_[a-z_]+[0-9]*)[./]")


def unit_of(name):
    """Name the unit of a pin or port."""
    match = UNIT.match(name)
    return match.group(1) if match else "port"


def parse(text):
    """Read each path of a full_clock_expanded report with a fanout column."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        path = {"start": lines[0].split()[1], "input": "(input port" in lines[0]}
        for line in lines:
            if line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line.split()[2]
            elif line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
                path["slack"] = float(line.split()[0])
        for key in ("end", "group", "slack"):
            if key not in path:
                raise ValueError(f"a path from {path['start']} has no {key}")
        arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if arrival is None:
            raise ValueError(f"the path to {path['end']} has no data arrival time")
        path.update(launch_and_data(lines[:arrival], path))
        path.update(capture(lines[arrival + 1:], path))
        paths.append(path)
    return paths


def launch_and_data(lines, path):
    """Give the launch clock latency and the cell and wire delays of the data."""
    edge = None
    latency = None
    cell = wire = 0.0
    stages = widest = 0
    started = False
    previous_time = None
    for line in lines:
        timed = TIMED.match(line)
        if timed and edge is None and timed.group(3).startswith("clock ") and "edge)" in timed.group(3):
            edge = float(timed.group(2))
        if timed and timed.group(3).startswith("input external delay"):
            latency = float(timed.group(2)) - float(timed.group(1)) - (edge or 0.0)
            started = True
            previous_time = float(timed.group(2))
            continue
        stage = STAGE.match(line)
        if not stage:
            continue
        fanout, delay, time, pin = stage.group(1), float(stage.group(2)), float(stage.group(3)), stage.group(5)
        if not started:
            if pin.startswith(path["start"] + "/") or pin == path["start"]:
                latency = time - (edge or 0.0)
                started = True
            previous_time = time
            continue
        if fanout is not None and not line.rstrip().endswith("(in)"):
            cell += delay
            stages += 1
            widest = max(widest, int(fanout))
        else:
            wire += delay
        previous_time = time
    if latency is None or edge is None:
        raise ValueError(f"the launch of the path to {path['end']} was not found")
    return {"launch": latency, "cell": cell, "wire": wire, "stages": stages, "fanout": widest}


def capture(lines, path):
    """Give the capture clock latency and the pessimism given back."""
    edge = None
    latency = None
    crpr = 0.0
    last_time = None
    for line in lines:
        timed = TIMED.match(line)
        stage = STAGE.match(line)
        if timed:
            what = timed.group(3)
            if edge is None and what.startswith("clock ") and "edge)" in what:
                edge = float(timed.group(2))
            elif what.startswith("clock uncertainty") and latency is None:
                latency = (last_time if last_time is not None else float(timed.group(2))) - edge
            elif what.startswith("clock reconvergence pessimism"):
                crpr = float(timed.group(1))
                if latency is None:
                    latency = (last_time if last_time is not None else float(timed.group(2))) - edge
            elif what.startswith("output external delay") and latency is None:
                latency = float(timed.group(2)) - float(timed.group(1)) - edge
            if edge is not None:
                last_time = float(timed.group(2))
        elif stage and edge is not None:
            last_time = float(stage.group(3))
    if latency is None or edge is None:
        raise ValueError(f"the capture clock of the path to {path['end']} was not found")
    return {"capture": latency, "crpr": crpr}


def cause_of(path):
    """Name the main cause of a path."""
    data = path["cell"] + path["wire"]
    if path["launch"] - path["capture"] > SKEW_CAUSE_PS:
        return "skew"
    if data > 0 and path["wire"] / data > WIRE_SHARE:
        return "wire"
    if path["fanout"] > WIDE_FANOUT:
        return "fanout"
    return "depth"


def main():
    parser = argparse.ArgumentParser(description="List setup endpoints by unit and cause.")
    parser.add_argument("report", help="full_clock_expanded setup report with a fanout column")
    parser.add_argument("--goal-ps", type=float, default=10.0, help="setup margin that a path must reach")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            paths = parse(handle.read())
    except (OSError, ValueError) as error:
        print(f"endpoint causes: cannot read {args.report}: {error}", file=sys.stderr)
        return 1

    # List each path with its clocks and data
    print(f"{'slack':>7} {'short':>6} {'start unit':<12} {'end unit':<12} {'cell':>6} {'wire':>6} {'stg':>3} "
          f"{'fan':>4} {'launch':>6} {'capt':>6} {'skew':>6} {'crpr':>5} {'ocv':>5} {'cause':<6} path")
    rows = []
    for path in sorted(paths, key=lambda path: path["slack"]):
        skew = path["launch"] - path["capture"]
        late = 0.0 if path["input"] else path["launch"] * (1.0 - 1.0 / LATE_DERATE)
        ocv = late + path["capture"] * (1.0 / EARLY_DERATE - 1.0) - path["crpr"]
        cause = cause_of(path)
        short = max(0.0, args.goal_ps - path["slack"])
        rows.append((path, cause, short))
        print(f"{path['slack']:7.1f} {short:6.1f} {unit_of(path['start']):<12} {unit_of(path['end']):<12} "
              f"{path['cell']:6.1f} {path['wire']:6.1f} {path['stages']:3d} {path['fanout']:4d} "
              f"{path['launch']:6.1f} {path['capture']:6.1f} {skew:6.1f} {path['crpr']:5.1f} {ocv:5.1f} {cause:<6} "
              f"{path['start']} -> {path['end']}")

    # Sum them up by end unit and cause
    print()
    under = sum(1 for path, _, _ in rows if path["slack"] < args.goal_ps)
    print(f"{len(paths)} endpoints listed, {under} under the {args.goal_ps:g} ps goal")
    counts = collections.Counter((unit_of(path["end"]), cause) for path, cause, _ in rows)
    worst = {}
    for path, cause, _ in rows:
        key = (unit_of(path["end"]), cause)
        worst[key] = min(worst.get(key, 1e9), path["slack"])
    for (unit, cause), count in sorted(counts.items(), key=lambda item: worst[item[0]]):
        print(f"  {unit:<16} {cause:<6} {count:5d} endpoints, worst {worst[(unit, cause)]:7.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
