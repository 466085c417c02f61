#!/usr/bin/env python3
"""Revision B's pin sides and port budgets: egress link 3 on the south edge, the new delays in its SDC."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text, run_check

MOVED = "eg3_*"
# Quadrant 3's stretch of the south edge starts at plan x 123 of 150.
EAST_SHARE = 0.8
# Budgets in ps, as the last -max that each port gets
BUDGETS = (
    ("input", ("req_valid", "req_data[*]"), 590.0),
    ("input", ("eg3_credit[*]",), 555.0),
    ("output", ("eg3_valid", "eg3_data[*]"), 555.0),
)

PIN = re.compile(r"^    - (\S+) \+ NET .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r".*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M | re.S)


def pattern(text):
    """A port pattern of the SDC as a regular expression; brackets are bus bits."""
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text))


def read_pins(path):
    text = read_text(path, "DEF")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not section:
        raise InputError(f"DEF {path}: no DIEAREA or no PINS section")
    pins = {}
    for entry in re.split(r"(?m)^(?=    - )", section.group(2)):
        if not entry.strip():
            continue
        match = PIN.match(entry)
        if not match:
            raise InputError(f"DEF {path}: pin entry not read: {entry.split(chr(10))[0][:80]}")
        name, layer, *numbers, orientation = match.groups()
        if orientation != "N":
            raise InputError(f"DEF {path}: pin {name} has orientation {orientation}, only N is read")
        x1, y1, x2, y2, x, y = (int(number) for number in numbers)
        pins[name] = (layer, x + x1, y + y1, x + x2, y + y2)
    if len(pins) != int(section.group(1)):
        raise InputError(f"DEF {path}: PINS declares {section.group(1)} pins and holds {len(pins)}")
    return tuple(int(value) for value in die.groups()), pins


def tokens(text):
    """Words of a Tcl command, with braced and bracketed groups kept whole."""
    found, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text) and (depth or not text[index].isspace()):
            if text[index] in "{[":
                depth += 1
            elif text[index] in "}]":
                depth -= 1
            index += 1
        found.append(text[start:index])
    return found


def read_budgets(path, ports):
    """The last -max input and output delay of each port, from the SDC's text."""
    text = re.sub(r"\\\n", " ", read_text(path, "SDC"))
    budgets = {"input": {}, "output": {}}
    for line in text.splitlines():
        words = tokens(line)
        if not words or words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        value, targets, flags, skip = None, None, set(), False
        for word in words[1:]:
            if skip:
                skip = False
            elif word in ("-clock", "-reference_pin"):
                skip = True
            elif word.startswith("-"):
                flags.add(word)
            elif word.startswith("[get_ports"):
                targets = word[len("[get_ports"):-1].strip().strip("{}").split()
            elif value is None and re.fullmatch(r"-?\d+(\.\d*)?", word):
                value = float(word)
        if value is None or not targets:
            raise InputError(f"SDC {path}: delay not read: {line.strip()[:100]}")
        if "-min" in flags and "-max" not in flags:
            continue
        matched = [port for name in targets for port in ports if pattern(name).fullmatch(port)]
        if not matched:
            raise InputError(f"SDC {path}: no port matches {line.strip()[:100]}")
        for port in matched:
            budgets[words[0][len("set_"):-len("_delay")]][port] = value
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True, help="DEF of the base revision")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of revision B")
    parser.add_argument("--sdc", required=True, help="functional SDC of revision B")
    args = parser.parse_args()

    def check():
        faults = []
        (left, bottom, right, top), pins = read_pins(args.def_file)
        _, base_pins = read_pins(args.base_def)
        moved = [name for name in pins if pattern(MOVED).fullmatch(name)]
        if not moved:
            raise InputError(f"DEF {args.def_file}: no port matches {MOVED}")
        if set(pins) != set(base_pins):
            faults.append(f"ports differ from the base: {sorted(set(pins) ^ set(base_pins))[:5]}")
        astray = []
        for name in sorted(moved):
            layer, x1, y1, x2, y2 = pins[name]
            centre = (x1 + x2) / 2
            if y1 != bottom or centre < left + EAST_SHARE * (right - left):
                astray.append(f"{name} at ({centre / 1000:.3f}, {y1 / 1000:.3f}) is not on the south edge's "
                              f"eastern {100 * (1 - EAST_SHARE):.0f}%")
        faults.extend(astray[:10] + ([f"{len(astray) - 10} more {MOVED} pins astray"] if len(astray) > 10 else []))
        unmoved = [name for name in pins if name not in moved and name in base_pins]
        shifted = [name for name in unmoved if pins[name] != base_pins[name]]
        for name in shifted[:10]:
            faults.append(f"{name} is not where the base has it")
        print(f"eco_pins: {len(moved)} {MOVED} pins checked on the south edge, {len(unmoved)} other pins "
              f"against the base, {len(shifted)} of them moved")

        budgets = read_budgets(args.sdc, list(pins))
        for direction, names, expected in BUDGETS:
            ports = [port for name in names for port in pins if pattern(name).fullmatch(port)]
            if not ports:
                raise InputError(f"DEF {args.def_file}: no port matches {' '.join(names)}")
            wrong = sorted((port, budgets[direction].get(port)) for port in ports
                           if budgets[direction].get(port) != expected)
            for port, value in wrong[:5]:
                faults.append(f"{port}: {direction} delay -max {value} where revision B sets {expected:g}")
            print(f"eco_pins: {len(ports)} ports of {' '.join(names)} at {direction} delay -max {expected:g}, "
                  f"{len(wrong)} otherwise")

        for fault in faults:
            print(f"eco_pins: {fault}")
        print(f"eco_pins: {'PASS' if not faults else 'FAIL'}")
        return not faults

    run_check("eco_pins", check)


if __name__ == "__main__":
    main()
