#!/usr/bin/env python3
"""Scan chains of an ECO against its start: the new flops stitched into one chain, every other cell in place."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, def_components, read_text, run_check

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    """Each chain's ports, cell names and flop count, by index."""
    try:
        chains = {}
        for chain in json.loads(read_text(path, "chain description"))["chains"]:
            cells = [plain(cell["name"]) for cell in chain["cells"]]
            flops = sum(cell["kind"] == "flop" for cell in chain["cells"])
            if flops != chain["flops"]:
                raise InputError(f"chain description {path}: chain {chain['index']} states {chain['flops']} flops "
                                 f"and lists {flops}")
            chains[chain["index"]] = (chain["scan_in"], chain["scan_out"], cells, flops)
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"chain description {path}: {error}")
    if not chains:
        raise InputError(f"chain description {path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="chain description of the start layout")
    parser.add_argument("eco", help="chain description after the ECO")
    parser.add_argument("--new", required=True, metavar="PATTERN", help="names of the flops that the ECO adds")
    parser.add_argument("--count", type=int, required=True, help="number of new flops")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--def", dest="def_file", help="DEF after the ECO, whose new flops must be scan flops")
    args = parser.parse_args()

    def check():
        start, eco = read_chains(args.start), read_chains(args.eco)
        faults = []
        if len(eco) != args.chains or set(eco) != set(start):
            faults.append(f"{len(eco)} chains ({', '.join(map(str, sorted(eco)))}) where the start has "
                          f"{len(start)} and {args.chains} are expected")

        holding = {}
        for index in sorted(set(start) & set(eco)):
            scan_in, scan_out, cells, flops = eco[index]
            new = [name for name in cells if fnmatch.fnmatchcase(name, args.new)]
            if new:
                holding[index] = new
            if (scan_in, scan_out) != start[index][:2]:
                faults.append(f"chain {index} runs from {scan_in} to {scan_out}, the start's from "
                              f"{start[index][0]} to {start[index][1]}")
            if [name for name in cells if name not in new] != start[index][2]:
                faults.append(f"chain {index}: the cells of the start are not all there in their order")
            print(f"eco_scan: chain {index}: {flops} flops, {start[index][3]} at the start"
                  + (f", new {', '.join(new)}" if new else ""))

        found = [name for names in holding.values() for name in names]
        if len(holding) != 1:
            faults.append(f"the new flops are in {len(holding)} chains, where one is expected")
        if len(found) != args.count or len(set(found)) != len(found):
            faults.append(f"{len(found)} cells of {args.new} in the chains, where {args.count} are expected once each")
        if args.def_file:
            masters = def_components(args.def_file)
            for name in found:
                master = next((masters[key] for key in (name, name.replace("[", "\\[").replace("]", "\\]"))
                               if key in masters), None)
                if master is None or not SCAN_FLOP.match(master):
                    faults.append(f"{name} is {master or 'not in the DEF'}, not a scan flop")

        for fault in faults:
            print(f"eco_scan: {fault}")
        print(f"eco_scan: {'PASS' if not faults else 'FAIL'}, {len(found)} new flops in chain"
              f"{'s' if len(holding) != 1 else ''} {', '.join(map(str, sorted(holding))) or 'none'}")
        return not faults

    run_check("eco_scan", check)


if __name__ == "__main__":
    main()
