#!/usr/bin/env python3
"""Instances that an ECO added, moved, resized or removed, against its base DEF."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import STANDARD_CELL, InputError, read_text, run_check

# Fill and decap cells are laid anew around every change and carry no logic,
# so they are left out of both sides.
FILL = re.compile(r"^(FILLER|DECAP)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
LIMIT_PCT = 3.0


def placed_components(path):
    """Master, place and orientation of every component of a DEF but fill, by name."""
    text = read_text(path, "DEF")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF {path}: no COMPONENTS section")
    declared, components, count = int(match.group(1)), {}, 0
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component entry not read: {' '.join(words[:6])}")
        count += 1
        place = PLACE.search(entry)
        if not place:
            raise InputError(f"DEF {path}: component {words[1]} is not placed")
        if not FILL.match(words[2]):
            components[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    if count != declared:
        raise InputError(f"DEF {path}: COMPONENTS declares {declared} entries and holds {count}")
    return components


def placed_cells(components):
    """Standard cells without taps and macros, the cells that sign-off counts as placed."""
    return sum(bool(STANDARD_CELL.search(master)) and not master.startswith("TAPCELL")
               for master, *_ in components.values())


def patch_removals(path):
    """Names of the cells that a patch takes out, as the layout database writes them."""
    try:
        entries = json.loads(read_text(path, "patch"))["removed"]
        return {entry["name"] for entry in entries}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"patch {path}: no list of removed cells ({error})")


def shown(names):
    return ", ".join(names[:8]) + (", ..." if len(names) > 8 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT,
                        help="largest share of the base's placed cells that may be added, moved or resized")
    parser.add_argument("--patch", help="patch whose list of removed cells the ECO must take out, and no others")
    args = parser.parse_args()

    def check():
        base, eco = placed_components(args.base), placed_components(args.eco)
        listed = patch_removals(args.patch) if args.patch else set()
        count = placed_cells(base)
        if not count:
            raise InputError(f"DEF {args.base}: no placed standard cells")
        added = sorted(set(eco) - set(base))
        removed = sorted(set(base) - set(eco))
        common = set(base) & set(eco)
        resized = sorted(name for name in common if base[name][0] != eco[name][0])
        moved = sorted(name for name in common if base[name][1:] != eco[name][1:])
        changed = len(set(added) | set(moved) | set(resized))
        share = 100.0 * changed / count
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            print(f"eco_changes: {len(names)} {kind}" + (f": {shown(names)}" if names else ""))

        # A removed cell must be one that the patch replaces, and a cell that
        # the patch lists must be gone, or the layout is not the patch's.
        unlisted = sorted(set(removed) - listed)
        kept = sorted(listed - set(removed))
        if args.patch:
            print(f"eco_changes: {len(listed)} removals listed in the patch, {len(set(removed) & listed)} of them made")
            if unlisted:
                print(f"eco_changes: {len(unlisted)} removed but not listed in the patch: {shown(unlisted)}")
            if kept:
                print(f"eco_changes: {len(kept)} listed in the patch but still in the layout: {shown(kept)}")
        passed = share <= args.limit_pct and not unlisted and not kept
        rule = "only those the patch lists may be" if args.patch else "none may be"
        print(f"eco_changes: {'PASS' if passed else 'FAIL'}, {changed} of {count} placed cells of the base added, "
              f"moved or resized ({share:.2f}%, limit {args.limit_pct}%), {len(removed)} removed ({rule})")
        return passed

    run_check("eco_changes", check)


if __name__ == "__main__":
    main()
