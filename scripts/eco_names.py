#!/usr/bin/env python3
"""Copy of an ECO netlist with the patch's new registers under the names that synthesis gives them."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text, run_check


def verilog_name(name):
    """A name as a Verilog identifier, escaped where it holds more than word characters."""
    plain = name.lstrip("\\")
    return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else f"\\{plain} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist after the ECO")
    parser.add_argument("out", help="copy with the registers renamed")
    parser.add_argument("--patch", required=True, help="patch whose registers give the ECO's and the synthesis's names")
    args = parser.parse_args()

    # Names steer the equivalence search only, and a copy that differs in
    # instance names alone computes the same, so the proof stays one of the
    # ECO netlist.
    def check():
        try:
            names = {entry["name"]: entry["synth_name"] for entry in json.loads(read_text(args.patch, "patch"))["registers"]}
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"patch {args.patch}: no list of registers with their synthesis names ({error})")
        if not names:
            raise InputError(f"patch {args.patch}: no registers")
        text = read_text(args.netlist, "netlist")
        for eco_name, synth_name in sorted(names.items()):
            target = verilog_name(synth_name)
            if re.search(rf"(?m)^\s*\w+\s+{re.escape(target.rstrip())}\s", text):
                raise InputError(f"netlist {args.netlist}: an instance is already named {target.strip()}")
            text, count = re.subn(rf"(?m)^(\s*\w+\s+){re.escape(verilog_name(eco_name).rstrip())}(\s*\()",
                                  lambda match: match.group(1) + target.rstrip() + " " + match.group(2).lstrip(), text)
            if count != 1:
                raise InputError(f"netlist {args.netlist}: {count} instances named {eco_name}, where one is expected")
            print(f"eco_names: {eco_name} as {synth_name.lstrip(chr(92))}")
        with open(args.out, "w") as handle:
            handle.write(text)
        return True

    run_check("eco_names", check)


if __name__ == "__main__":
    main()
