#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cells
import netlist
from checks import cannot_run, finish, say
from checks import fill_command

NAME = "scan_shift"
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
EXTRA_BITS = 256

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="the first that exists is read")
parser.add_argument("--chains", required=True, help="the chain listing of the scan stitch")
parser.add_argument("--kit-models", required=True)
parser.add_argument("--macro-model", required=True)
parser.add_argument("--simulator", required=True, help="the command that compiles and runs {top} from the list {sources}")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=float, default=1200)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the netlist and the listing
found = [path for path in args.netlist if os.path.isfile(path)]
if not found:
    cannot_run(NAME, args.out, f"none of {', '.join(args.netlist)} exists")
path = found[0]
for needed in (args.chains, args.macro_model):
    if not os.path.isfile(needed):
        cannot_run(NAME, args.out, f"there is no {needed}")
say(NAME, f"reading {path} and {args.chains}")
try:
    module = netlist.read(path)
    drivers, loads = netlist.connectivity(module)
except (netlist.NetlistError, ValueError) as error:
    cannot_run(NAME, args.out, f"{path}: {error}")
listed = {}
with open(args.chains, encoding="utf-8") as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) (\S+) (\d+) ", line)
        if not match:
            cannot_run(NAME, args.out, f"{args.chains}:{number} is not a chain line")
        listed[int(match.group(1))] = (match.group(2), int(match.group(3)))
if not listed:
    cannot_run(NAME, args.out, f"{args.chains} lists no chain")


def next_stops(net):
    """The scan inputs and scan outputs that a net reaches through repeaters, with the inversions on the way."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", net, inversions))
        for instance, pin, _ in loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(instance.master):
                stops.append(("flop", instance, inversions))
            elif REPEATER.match(instance.master) and "Y" in instance.pins:
                pending.append((module.resolve(instance.pins["Y"][0]), inversions + bool(INVERTER.match(instance.master))))
    return stops


# Trace each chain from scan_in to scan_out, counting flops and inversions
output_ports = {bit for bit in module.port_bits("output") if bit.startswith("scan_out")}
outputs = {module.resolve(bit): bit for bit in output_ports}
scan_inputs = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
chains = {}
trace_misses = []
failed = set()
for port in scan_inputs:
    index = int(re.search(r"\[(\d+)\]", port).group(1))
    net = module.resolve(port)
    length = 0
    inversions = 0
    members = set()
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            trace_misses.append(f"chain {index} has {len(stops)} next stops after {length} flops")
            failed.add(index)
            break
        kind, target, on_the_way = stops[0]
        inversions += on_the_way
        if kind == "port":
            if outputs[target] != f"scan_out[{index}]":
                trace_misses.append(f"chain {index} ends on {outputs[target]}")
                failed.add(index)
            break
        if target.name in members:
            trace_misses.append(f"chain {index} meets {target.name} twice")
            failed.add(index)
            break
        members.add(target.name)
        length += 1
        if "QN" in target.pins:
            inversions += 1
            net = module.resolve(target.pins["QN"][0])
        else:
            net = module.resolve(target.pins["Q"][0])
    chains[index] = (length, inversions)
    count = listed.get(index, ("-", -1))[1]
    if count != length:
        trace_misses.append(f"chain {index} holds {length} flops in the netlist and {count} in the listing")
        failed.add(index)
say(NAME, f"traced {len(chains)} chains, {sum(length for length, _ in chains.values())} flops, "
          f"{len(listed)} chains listed")
for miss in trace_misses[:10]:
    say(NAME, f"miss: {miss}")
if set(listed) != set(chains):
    trace_misses.append(f"chains {sorted(set(listed) ^ set(chains))} are in only one of the netlist and the listing")
if not chains:
    cannot_run(NAME, args.out, f"{path} has no scan_in port")

# Write the harness: shift mode, both clocks from one process, a random pattern into every chain
width = len(scan_inputs)
longest = max(length for length, _ in chains.values())
cycles = longest + EXTRA_BITS
inputs = [port for port in module.ports if module.directions.get(port) == "input"]
outputs_all = [port for port in module.ports if module.directions.get(port) == "output"]
held = {"scan_en": 1, "scan_mode": 1, "core_rst_n": 1, "axi_rst_n": 1}
os.makedirs(args.work, exist_ok=True)
harness = os.path.join(args.work, "scan_shift_harness.sv")
with open(harness, "w", encoding="utf-8") as handle:
    write = handle.write
    write("// Scan shift harness\n\n`timescale 1ns/1ps\n\nmodule scan_shift_harness;\n\n")
    for port in inputs:
        declared = module.ranges.get(port)
        size = f" [{declared[0]}:{declared[1]}]" if declared else ""
        write(f"  logic{size} {port} = {held.get(port, 0)};\n")
    for port in outputs_all:
        declared = module.ranges.get(port)
        size = f" [{declared[0]}:{declared[1]}]" if declared else ""
        write(f"  wire{size} {port};\n")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    write(f"\n  {module.name} dut (\n{connections}\n  );\n\n")
    write(f"  int length [{width}];\n  bit invert [{width}];\n  bit pattern [{width}][{cycles}];\n")
    write(f"  int matched [{width}];\n  int missed [{width}];\n  int unknown_early [{width}];\n"
          f"  int first_miss [{width}];\n  bit [31:0] state [{width}];\n\n")
    write("  initial begin\n")
    for index in sorted(chains):
        length, inversions = chains[index]
        write(f"    length[{index}] = {length};\n    invert[{index}] = {inversions % 2};\n")
    write(f"""
    // Draw the pattern from a fixed seed for each chain
    for (int chain = 0; chain < {width}; chain++) begin
      first_miss[chain] = -1;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < {cycles}; cycle++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[chain][cycle] = state[chain][0];
      end
    end

    // Shift, sampling each scan_out before its input changes
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #2;
      for (int chain = 0; chain < {width}; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] === (pattern[chain][cycle - length[chain]] ^ invert[chain])) matched[chain]++;
          else begin
            missed[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = cycle;
          end
        end else if ($isunknown(scan_out[chain])) unknown_early[chain]++;
        scan_in[chain] = pattern[chain][cycle];
      end
      #3 core_clk = 1'b1;
      axi_clk = 1'b1;
      #5 core_clk = 1'b0;
      axi_clk = 1'b0;
      if (cycle % 100 == 99) $display("SHIFT cycle %0d", cycle + 1);
    end

    // Report every chain
    for (int chain = 0; chain < {width}; chain++)
      $display("CHAIN %0d length %0d invert %0d matched %0d missed %0d first_miss %0d unknown_early %0d",
               chain, length[chain], invert[chain], matched[chain], missed[chain], first_miss[chain],
               unknown_early[chain]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""")

# Gather the sources and run the simulator
try:
    models = cells.build(args.kit_models, os.path.join(args.work, "cells"))
except FileNotFoundError as error:
    cannot_run(NAME, args.out, str(error))
listing = os.path.join(args.work, "sources.f")
with open(listing, "w", encoding="utf-8") as handle:
    for source in [*models, args.macro_model, path, harness]:
        handle.write(os.path.abspath(source) + "\n")
try:
    command = fill_command(args.simulator, top="scan_shift_harness", sources=listing)
except ValueError as error:
    cannot_run(NAME, args.out, str(error))
say(NAME, f"shifting {cycles} cycles, the longest chain {longest} flops: {' '.join(command)}")
log_path = os.path.join(args.work, "simulation.log")
try:
    with open(log_path, "w", encoding="utf-8") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
except subprocess.TimeoutExpired:
    cannot_run(NAME, args.out, f"the simulation ran past {args.timeout:.0f} s, see {log_path}")
except OSError as error:
    cannot_run(NAME, args.out, f"cannot start the simulator: {error}")
with open(log_path, encoding="utf-8", errors="replace") as handle:
    log_text = handle.read()
if run.returncode != 0 or "SHIFT DONE" not in log_text:
    tail = log_text.strip().splitlines()[-1:] or ["no output"]
    cannot_run(NAME, args.out, f"the simulation stopped with status {run.returncode} ({tail[0]}), see {log_path}")

# Judge every chain
results = {}
for match in re.finditer(r"^CHAIN (\d+) length (\d+) invert (\d+) matched (\d+) missed (\d+) first_miss (-?\d+) "
                         r"unknown_early (\d+)$", log_text, re.M):
    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
lines = [f"netlist {path}", f"chains_listing {args.chains}", f"cycles {cycles}"]
shift_misses = []
for index in sorted(chains):
    if index not in results:
        shift_misses.append(f"chain {index} gave no result")
        failed.add(index)
        continue
    length, invert, matched, missed, first_miss, unknown_early = results[index]
    lines.append(f"chain {index} length {length} inversions {chains[index][1]} matched {matched} missed {missed}"
                 f" unknown_before_length {unknown_early}")
    if missed or matched == 0:
        shift_misses.append(f"chain {index} missed {missed} of {matched + missed} bits, first at cycle {first_miss}")
        failed.add(index)
for miss in shift_misses[:10]:
    say(NAME, f"miss: {miss}")
misses = trace_misses + shift_misses
lines += [f"miss {miss}" for miss in misses]
bits = sum(result[2] for result in results.values())
figure = f"{len(chains) - len(failed)} of {len(chains)} chains shift {bits} bits in {path}"
reasons = []
if trace_misses:
    reasons.append(f"{len(trace_misses)} trace faults")
if shift_misses:
    reasons.append(f"{len(shift_misses)} of {len(chains)} chains lose bits")
reason = ", ".join(reasons)
finish(NAME, args.out, not misses, figure, reason, lines)
