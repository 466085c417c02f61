#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist or DEF, against the specification's limit."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import PHYSICAL_CELL, STANDARD_CELL, InputError, cells_of, run_check

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share, in percent")
    args = parser.parse_args()

    # Taps, fill and decap cells are left out, because fill alone would dilute
    # the share by a third.
    def check():
        cells = [cell for cell in cells_of(args.design).values() if STANDARD_CELL.search(cell)]
        logic = [cell for cell in cells if not PHYSICAL_CELL.match(cell)]
        if not logic:
            raise InputError(f"{args.design}: no standard cells")
        slvt = sum(cell.endswith("_SL") for cell in logic)
        share = 100.0 * slvt / len(logic)
        passed = share <= args.limit
        print(f"vt_share {os.path.basename(args.design)}: {slvt} SLVT of {len(logic)} standard cells "
              f"({len(cells) - len(logic)} physical cells left out)")
        print(f"vt_share: {'PASS' if passed else 'FAIL'}, SLVT share {share:.2f}% against at most {args.limit:g}%")
        return passed

    run_check("vt_share", check)


if __name__ == "__main__":
    main()
