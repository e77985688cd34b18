"""Worst paths of a sign-off timing report."""

import argparse
import re
import sys

EDGE = {"^", "v"}


def parse_paths(text):
    """Split a path report into paths with their data stages."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        path = {"stages": []}
        for index, line in enumerate(lines):
            if line.startswith("Startpoint: "):
                path["start"] = line.split()[1]
            elif line.startswith("Endpoint: "):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group: "):
                path["group"] = line[len("Path Group: "):].strip()
            elif line.startswith("Path Type: "):
                path["type"] = line.split()[2]
            elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
                path["slack"] = float(line.split()[0])
        for key in ("start", "end", "group", "type", "slack"):
            if key not in path:
                raise ValueError(f"a path has no {key}: {lines[0]}")
        path["stages"], path["start_time"] = data_stages(lines, path["start"])
        paths.append(path)
    return paths


def data_stages(lines, start):
    """Give the stages from the startpoint to the data arrival."""
    stages = []
    started = False
    start_time = None
    for line in lines:
        if line.strip().endswith("data arrival time"):
            if not started:
                raise ValueError(f"the startpoint {start} is not on its path")
            return stages, start_time
        words = line.split()
        edges = [position for position, word in enumerate(words) if word in EDGE]
        if not edges or edges[0] < 2:
            continue
        edge = edges[0]
        try:
            delay = float(words[edge - 2])
            time = float(words[edge - 1])
        except ValueError:
            continue
        where = " ".join(words[edge + 1:])
        pin = words[edge + 1]
        if not started:
            if pin == start or pin.startswith(start + "/"):
                started = True
                start_time = time
            continue
        stages.append((delay, where))
    raise ValueError(f"the path from {start} has no data arrival line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=5, help="paths to give")
    parser.add_argument("--stages", type=int, default=3, help="largest stages to give per path")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            paths = parse_paths(handle.read())
    except (OSError, ValueError) as error:
        sys.exit(f"worst_paths: cannot read {args.report}: {error}")
    if len(paths) < args.count:
        sys.exit(f"worst_paths: {args.report} gives {len(paths)} paths, fewer than {args.count}")

    # List the worst paths over all groups
    print(f"worst_paths: {len(paths)} paths in {args.report}")
    for rank, path in enumerate(sorted(paths, key=lambda path: path["slack"])[:args.count], 1):
        print(f"{rank}. slack {path['slack'] * 1000:+.1f} ps, group {path['group']}, "
              f"{len(path['stages'])} stages from {path['start_time'] * 1000:.1f} ps")
        print(f"   start {path['start']}")
        print(f"   end   {path['end']}")
        for delay, where in sorted(path["stages"], key=lambda stage: -stage[0])[:args.stages]:
            print(f"   stage {delay * 1000:5.1f} ps  {where}")


if __name__ == "__main__":
    main()
