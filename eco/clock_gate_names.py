#!/usr/bin/env python3
"""Copy of a synthesized netlist whose clock gates take the names they have in a reference synthesis."""

import argparse
import re
import sys
from collections import defaultdict

# Synthesis numbers the clock gates that it infers in the order it meets
# them, so a few new registers renumber gates that gate the same registers
# as before. A gate is known by the registers on its gated clock.
GATE = re.compile(r"^(\s*)(ICGx\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
FLOP = re.compile(r"^\s*((?:S?DFF|SDF|DHL|DLL)\w*)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"clock_gate_names: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def gates_by_registers(text, path):
    clocked = defaultdict(set)
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "CLK" in pins:
            clocked[pins["CLK"]].add(match.group(2))
    found = {}
    for match in GATE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        registers = frozenset(clocked.get(pins.get("GCLK", ""), ()))
        if not registers:
            fail(f"{path}: clock gate {match.group(3)} gates no register")
        found[match.group(3)] = registers
    if not found:
        fail(f"{path}: no clock gates")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesis whose clock gates are renamed")
    parser.add_argument("reference", help="synthesis that gives the names")
    parser.add_argument("out")
    args = parser.parse_args()

    text = read(args.netlist)
    new = gates_by_registers(text, args.netlist)
    old = {registers: name for name, registers in gates_by_registers(read(args.reference), args.reference).items()}
    names = {}
    for name, registers in new.items():
        if registers in old:
            names[name] = old[registers]
    taken = set(names.values())
    for name in new:
        if name not in names:
            if name in taken:
                fail(f"{name} gates other registers than the reference's gate of that name, which another gate takes")
            names[name] = name
    if len(set(names.values())) != len(names):
        fail("two clock gates would take one name")

    # Instance names are only declared, never referred to, in a flat netlist.
    renamed = sum(1 for name, new_name in names.items() if name != new_name)
    text = GATE.sub(lambda match: f"{match.group(1)}{match.group(2)} {names[match.group(3)]} ({match.group(4)});", text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"clock_gate_names: {len(new)} clock gates, {renamed} renamed, "
          f"{sum(1 for name in new if new[name] not in old)} with no match in the reference")


if __name__ == "__main__":
    main()
