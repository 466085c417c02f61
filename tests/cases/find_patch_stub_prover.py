#!/usr/bin/env python3
"""Stands in for the prover: 'timeout' answers no query in time, 'wrong' refutes every query with all inputs low."""
import re
import sys

mode, script = sys.argv[1], sys.argv[2]
lines = open(script).read().splitlines()
inputs = {}
netlist = re.fullmatch(r"read_verilog (.+)", lines[0]).group(1)
for module, ports in re.findall(r"module (q\d+)\(([^)]*)\);", open(netlist).read()):
    inputs[module] = re.findall(r"input (c\d+)", ports)
for line in lines[1:]:
    if line.startswith("log "):
        print(line[4:])
    elif line.startswith("sat ") and mode == "timeout":
        print("Interrupted SAT solver: TIMEOUT!")
    elif line.startswith("sat "):
        print("SAT proof finished - model found: FAIL!")
        for port in inputs[line.split()[-1]]:
            print(f"  \\{port}  0  0  0")
