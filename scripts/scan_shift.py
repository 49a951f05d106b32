#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Gate-level scan shift simulation of every chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", nargs="+", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain-map")
parser.add_argument("--partition-chains", action="append", default=[])
parser.add_argument("--clocks", required=True)
parser.add_argument("--high", default="")
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms/asap7/verilog/stdcell"))
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
started = time.time()


def fatal(message):
    print(f"FAIL scan_shift  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

# scan_chains.txt gives the clock and flops of each chain, its first and
# last flop and the total, and scan_order.txt beside it one line a flop.
# Both must agree. Flop names come with escaped brackets. A report without
# the clock column is read too.
def read_chain_report(path):
    if not os.path.isfile(path):
        return None, f"{path} does not exist"
    lengths = {}
    ends = {}
    clocks = {}
    total = None
    with open(path) as channel:
        lines = channel.read().splitlines()
    if not lines or not lines[0].startswith("Chain"):
        return None, f"{path}: no header line"
    clock_column = r"(\S+)\s+" if lines[0].split()[1] == "Clock" else r"()"
    for line in lines[1:]:
        row = re.match(r"^(\d+)\s+" + clock_column + r"(\d+)\s+[\d.]+\s+(\S+)\s+(\S+)$", line)
        summary = re.match(r"^(Scan flops|Tie cells removed)\s+(\d+)$", line)
        if row:
            chain = int(row.group(1))
            clocks[chain] = row.group(2)
            lengths[chain] = int(row.group(3))
            ends[chain] = (row.group(4).replace("\\", ""), row.group(5).replace("\\", ""))
        elif summary:
            if summary.group(1) == "Scan flops":
                total = int(summary.group(2))
        elif line.strip():
            return None, f"{path}: unparsed line '{line}'"
    if not lengths or total is None:
        return None, f"{path}: no chains or no flop total"
    if sum(lengths.values()) != total:
        return None, f"{path}: chains hold {sum(lengths.values())} flops, total says {total}"

    order_path = os.path.join(os.path.dirname(path), "scan_order.txt")
    if not os.path.isfile(order_path):
        return None, f"{order_path} does not exist"
    ordered = {}
    with open(order_path) as channel:
        for line in channel:
            entry = re.match(r"^(\d+)\s+\S+$", line)
            if not entry:
                return None, f"{order_path}: unparsed line '{line.rstrip()}'"
            ordered[int(entry.group(1))] = ordered.get(int(entry.group(1)), 0) + 1
    if ordered != lengths:
        return None, f"{order_path} disagrees with {path} on the chain lengths"
    return (lengths, ends, clocks), None


top_report, top_problem = read_chain_report(args.chains)

partition_lengths = {}
for item in args.partition_chains:
    master, path = item.split("=", 1)
    report, problem = read_chain_report(path)
    if problem:
        fatal(problem)
    partition_lengths[master] = report

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

modules = {}
for path in args.netlist:
    if not os.path.isfile(path):
        fatal(f"{path} does not exist")
    with open(path) as channel:
        text = channel.read()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(2)
if args.top not in modules:
    fatal(f"module {args.top} is not in {' '.join(args.netlist)}")
body = modules[args.top]

ports = []
for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
    direction, high, low, name = match.groups()
    width = abs(int(high) - int(low)) + 1 if high is not None else 1
    ports.append((direction, name, width))
port_width = {name: width for direction, name, width in ports}
if "scan_in" not in port_width or "scan_out" not in port_width:
    fatal(f"{args.top} has no scan_in or scan_out port")
chain_count = port_width["scan_in"]
if port_width["scan_out"] != chain_count:
    fatal("scan_in and scan_out differ in width")
clocks = args.clocks.split()
held_high = args.high.split()
for name in clocks + held_high:
    if name not in port_width:
        fatal(f"{args.top} has no port {name}")


def scan_flops(module):
    count = 0
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", modules[module], re.M):
        if cell.startswith("SDF"):
            count += 1
        elif cell in modules and cell != module:
            count += scan_flops(cell)
    return count


flop_total = scan_flops(args.top)

masters = {}


def instance_masters(module):
    if module not in masters:
        masters[module] = {name.lstrip("\\"): cell for cell, name in
                           re.findall(r"^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(", modules[module], re.M)}
    return masters[module]


# A flop named in a report, as instance path with / between levels, becomes
# a reference to its QN pin in the testbench
def flop_reference(path):
    module = args.top
    parts = path.split("/")
    for part in parts[:-1]:
        module = instance_masters(module).get(part)
        if module not in modules:
            return None
    if not instance_masters(module).get(parts[-1], "").startswith("SDF"):
        return None
    escaped = [part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts]
    return "u_dut." + ".".join(escaped) + ".QN"

# ----------------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------------

# A chain of this level is found in its own report under its port index.
# A chain through a hardened block takes the block's length for the chain
# that the block's scan input traces back to.
expected = {}
origin = {}
ends = {}
problems = {}
if top_report:
    for chain, length in top_report[0].items():
        expected[chain] = length
        origin[chain] = f"{args.top} {top_report[2][chain]}".rstrip()
        ends[chain] = top_report[1][chain]

if args.chain_map:
    if not os.path.isfile(args.chain_map):
        fatal(f"{args.chain_map} does not exist")
    with open(args.chain_map) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) != 4:
                fatal(f"{args.chain_map}: unparsed line '{line.rstrip()}'")
            port, instance, master, block_chain = int(fields[0]), fields[1], fields[2], int(fields[3])
            instance = instance.replace("\\", "")
            if port < 0:
                fatal(f"{instance}/scan_in[{block_chain}] does not trace back to a scan input port")
            if master not in partition_lengths:
                fatal(f"no chain report given for the block {master}")
            if port in expected:
                problems[port] = f"listed by {origin[port]} and by {instance} chain {block_chain}"
                continue
            lengths, block_ends, block_clocks = partition_lengths[master]
            if block_chain not in lengths:
                problems[port] = f"{master} report has no chain {block_chain}"
                continue
            expected[port] = lengths[block_chain]
            origin[port] = f"{instance} chain {block_chain} {block_clocks[block_chain]}".rstrip()
            ends[port] = tuple(f"{instance}/{name}" for name in block_ends[block_chain])

for chain in range(chain_count):
    if chain not in expected and chain not in problems:
        problems[chain] = "no chain report entry"
# The first and last flop of each chain are watched in the simulation
probes = []
for chain in sorted(ends):
    for position, name in zip(("first", "last"), ends[chain]):
        reference = flop_reference(name)
        if reference is None:
            problems.setdefault(chain, f"{position} flop {name} of the report is not a scan flop of the netlist")
        else:
            probes.append((chain, position, name, reference))

extra = sorted(set(expected) - set(range(chain_count)))
if extra:
    fatal(f"the reports list chains {extra} beyond scan_in[{chain_count - 1}:0]")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships the RVT models only, and the cells do the same in every
# flavour, so each model is repeated under the LVT and SLVT names. Flop and
# latch outputs get 10 ps of delay. Without it, a flop behind more buffers
# of the zero-delay clock tree would take its neighbour's new value.
cell_dir = os.path.join(args.work, "cells")
os.makedirs(cell_dir, exist_ok=True)
cell_files = []
for name in sorted(os.listdir(args.cells)):
    if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name) and name != "empty.v":
        continue
    with open(os.path.join(args.cells, name)) as channel:
        text = channel.read()
    text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", text, flags=re.M)
    for suffix in ("R", "L", "SL"):
        copy = os.path.join(cell_dir, f"{suffix}_{name}")
        with open(copy, "w") as channel:
            channel.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
        cell_files.append(copy)
if not any("SEQ" in name for name in cell_files):
    fatal(f"no sequential cell models in {args.cells}")

# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

# Every chain gets the same frame: a walking one after 32 zeros, zeros for
# the longest chain and 64 clocks more, then a pseudo-random sequence of its
# own seed that runs 256 clocks past the longest chain. At the true length,
# the walking one and 256 random bits have passed every flop.
longest = max(expected.values()) if expected else flop_total
random_start = 32 + longest + 64
cycles = random_start + longest + 256
streams = []
for chain in range(chain_count):
    generator = random.Random(7919 * (chain + 1))
    stream = [0] * cycles
    stream[32] = 1
    for cycle in range(random_start, cycles):
        stream[cycle] = generator.getrandbits(1)
    streams.append(stream)

with open(os.path.join(args.work, "stimulus.txt"), "w") as channel:
    for cycle in range(cycles):
        channel.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

connections = []
for direction, name, width in ports:
    if direction != "input":
        if name == "scan_out":
            connections.append(f"    .scan_out ({name}_value)")
        continue
    if name in clocks:
        value = "clock"
    elif name == "scan_in":
        value = "scan_in_value"
    elif name in held_high:
        value = f"{width}'b" + "1" * width
    else:
        value = f"{width}'b0"
    connections.append(f"    .{name} ({value})")

port_list = ",\n".join(connections)
stimulus_file = os.path.abspath(os.path.join(args.work, "stimulus.txt"))
response_file = os.path.abspath(os.path.join(args.work, "response.txt"))
probe_file = os.path.abspath(os.path.join(args.work, "probes.txt"))
probe_format = "%b" * len(probes)
probe_list = "".join(f",\n                 {reference}" for chain, position, name, reference in probes)
testbench = f"""`timescale 1ns/10ps
// ============================================================================
// scan_shift_tb.v  Shift-mode testbench written by scan_shift.py
// ============================================================================

module scan_shift_tb;

  reg                  clock = 1'b0;
  reg  [{chain_count - 1}:0]  scan_in_value;
  wire [{chain_count - 1}:0]  scan_out_value;
  reg  [{chain_count - 1}:0]  pattern [0:{cycles - 1}];
  integer              cycle;
  integer              response;
  integer              probe;

  {args.top} u_dut (
{port_list}
  );

  // Inputs change at the falling edge, scan_out is sampled 1 ns before
  // the rising edge of the 10 ns shift clock
  initial begin
    $readmemb("{stimulus_file}", pattern);
    response = $fopen("{response_file}", "w");
    probe = $fopen("{probe_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in_value = pattern[cycle];
      #4 $fdisplay(response, "%b", scan_out_value);
      $fdisplay(probe, "{probe_format}"{probe_list});
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(response);
    $fclose(probe);
    $display("scan_shift: done");
    $finish;
  end

endmodule
"""
testbench_file = os.path.join(args.work, "scan_shift_tb.v")
with open(testbench_file, "w") as channel:
    channel.write(testbench)

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

for path in args.model:
    if not os.path.isfile(path):
        fatal(f"{path} does not exist")

simulation = os.path.join(args.work, "sim.vvp")
compile_log = os.path.join(args.work, "compile.log")
with open(compile_log, "w") as log:
    status = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
                             testbench_file] + args.netlist + args.model + cell_files,
                            stdout=log, stderr=subprocess.STDOUT).returncode
if status != 0:
    os.system(f"grep -v 'sorry: ifnone' {compile_log} | tail -n 20")
    fatal(f"compile failed, log {compile_log}")
compiled = time.time()

for path in (response_file, probe_file):
    if os.path.exists(path):
        os.remove(path)
simulation_log = os.path.join(args.work, "sim.log")
try:
    with open(simulation_log, "w") as log:
        status = subprocess.run(["vvp", "-n", simulation], stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fatal(f"simulation ran past {args.timeout} s")
with open(simulation_log) as channel:
    finished = "scan_shift: done" in channel.read()
if status != 0 or not finished:
    fatal(f"simulation did not finish (status {status}), log {simulation_log}")
with open(response_file) as channel:
    samples = channel.read().split()
if len(samples) != cycles or any(len(sample) != chain_count for sample in samples):
    fatal(f"{response_file} holds {len(samples)} samples, {cycles} expected")
with open(probe_file) as channel:
    probe_samples = channel.read().splitlines()
if len(probe_samples) != cycles or any(len(sample) != len(probes) for sample in probe_samples):
    fatal(f"{probe_file} holds {len(probe_samples)} samples, {cycles} expected")
simulated = time.time()

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The length is the delay in clocks at which scan_out repeats scan_in for
# every sample from then on. Every SDFH hop inverts, so a chain of odd
# length must return the pattern inverted and one of even length as sent.
def measure(stream, seen):
    for delay in range(1, cycles - 64):
        if seen[delay] not in "01":
            continue
        inverted = int(seen[delay]) ^ stream[0]
        if all(seen[cycle] in "01" and int(seen[cycle]) == stream[cycle - delay] ^ inverted
               for cycle in range(delay, cycles)):
            return delay, inverted
    return None, None


def describe(stream, seen, length):
    tail = seen[-64:]
    unknown = sum(1 for value in tail if value not in "01")
    if unknown:
        return f"scan_out unknown in {unknown} of the last 64 clocks"
    if len(set(tail)) == 1:
        return f"scan_out held at {tail[0]}"
    if length:
        inverted = length % 2
        for cycle in range(length, cycles):
            if seen[cycle] not in "01" or int(seen[cycle]) != stream[cycle - length] ^ inverted:
                return f"no delay up to {cycles - 65} clocks repeats the pattern, " \
                       f"first miss at clock {cycle} for the report's length"
    return f"no delay up to {cycles - 65} clocks repeats the pattern"


# The first flop holds the inverse of the bit sent one clock before, and
# the last the bit that reaches scan_out
def probe_miss(chain, length):
    for index, (probe_chain, position, name, reference) in enumerate(probes):
        if probe_chain != chain:
            continue
        delay, inverted = (1, 1) if position == "first" else (length, length % 2)
        for cycle in range(delay, cycles):
            value = probe_samples[cycle][index]
            if value not in "01" or int(value) != streams[chain][cycle - delay] ^ inverted:
                return f"{position} flop {name} of the report is not where the chain {'starts' if position == 'first' else 'ends'}"
    return None


failures = 0
measured_total = 0
if top_problem:
    print(f"FAIL chain_report  {top_problem}")
    failures += 1
for chain in range(chain_count):
    seen = [sample[chain_count - 1 - chain] for sample in samples]
    stream = streams[chain]
    length, inverted = measure(stream, seen)
    report = expected.get(chain)
    source = origin.get(chain, args.top)
    if length:
        measured_total += length
        polarity = "inverted" if inverted else "equal"
    if chain in problems:
        verdict, detail = "FAIL", problems[chain]
        if length is None:
            detail += ", " + describe(stream, seen, None)
    elif length is None:
        verdict, detail = "FAIL", describe(stream, seen, report)
    elif length != report:
        verdict, detail = "FAIL", "length differs from the report"
    elif inverted != report % 2:
        verdict, detail = "FAIL", f"scan_out {polarity}, {'odd' if report % 2 else 'even'} length"
    elif probe_miss(chain, report):
        verdict, detail = "FAIL", probe_miss(chain, report)
    else:
        verdict, detail = "PASS", ""
    failures += verdict == "FAIL"
    measured = f"{length:6d}" if length else "     -"
    reported = f"{report:6d}" if report else "     -"
    shown = polarity if length else "-"
    print(f"{verdict} chain {chain:<3d} length {measured}  report {reported}  "
          f"scan_out {shown:<9s} {source:<28s} {detail}".rstrip())

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every scan flop must sit on a chain that shifts
verdict = "PASS" if measured_total == flop_total else "FAIL"
print(f"{verdict} coverage  {measured_total} of {flop_total} scan flops on chains that shift")
failures += verdict == "FAIL"

timing = f"compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s"
if failures:
    print(f"FAIL scan_shift  {failures} failures in {chain_count} chains, {cycles} clocks, {timing}")
    sys.exit(1)
print(f"PASS scan_shift  {chain_count} chains, {cycles} clocks, {timing}")
