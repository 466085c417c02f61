#!/usr/bin/env python3
"""Placed standard-cell instances of a DEF before fill, against the planned count."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import STANDARD_CELL, InputError, def_components, run_check

PLANNED = 48000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed, routed or final DEF")
    parser.add_argument("--planned", type=int, default=PLANNED, help="planned count of placed instances")
    args = parser.parse_args()

    # Taps count, fill and decap cells don't. This is a report: it fails only
    # when the DEF can't be read.
    def check():
        masters = def_components(args.def_file).values()
        cells = [master for master in masters if STANDARD_CELL.search(master)]
        if not cells:
            raise InputError(f"{args.def_file}: no standard cells")
        fill = sum(master.startswith(("FILLER", "DECAP")) for master in cells)
        taps = sum(master.startswith("TAPCELL") for master in cells)
        count = len(cells) - fill
        print(f"instance_count {os.path.basename(args.def_file)}: {count} standard-cell instances "
              f"({taps} taps included, {fill} fill and decap cells and {len(masters) - len(cells)} macros left out)")
        print(f"instance_count: {count} placed against {args.planned} planned, ratio {count / args.planned:.3f}")
        return True

    run_check("instance_count", check)


if __name__ == "__main__":
    main()
