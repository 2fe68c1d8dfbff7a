#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist in Verilator, with ASAP7 cell functions from Liberty."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.sv")
CHAINS = 8
MARGIN = 512
VT_LIBRARIES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{what} stopped with status {result.returncode}, see {log}")


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain (\d+) +(\S+) +(\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"no chains in {path}")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist or odb, repeatable")
parser.add_argument("--model", action="append", default=[], help="simulation model of a macro, repeatable")
parser.add_argument("--report", action="append", required=True, help="MODULE=scan_chains.txt, repeatable")
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

for tool in ("yosys", "verilator", "openroad"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
os.makedirs(args.out, exist_ok=True)

# netlists, written from databases where needed
netlists = []
for index, path in enumerate(args.netlist):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    if path.endswith(".odb"):
        name = os.path.join(args.out, f"netlist_{index}.v")
        script = os.path.join(args.out, "write_netlist.tcl")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {path}\nwrite_verilog {name}\n")
        run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
            name + ".log", 600, f"writing the netlist of {path}")
        path = name
    netlists.append(path)
text = "".join(open(path).read() for path in netlists)

# expected length of each chain: every level's own segment times its instances
# Every scan flop of a level must be on one of its chains.
modules = dict(re.findall(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S))
expected = [0] * CHAINS
for entry in args.report:
    module, _, path = entry.partition("=")
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    if module not in modules:
        fail(f"no module {module} in the netlists")
    lengths = read_report(path)
    flops = len(re.findall(r"^\s*SDFH\w+\s", modules[module], re.M))
    if flops != sum(lengths.values()):
        fail(f"{module} has {flops} scan flops, and its report puts {sum(lengths.values())} on chains")
    copies = 1 if module == args.top else len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M))
    if copies == 0:
        fail(f"{module} is not instantiated in the netlists")
    for chain, length in lengths.items():
        expected[chain] += copies * length

# cell functions from the kit's Liberty, one typical file of each group and threshold voltage
cells = set(re.findall(r"\b(\w+_ASAP7_75t_(SL|L|R))\b", text))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
libraries = []
for vt in sorted({vt for _, vt in cells}):
    for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        found = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_{VT_LIBRARIES[vt]}_TT_nldm_*.lib*"))
        if not found:
            fail(f"no {group} {VT_LIBRARIES[vt]} Liberty under {flow_home}")
        libraries.append(found[0])

# read_liberty leaves out the clock gates, whose function is a state table, so they get a model
# here. Tap and filler cells have no pins, and they are dropped after elaboration.
physical = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M)))
gates = os.path.join(args.out, "own_cells.v")
with open(gates, "w") as models:
    for cell in physical:
        models.write(f"module {cell} ();\nendmodule\n")
    for cell in sorted(name for name, _ in cells if name.startswith("ICG")):
        models.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                     "  reg enable_latched;\n"
                     "  always @* if (!CLK) enable_latched = ENA | SE;\n"
                     "  assign GCLK = CLK & enable_latched;\n"
                     "endmodule\n")

elaborated = os.path.join(args.out, "scan_dut.v")
script = "; ".join(
    [f"read_verilog {gates}"]
    + [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    + [f"read_verilog -sv {model}" for model in args.model]
    + [f"read_verilog {netlist}" for netlist in netlists]
    + [f"hierarchy -check -top {args.top}", "proc"]
    + [f"delete t:{cell}" for cell in physical]
    + [f"rename {args.top} scan_dut",
       f"write_verilog -noattr {elaborated}"])
run(["yosys", "-q", "-p", script], os.path.join(args.out, "cells.log"), 1200, "Yosys")

build = os.path.join(args.out, "obj_dir")
run(["verilator", "--binary", "--timing", "-j", "2", "--top-module", "scan_shift_tb", "--Mdir", build,
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "--x-initial", "unique",
     "-o", "scan_shift", BENCH, elaborated], os.path.join(args.out, "verilator.log"), 3600, "Verilator")

# shift long enough for the longest chain plus a window to compare
cycles = max(expected) + MARGIN
dump = os.path.join(args.out, "shift.txt")
run([os.path.join(build, "scan_shift"), f"+cycles={cycles}", f"+dump={dump}",
     "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
    os.path.join(args.out, "simulation.log"), 3600, "the simulation")

rows = [line.split() for line in open(dump)]
if len(rows) != cycles:
    fail(f"{dump} has {len(rows)} cycles, {cycles} expected")
inputs = [int(row[0], 16) for row in rows]
outputs = [int(row[1], 16) for row in rows]

# Each SDFH stores its SI and drives QN, so a chain of n flops gives the bits back n cycles later,
# inverted when n is odd. The delay is measured first and then held to the report.
failures = 0
for chain in range(CHAINS):
    sent = [(value >> chain) & 1 for value in inputs]
    seen = [(value >> chain) & 1 for value in outputs]
    found = None
    for delay in range(1, cycles - MARGIN // 2):
        for inverted in (0, 1):
            if all(seen[t] == sent[t - delay] ^ inverted for t in range(delay, cycles)):
                found = (delay, inverted)
                break
        if found:
            break
    if found is None:
        print(f"FAIL chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}] ({expected[chain]} flops expected)")
        failures += 1
        continue
    delay, inverted = found
    state = "inverted" if inverted else "not inverted"
    if delay != expected[chain] or inverted != delay % 2:
        print(f"FAIL chain {chain}: pattern back after {delay} cycles, {state}, against {expected[chain]} flops in the reports")
        failures += 1
    else:
        print(f"ok chain {chain}: pattern back after {delay} cycles, {state}, as the reports give")

if failures:
    fail(f"{failures} of {CHAINS} chains")
print(f"scan shift {args.top}: PASS, {CHAINS} chains of {min(expected)} to {max(expected)} flops")
