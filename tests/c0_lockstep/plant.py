#!/usr/bin/env python3
# Plant a C0 write path mutant in a copy of the C0 RTL

import argparse
import json
import os
import shutil
import sys

# Each mutant replaces one line of the C0 RTL
MUTANTS = {
    # take select from the write pointer in place of the pop pointer
    "take": (
        "llrb_hold_queue.sv",
        "assign word_take   = take_select_q;",
        "assign word_take   = BEATS'(1) << write_ptr_q;",
    ),
    # parity bits loaded with their word, so from the beat before
    "parity": (
        "llrb_hold_queue.sv",
        "assign parity_load = parity_load_q;",
        "assign parity_load = word_load;",
    ),
    # room count that leaves out this cycle's push
    "room": (
        "llrb_hold_queue.sv",
        "assign room_stay = 4'(BEATS) - count_q - {3'b000, push_valid} + {3'b000, pop & beat_last};",
        "assign room_stay = 4'(BEATS) - count_q + {3'b000, pop & beat_last};",
    ),
    # push data select of B1, which moves the write bus on NOP beats
    "nopbus": (
        "llrb_ingress.sv",
        "assign push_data   = last_q & ~open_nop_q ? {top_q, payload_q[975:0]} : payload_q[999:0];",
        "assign push_data   = accept1 ? {top_q, payload_q[975:0]} : payload_q[999:0];",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("name", choices=sorted(MUTANTS))
parser.add_argument("--design", required=True, help="C0 design.json, whose files lie in one rtl/ folder")
parser.add_argument("--to", required=True, help="folder of the copy, emptied first")
args = parser.parse_args()

# Copy the RTL folder and the design.json that lists it
with open(args.design, encoding="utf-8") as handle:
    design = json.load(handle)
folders = {os.path.dirname(path) for path in design["files"]}
if len(folders) != 1:
    sys.exit(f"plant: the files of {args.design} lie in {len(folders)} folders, not one")
source = folders.pop()
if os.path.abspath(args.to) == os.path.abspath(os.path.dirname(source)):
    sys.exit(f"plant: {args.to} is the C0 build itself")
shutil.rmtree(args.to, ignore_errors=True)
shutil.copytree(source, os.path.join(args.to, "rtl"))
copy = os.path.join(args.to, "rtl")
design["files"] = [os.path.join(copy, os.path.basename(path)) for path in design["files"]]
with open(os.path.join(args.to, "design.json"), "w", encoding="utf-8") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# Replace the line
file_name, old, new = MUTANTS[args.name]
path = os.path.join(copy, file_name)
with open(path, encoding="utf-8") as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"plant: {path} holds '{old}' {text.count(old)} times, not once")
with open(path, "w", encoding="utf-8") as handle:
    handle.write(text.replace(old, new))
print(f"plant: {args.name}: {path}: '{old}' -> '{new}'", flush=True)
