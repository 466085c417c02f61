#!/usr/bin/env python3
"""Placement picture of a DEF with its spare clusters marked, and the spares and new cells of a revision."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402
from checks_common import PHYSICAL_CELL, InputError  # noqa: E402

SPARE = re.compile(r"^spare_\d+_\w+$")
# Spares are drawn as squares of this side, in um, so that a cell of a few
# hundred nm shows at the picture's scale.
MARK_UM = 1.6


def nets_of(path):
    """Pins on each net, as (instance, pin) pairs, from a DEF's NETS section."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"DEF {path}: no NETS section")
    pins = {}
    for name, entry in re.findall(r"^\s*- (\S+)(.*?);", section.group(2), re.M | re.S):
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])]
    return pins


def used_spares(base_path, path):
    """Spares whose pins are on other nets than in the base."""
    def key(pins):
        found = {}
        for net, members in pins.items():
            for inst, pin in members:
                if SPARE.match(inst):
                    found[(inst, pin)] = net
        return found
    before, after = key(nets_of(base_path)), key(nets_of(path))
    return {inst for (inst, pin), net in after.items() if before.get((inst, pin)) != net} | \
           {inst for (inst, pin) in before if (inst, pin) not in after}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--base", help="DEF of the base; the spares that DEF uses against it are marked apart")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    try:
        masters, sites = unit_picture.read_lef_sizes(args.lef_dir)
        scale, die_box, rows, components, _ = unit_picture.read_def(args.def_file)
        used = used_spares(args.base, args.def_file) if args.base else set()
        base_names = {name for name, *_ in unit_picture.read_def(args.base)[3]} if args.base else None
    except InputError as error:
        print(f"spare_picture: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    row_boxes = [(x, y, x + count * step, y + round(sites[site][1] * scale)) for site, x, y, count, step in rows]
    core_box = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    cells, free, taken, added, macros = [], [], [], [], []
    half = round(MARK_UM * scale / 2)
    for name, master, x, y, orientation in components:
        if master not in masters:
            print(f"spare_picture: cannot run: master {master} of {name} is in no LEF", file=sys.stderr)
            sys.exit(2)
        width, height, block = masters[master]
        box = unit_picture.placed_box(x, y, orientation, (width, height), scale)
        if block:
            macros.append((box, unit_picture.macro_name(name)))
        elif PHYSICAL_CELL.match(master):
            continue
        elif base_names is not None and name not in base_names:
            cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            added.append((cx - half, cy - half, cx + half, cy + half))
        elif SPARE.match(name):
            cx, cy = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            (taken if name in used else free).append((cx - half, cy - half, cx + half, cy + half))
        else:
            cells.append(box)
    if not free and not taken:
        print("spare_picture: FAIL, the DEF holds no spare cells", file=sys.stderr)
        sys.exit(1)
    groups = [("other cells", "#c8c8c8", cells), ("spare, free", "#1f77b4", free)]
    if args.base:
        groups.append(("spare, used", "#d62728", taken))
    if added:
        groups.append(("new cell", "#2ca02c", added))
    note = [f"{len(free) + len(taken)} spare cells", f"{len(taken)} used"] if args.base else \
        [f"{len(free)} spare cells"]
    if added:
        note.append(f"{len(added)} new cells")
    if os.path.exists(args.out):
        os.remove(args.out)
    unit_picture.draw(args.out, args.width, scale, die_box, core_box, groups, macros, note, title="Spare cells")
    if not os.path.isfile(args.out):
        print(f"spare_picture: FAIL, no picture written to {args.out}", file=sys.stderr)
        sys.exit(2)
    print(f"spare_picture: wrote {args.out}, {len(free) + len(taken)} spares, {len(taken)} used, {len(added)} new cells")


if __name__ == "__main__":
    main()
