#!/usr/bin/env python3
"""Cells that a base-layer revision adds or removes against its base, with their reasons, sites and budget."""

import argparse
import collections
import glob
import json
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text, run_check

FILL = re.compile(r"^(FILLER|DECAP)")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
# Orientations that keep the power rails of a row where the row has them
UPRIGHT = {"N": {"N", "FN"}, "FN": {"N", "FN"}, "S": {"S", "FS"}, "FS": {"S", "FS"}}
Row = collections.namedtuple("Row", "name site x y orientation columns step")
Layout = collections.namedtuple("Layout", "path scale rows cells")


# Inputs
def read_layout(path):
    """Units, rows and components of a DEF; a component is (master, x, y, orientation) or (master, None)."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"DEF {path}: no UNITS statement")

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = ROW.fullmatch(line.strip())
        if not row:
            raise InputError(f"DEF {path}: row not read: {line.strip()}")
        name, site, x, y, orientation, columns, lines, step_x, step_y = row.groups()
        columns, lines = int(columns or 1), int(lines or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        if lines == 1:
            rows.append(Row(name, site, int(x), int(y), orientation, columns, step_x))
        elif columns == 1:
            rows += [Row(f"{name}[{index}]", site, int(x), int(y) + index * step_y, orientation, 1, 0)
                     for index in range(lines)]
        else:
            raise InputError(f"DEF {path}: row {name} is {columns} by {lines} sites, which is not read")
    if not rows:
        raise InputError(f"DEF {path}: no ROW statements")

    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise InputError(f"DEF {path}: no COMPONENTS section")
    cells = {}
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component entry not read: {' '.join(words[:6])}")
        placement = PLACEMENT.search(entry)
        name = words[1].replace("\\", "")
        if placement:
            cells[name] = (words[2], int(placement.group(2)), int(placement.group(3)), placement.group(4))
        else:
            cells[name] = (words[2], None, None, None)
    if len(cells) != int(match.group(1)):
        raise InputError(f"DEF {path}: COMPONENTS declares {match.group(1)} entries and holds {len(cells)}")
    return Layout(path, int(units.group(1)), rows, cells)


def read_sizes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {lef_dir}")
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise InputError(f"LEF {path}: MACRO {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_assignment(path):
    """New cells and removed cells of the assignment, by name, with their entries."""
    text = read_text(path, "assignment")
    try:
        data = json.loads(text)
    except json.JSONDecodeError as error:
        raise InputError(f"assignment {path}: not read: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("new_cells"), list):
        raise InputError(f"assignment {path}: no list under \"new_cells\"")
    removed = data.get("removed", [])
    if not isinstance(removed, list):
        raise InputError(f"assignment {path}: \"removed\" is not a list")
    entries = {}
    for key, items, fields in (("new_cells", data["new_cells"], ("name", "master", "reason")),
                               ("removed", removed, ("name", "reason"))):
        entries[key] = {}
        for number, item in enumerate(items):
            if not isinstance(item, dict) or any(not isinstance(item.get(field, ""), str) for field in fields) \
                    or not item.get("name"):
                raise InputError(f"assignment {path}: {key}[{number}] is not an object with "
                                 f"{', '.join(fields)} as strings")
            if item["name"] in entries[key]:
                raise InputError(f"assignment {path}: {item['name']} is listed twice under {key}")
            entries[key][item["name"]] = item
    return entries["new_cells"], entries["removed"]


# Placement
def box(layout, sizes, name):
    master, x, y, orientation = layout.cells[name]
    width, height = (round(value * layout.scale) for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def site_of(layout, sizes, name):
    """Row and site index of a new cell, or why it is off the grid."""
    master, x, y, orientation = layout.cells[name]
    rows = [row for row in layout.rows if row.y == y]
    if not rows:
        return None, None, f"y {y / layout.scale:.3f} um is on no row"
    width = box(layout, sizes, name)[2] - x
    for row in rows:
        if row.columns > 1 and row.step <= 0:
            continue
        offset = x - row.x
        step = row.step or 1
        if offset < 0 or offset % step:
            continue
        index = offset // step
        used = -(-width // step) if row.step else 1
        if index + used > row.columns:
            continue
        if orientation not in UPRIGHT.get(row.orientation, {row.orientation}):
            return row, index, f"{orientation} in row {row.name}, which is {row.orientation}"
        return row, index, None
    return None, None, f"x {x / layout.scale:.3f} um is off the site grid of row {rows[0].name}" \
        if len(rows) == 1 else f"x {x / layout.scale:.3f} um is off the site grid of the rows at that y"


def overlaps(layout, sizes, names):
    """Non-fill cells that each named cell overlaps, edges touching allowed."""
    others = [name for name, cell in layout.cells.items() if cell[1] is not None and not FILL.match(cell[0])]
    missing = sorted({layout.cells[name][0] for name in others} - set(sizes))
    if missing:
        raise InputError(f"LEF: no SIZE for {', '.join(missing[:6])}")
    boxes = numpy.array([box(layout, sizes, name) for name in others], dtype=numpy.int64)
    found = {}
    for name in names:
        x0, y0, x1, y1 = box(layout, sizes, name)
        hits = numpy.nonzero((boxes[:, 0] < x1) & (boxes[:, 2] > x0) & (boxes[:, 1] < y1) & (boxes[:, 3] > y0))[0]
        found[name] = [others[index] for index in hits if others[index] != name]
    return found


# Report text
def table(headers, rows):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def shown(names):
    return ", ".join(names[:8]) + (", ..." if len(names) > 8 else "")


def um(layout, value):
    return f"{value / layout.scale:.3f}"


def place_text(layout, cell):
    return "unplaced" if cell[1] is None else f"({um(layout, cell[1])}, {um(layout, cell[2])}) {cell[3]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("revision", help="DEF of the revision")
    parser.add_argument("--assignment", required=True, metavar="JSON",
                        help="assignment of the revision, with \"new_cells\" and optional \"removed\"")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEF files, for the widths")
    parser.add_argument("--max-changes", type=int, required=True, help="most cells added and removed together")
    parser.add_argument("--out", help="reStructuredText report to write")
    args = parser.parse_args()
    if args.max_changes < 0:
        parser.error("--max-changes must not be negative")

    def check():
        base = read_layout(args.base)
        revision = read_layout(args.revision)
        if base.scale != revision.scale:
            raise InputError(f"DEF units differ: {base.scale} in {args.base}, {revision.scale} in {args.revision}")
        listed_new, listed_removed = read_assignment(args.assignment)
        sizes = read_sizes(args.lef_dir)

        # Added, removed and kept cells, fill apart
        fill = collections.Counter()
        added, removed = [], []
        for name, cell in revision.cells.items():
            if name not in base.cells:
                if FILL.match(cell[0]):
                    fill["added"] += 1
                else:
                    added.append(name)
        for name, cell in base.cells.items():
            if name not in revision.cells:
                if FILL.match(cell[0]):
                    fill["removed"] += 1
                else:
                    removed.append(name)
            elif FILL.match(cell[0]) and revision.cells[name] != cell:
                fill["changed"] += 1
        problems = []

        # Reasons
        for name in added:
            master = revision.cells[name][0]
            entry = listed_new.get(name)
            if entry is None:
                problems.append(f"{name} ({master}) is new, but the assignment does not list it")
            elif not entry.get("reason", "").strip():
                problems.append(f"{name} is new and has no reason in the assignment")
            elif entry.get("master") != master:
                problems.append(f"{name} is {master} in the revision and {entry.get('master') or 'no master'} in the "
                                f"assignment")
        for name in listed_new:
            if name not in revision.cells:
                problems.append(f"{name} is a new cell of the assignment, but the revision has no such cell")
            elif name in base.cells:
                problems.append(f"{name} is a new cell of the assignment, but the base has it")
        for name in removed:
            entry = listed_removed.get(name)
            if entry is None:
                problems.append(f"{name} ({base.cells[name][0]}) is removed, but the assignment's removed list "
                                f"does not name it")
            elif not entry.get("reason", "").strip():
                problems.append(f"{name} is removed and has no reason in the assignment")
        for name in listed_removed:
            if name not in base.cells:
                problems.append(f"{name} is listed as removed, but the base has no such cell")
            elif name in revision.cells:
                problems.append(f"{name} is listed as removed, but the revision still has it")

        # Kept cells stay as they were
        moved, resized = [], []
        for name, cell in base.cells.items():
            if FILL.match(cell[0]) or name not in revision.cells:
                continue
            now = revision.cells[name]
            if now[0] != cell[0]:
                resized.append(name)
                problems.append(f"{name} is {now[0]} in the revision and {cell[0]} in the base")
            if now[1:] != cell[1:]:
                moved.append(name)
                problems.append(f"{name} moved from {place_text(base, cell)} to {place_text(revision, now)}")

        # Sites and overlaps of the new cells
        placed = [name for name in added if revision.cells[name][1] is not None]
        problems += [f"{name} is not placed" for name in added if name not in placed]
        missing = sorted({revision.cells[name][0] for name in placed} - set(sizes))
        if missing:
            raise InputError(f"LEF: no SIZE for {', '.join(missing[:6])}")
        sites = {}
        for name in placed:
            row, index, fault = site_of(revision, sizes, name)
            sites[name] = (row, index)
            if fault:
                problems.append(f"{name} is off the site grid: {fault}")
        for name, hits in overlaps(revision, sizes, placed).items():
            if hits:
                problems.append(f"{name} overlaps {shown(sorted(hits))}")

        changes = len(added) + len(removed)
        if changes > args.max_changes:
            problems.append(f"{plural(len(added), 'cell')} added and {len(removed)} removed, "
                            f"{plural(changes, 'change')} where at most {args.max_changes} are allowed")

        # Report
        new_rows = []
        for name in sorted(added):
            master, x, y, _ = revision.cells[name]
            row, index = sites.get(name, (None, None))
            reason = listed_new.get(name, {}).get("reason", "").strip()
            new_rows.append([name, master, um(revision, x) if x is not None else "-",
                             um(revision, y) if y is not None else "-", row.name if row else "-",
                             index if row else "-", reason or "(none)"])
        removed_rows = []
        for name in sorted(removed):
            master, x, y, _ = base.cells[name]
            reason = listed_removed.get(name, {}).get("reason", "").strip()
            removed_rows.append([name, master, um(base, x) if x is not None else "-",
                                 um(base, y) if y is not None else "-", reason or "(none)"])

        lines = heading(f"New cells of {os.path.basename(revision.path)}", "=")
        lines += [f"{revision.path} is compared with its base {base.path}, and every added or removed cell must "
                  f"be named with a reason in {args.assignment}. The flow removes fill and decap cells (FILLER and "
                  f"DECAP masters) and refills around new cells, so those are counted apart and need no reason. "
                  f"Every other cell of the base must keep its master and placement. A new cell must sit on a "
                  f"site of a row, upright as the row is, and overlap no other cell but fill. Coordinates are in "
                  f"um in the DEF's frame, and the site is counted from the row's origin.", ""]
        lines += heading("Added cells", "-")
        lines += table(["cell", "master", "x", "y", "row", "site", "reason"], new_rows) if new_rows \
            else ["No cell is added.", ""]
        lines += heading("Removed cells", "-")
        lines += table(["cell", "master", "x", "y", "reason"], removed_rows) if removed_rows \
            else ["No cell is removed.", ""]
        lines += heading("Counts", "-")
        lines += table(["what", "cells"], [
            ["added", len(added)], ["removed", len(removed)], ["changes allowed", args.max_changes],
            ["kept cells moved", len(moved)], ["kept cells of another master", len(resized)],
            ["fill and decap added", fill["added"]], ["fill and decap removed", fill["removed"]],
            ["fill and decap moved or resized", fill["changed"]]])
        lines += heading("Findings", "-")
        lines += [f"- {problem}" for problem in problems] + [""] if problems else ["No problems were found.", ""]

        text = "\n".join(lines).rstrip() + "\n"
        if args.out:
            try:
                with open(args.out, "w") as handle:
                    handle.write(text)
            except OSError as error:
                raise InputError(f"report {args.out}: {error.strerror}")
        else:
            print(text)
        print(f"new_cells: {plural(len(added), 'cell')} added, {len(removed)} removed, {changes} of "
              f"{args.max_changes} changes")
        print(f"new_cells: fill and decap cells: {fill['added']} added, {fill['removed']} removed, "
              f"{fill['changed']} moved or resized")
        for problem in problems:
            print(f"new_cells: {problem}")
        print(f"new_cells: {'FAIL' if problems else 'PASS'}, "
              + (plural(len(problems), "problem") if problems else "no problems")
              + (f", report in {args.out}" if args.out else ""))
        return not problems

    run_check("new_cells", check)


if __name__ == "__main__":
    main()
