#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, names):
    header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    start = header.start(1)
    text = text[:start] + kept + text[header.end(1):]

    body_end = text.index("endmodule", start)
    body = text[start:body_end]
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: match[1] + "wire" + match[2] + name + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: found {count} output declarations of {name} in {top}, expected one")
        print(f"remove_ports: {name} is now a wire of {top}")
    return text[:start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.port)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
