#!/usr/bin/env python3
# Plant a mutant in a copy of a stepping's RTL

import argparse
import json
import os
import shutil
import sys

# Each C1 mutant replaces one passage of the C1 RTL
C1_MUTANTS = {
    # bus selects of C0, from last_q and open_nop_q
    "bus_select": (
        "llrb_ingress.sv",
        "  assign push_seq    = payload_last_q ? open_seq_q : next_q;\n"
        "  assign push_data   = payload_last_q ? {top_q, payload_q[975:0]} : payload_q[999:0];\n",
        "  assign push_seq    = last_q ? open_seq_q : next_q;\n"
        "  assign push_data   = last_q & ~open_nop_q ? {top_q, payload_q[975:0]} : payload_q[999:0];\n",
    ),
    # flit number loaded on every accepted beat 0, NOPs included, as in C0
    "open_seq": (
        "llrb_ingress.sv",
        "    if (data0) begin\n      open_seq_q <= next_q;\n",
        "    if (accept0) begin\n      open_seq_q <= next_q;\n",
    ),
    # beat type of the payload loaded in every cycle
    "payload_last": (
        "llrb_ingress.sv",
        "    if (payload_enable) begin\n      payload_last_q <= arb_last;\n    end\n",
        "    payload_last_q <= arb_last;\n",
    ),
    # timer stopped at 0x0FFF in place of 0xFFFF, so larger limits never expire
    "timer": (
        "llrb_scheduler.sv",
        "~timer_full_q & timer_q != 16'hFFFF) begin",
        "~timer_full_q & timer_q != 16'h0FFF) begin",
    ),
    # take select from the write pointer in place of the pop pointer
    "take": (
        "llrb_hold_queue.sv",
        "assign word_take   = take_select_q;",
        "assign word_take   = BEATS'(1) << write_ptr_q;",
    ),
}

# Each D0 mutant replaces one passage of the D0 RTL, and the port
# comparison must catch it in every run of its mode: mode, file, passage,
# replacement
D0_MUTANTS = {
    # phy_tx_last one cycle late
    "tx_last_late": (
        "random", "llrb_merger.sv",
        "  assign phy_tx_last          = last_q;\n",
        "  logic last_late_q;\n\n  always_ff @(posedge clk) last_late_q <= last_q;\n\n"
        "  assign phy_tx_last          = last_late_q;\n",
    ),
    # replay pass that skips every other flit
    "replay_skip": (
        "random", "llrb_scheduler.sv",
        "pointer_q <= replay_go ? pointer + 10'd1 : pointer;",
        "pointer_q <= replay_go ? pointer + 10'd2 : pointer;",
    ),
    # timer of C0, which wraps at 0xFFFF and misses the expiry there
    "timer_wrap": (
        "timer", "llrb_scheduler.sv",
        "~timer_full_q & timer_q != 16'hFFFF) begin",
        "~timer_full_q) begin",
    ),
}

if set(C1_MUTANTS) & set(D0_MUTANTS):
    sys.exit(f"plant: the C1 and D0 mutants share the names {sorted(set(C1_MUTANTS) & set(D0_MUTANTS))}")
MUTANTS = {**C1_MUTANTS, **{name: entry[1:] for name, entry in D0_MUTANTS.items()}}

parser = argparse.ArgumentParser()
parser.add_argument("name", nargs="?", choices=sorted(MUTANTS))
parser.add_argument("--list", choices=["c1", "d0"], help="print the mutants of a stepping, a D0 mutant as NAME:MODE")
parser.add_argument("--design", help="design.json of the stepping, whose files lie in one rtl/ folder")
parser.add_argument("--to", help="folder of the copy, emptied first")
args = parser.parse_args()

# List the mutants
if args.list:
    names = sorted(C1_MUTANTS) if args.list == "c1" else [f"{name}:{entry[0]}" for name, entry in D0_MUTANTS.items()]
    print("\n".join(names))
    sys.exit(0)
if not (args.name and args.design and args.to):
    parser.error("give a mutant, --design and --to, or --list")

# Copy the RTL folder and the design.json that lists it
with open(args.design, encoding="utf-8") as handle:
    design = json.load(handle)
folders = {os.path.dirname(path) for path in design["files"]}
if len(folders) != 1:
    sys.exit(f"plant: the files of {args.design} lie in {len(folders)} folders, not one")
source = folders.pop()
if os.path.abspath(args.to) == os.path.abspath(os.path.dirname(source)):
    sys.exit(f"plant: {args.to} is the build of {args.design} itself")
shutil.rmtree(args.to, ignore_errors=True)
shutil.copytree(source, os.path.join(args.to, "rtl"))
copy = os.path.join(args.to, "rtl")
design["files"] = [os.path.join(copy, os.path.basename(path)) for path in design["files"]]
with open(os.path.join(args.to, "design.json"), "w", encoding="utf-8") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# Replace the passage
file_name, old, new = MUTANTS[args.name]
path = os.path.join(copy, file_name)
with open(path, encoding="utf-8") as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"plant: {path} holds '{old.strip()}' {text.count(old)} times, not once")
with open(path, "w", encoding="utf-8") as handle:
    handle.write(text.replace(old, new))
print(f"plant: {args.name}: {path}: '{' '.join(old.split())}' -> '{' '.join(new.split())}'", flush=True)
