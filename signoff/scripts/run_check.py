#!/usr/bin/env python3
# Check runner

import argparse
import os
import re
import signal
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("--timeout", type=float, default=1800)
parser.add_argument("--log", required=True)
parser.add_argument("--out", required=True, help="the check's figure file, removed before the run")
parser.add_argument("--expect-fail", metavar="PATTERN",
                    help="the run must fail, with a reason that matches PATTERN")
words = sys.argv[1:]
if "--" not in words or words.index("--") == len(words) - 1:
    parser.error("give the command after --")
args = parser.parse_args(words[:words.index("--")])
command = words[words.index("--") + 1:]

summary = re.compile(rf"^{re.escape(args.name)}: (PASS|FAIL)\b(.*)$")
shown = re.compile(rf"^{re.escape(args.name)}:|error|Error|ERROR")
selftest = f"{args.name} selftest"


def fail(reason):
    """A run that died without its own verdict fails here, with a figure file that says so."""
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(f"verdict FAIL - {reason}\n")
    line = f"{args.name}: FAIL - {reason}"
    print(line, flush=True)
    return line


# Start from a clean figure file
for path in (args.out, args.log):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
if os.path.exists(args.out):
    os.remove(args.out)

# Run the check in its own process group, so that a time-out ends all of it
verdict = None
last_error = ""
timed_out = []
with open(args.log, "w", encoding="utf-8") as log:
    log.write("command: " + " ".join(command) + "\n")
    log.flush()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", start_new_session=True)
    except OSError as error:
        process = None
        verdict = fail(f"cannot start {command[0]}: {error}")
    if process is not None:
        def stop(*_):
            timed_out.append(True)
            os.killpg(process.pid, signal.SIGKILL)
        signal.signal(signal.SIGALRM, stop)
        signal.setitimer(signal.ITIMER_REAL, args.timeout)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if summary.match(line):
                verdict = line
            if shown.search(line):
                print(line, flush=True)
                if not summary.match(line):
                    last_error = line.strip()
        process.wait()
        signal.setitimer(signal.ITIMER_REAL, 0)
        status = process.returncode

# Judge the run by its verdict and its exit status together
passed = False
if process is not None:
    if timed_out:
        verdict = fail(f"time-out after {args.timeout:.0f} s, see {args.log}")
    elif verdict is None:
        verdict = fail(f"exit status {status} with no verdict ({last_error or 'no error printed'}), see {args.log}")
    elif verdict.startswith(f"{args.name}: PASS") and status != 0:
        verdict = fail(f"exit status {status} after a PASS line, see {args.log}")
    else:
        passed = verdict.startswith(f"{args.name}: PASS")

# Invert the verdict for a bad input
if args.expect_fail is None:
    sys.exit(0 if passed else 1)
if passed:
    print(f"{selftest}: FAIL, the bad input passed", flush=True)
    sys.exit(1)
if not re.search(args.expect_fail, verdict):
    print(f"{selftest}: FAIL, it failed for another reason than /{args.expect_fail}/", flush=True)
    sys.exit(1)
print(f"{selftest}: PASS, the bad input failed as it should", flush=True)
