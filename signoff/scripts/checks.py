# Check verdicts and commands

import os
import shlex
import sys


def say(name, text):
    print(f"{name}: {text}", flush=True)


def finish(name, out, passed, figure, reason, lines):
    """Write the figure file, print the summary line and leave with the verdict."""
    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out, "w", encoding="utf-8") as handle:
        for line in lines:
            handle.write(f"{line}\n")
        handle.write(f"verdict {'PASS' if passed else 'FAIL'} {figure}{'' if passed else ' ' + reason}\n")
    if passed:
        print(f"{name}: PASS {figure}", flush=True)
    else:
        print(f"{name}: FAIL {figure} {reason}", flush=True)
    sys.exit(0 if passed else 1)


def cannot_run(name, out, reason, lines=()):
    finish(name, out, False, "-", f"cannot run: {reason}", list(lines))


def fill_command(template, **fields):
    """Split a command template and fill its {field} words."""
    words = shlex.split(template)
    missing = [name for name in fields if f"{{{name}}}" not in words]
    if missing:
        raise ValueError(f"the command '{template}' has no {{{missing[0]}}}")
    return [fields.get(word[1:-1], word) if word.startswith("{") and word.endswith("}") else word for word in words]
