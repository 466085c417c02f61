#!/usr/bin/env python3
"""Pin positions of each revision, from its final DEF, as the reStructuredText page doc/pins.rst."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text

TITLE = "Umangite-MRE pin positions"
EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]*);", re.M)
PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
SHAPE = re.compile(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

# Pin shape corners turned by the pin's orientation, as DEF defines them
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def netlist_ports(path):
    """Port bits and their directions from the module's declarations."""
    ports = {}
    for direction, msb, lsb, names in DECLARATION.findall(read_text(path, "netlist")):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise InputError(f"netlist {path}: port declaration not read: {direction} {names.strip()[:60]}")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    if not ports:
        raise InputError(f"netlist {path}: no port declarations")
    return ports


def def_pins(path):
    """Die box, units and every pin entry of a DEF, with each entry's shapes placed on the die."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"DEF {path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    for entry in re.split(r"(?m)^(?=\s*- )", section.group(2)):
        if not entry.strip():
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 2 or not entry.rstrip().endswith(";"):
            raise InputError(f"DEF {path}: pin entry not read: {' '.join(words[:6])}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes, unplaced = [], 0
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            placement = PLACEMENT.search(port)
            found = SHAPE.findall(port)
            if len(found) != len(re.findall(r"\+ (?:LAYER|POLYGON)\b", port)):
                raise InputError(f"DEF {path}: a shape of pin {words[1]} not read")
            if not placement:
                unplaced += 1
                continue
            x, y, turn = int(placement.group(2)), int(placement.group(3)), TURNS[placement.group(4)]
            for layer, *corners in found:
                (ax, ay), (bx, by) = turn(int(corners[0]), int(corners[1])), turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        pins[words[1]] = {
            "direction": DIRECTIONS.get(direction.group(1)) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
            "unplaced": unplaced,
        }
    if len(pins) != int(section.group(1)):
        raise InputError(f"DEF {path}: PINS declares {section.group(1)} pins and holds {len(pins)}")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def revision_rows(def_path, netlist_path):
    """Rows of one revision's table, in order along each edge, and the faults that stop the page."""
    units, (left, bottom, right, top), pins = def_pins(def_path)
    ports = netlist_ports(netlist_path)
    faults = [f"{def_path}: port {name} has no pin" for name in sorted(set(ports) - set(pins), key=bus_key)]
    rows = []
    for name in sorted(pins, key=bus_key):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ports:
            faults.append(f"{def_path}: pin {name} is no port of {netlist_path}")
            continue
        if pin["unplaced"] or not pin["shapes"]:
            faults.append(f"{def_path}: port {name} has no placed pin")
            continue
        if pin["direction"] != ports[name]:
            faults.append(f"{def_path}: pin {name} is {pin['direction']}, the netlist declares {ports[name]}")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        edges = [edge for edge, touches in zip(EDGES, (y2 == top, x2 == right, y1 == bottom, x1 == left)) if touches]
        if len(edges) != 1:
            faults.append(f"{def_path}: pin {name} touches {len(edges)} edges of the die, where one is expected")
            continue
        x, y = (x1 + x2) / 2 / units, (y1 + y2) / 2 / units
        along = x if edges[0] in ("north", "south") else y
        rows.append((EDGES.index(edges[0]), along, name, pin["direction"], "/".join(layers), edges[0], x, y))
    rows.sort()
    die = ((right - left) / units, (top - bottom) / units)
    return [row[2:] for row in rows], die, faults


def table(rows):
    header = ("Port", "Direction", "Layer", "Edge", "x (um)", "y (um)")
    cells = [header] + [(f"``{name}``", direction, layer, edge, f"{x:.3f}", f"{y:.3f}")
                        for name, direction, layer, edge, x, y in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def compare(rows, die, earlier_rows, earlier_die):
    """Pins of a revision that differ from its earlier release: added, removed or moved (by name)."""
    now = {row[0]: row[1:] for row in rows}
    before = {row[0]: row[1:] for row in earlier_rows}
    changes = [f"``{name}`` added" for name in sorted(set(now) - set(before), key=bus_key)]
    changes += [f"``{name}`` removed" for name in sorted(set(before) - set(now), key=bus_key)]
    changes += [f"``{name}`` changed" for name in sorted(set(now) & set(before), key=bus_key)
                if now[name] != before[name]]
    if die != earlier_die:
        changes.insert(0, f"the die changed from {earlier_die[0]:.3f} x {earlier_die[1]:.3f} um")
    return changes


def order_changes(rows, earlier_rows):
    """Pins whose edge, layer or place in the order along their edge differs from the earlier release."""
    now = {row[0]: row[1:4] for row in rows}
    before = {row[0]: row[1:4] for row in earlier_rows}
    changes = [f"``{name}`` added" for name in sorted(set(now) - set(before), key=bus_key)]
    changes += [f"``{name}`` removed" for name in sorted(set(before) - set(now), key=bus_key)]
    changes += [f"``{name}`` moved to {now[name][2]} on {now[name][1]}" for name in sorted(set(now) & set(before), key=bus_key)
                if now[name] != before[name]]
    for edge in EDGES:
        order = [row[0] for row in rows if row[3] == edge and row[0] in before]
        earlier_order = [row[0] for row in earlier_rows if row[3] == edge and row[0] in now]
        if order != earlier_order:
            first = next(i for i, (a, b) in enumerate(zip(order + [None], earlier_order + [None])) if a != b)
            changes.append(f"the order along the {edge} edge differs from ``{earlier_order[first] if first < len(earlier_order) else '-'}`` on")
    return changes


def page(revisions):
    lines = [
        ".. Generated by scripts/pin_list.py from the final DEFs. Do not edit by hand.",
        "",
        TITLE,
        "=" * len(TITLE),
        "",
        "Each signal pin is listed with the centre of its shape, in um from the lower-left corner of the die, "
        "in order along each edge (west to east on the north and south edges, south to north on the east "
        "and west edges). The supply pins are the ``VDD`` and ``VSS`` straps on M8 and M9 and are not listed.",
    ]
    for label, rows, (width, height), earlier in revisions:
        counts = ", ".join(f"{sum(1 for row in rows if row[3] == edge)} {edge}" for edge in EDGES)
        lines += ["", label, "-" * len(label), "",
                  f"Die {width:.3f} x {height:.3f} um, {len(rows)} signal pins ({counts}).", ""]
        if earlier is not None:
            name, changes = earlier
            if changes is None:
                lines += [f"Every pin keeps the edge, the layer and the place in the order along its edge that it has "
                          f"in {name}'s final DEF, spread over this level's own die.", ""]
            elif changes:
                count = f"{len(changes)} change" + ("s" if len(changes) > 1 else "")
                lines += [f"Against {name}'s final DEF, {count}: {'; '.join(changes)}.", ""]
            else:
                lines += [f"Every pin, its layer and its place, and the die, are as in {name}'s final DEF.", ""]
        lines += table(rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs="+", action="append", required=True,
                        metavar="LABEL DEF NETLIST [EARLIER_DEF EARLIER_NETLIST [EARLIER_NAME]]",
                        help="section heading, final DEF and final netlist of one revision, and optionally those "
                             "of its earlier release, against which the page states what changed, and that "
                             "release's name where it is not --earlier")
    parser.add_argument("--earlier", default="the earlier release",
                        help="name of the earlier release, for the page (such as 'release 1.0')")
    parser.add_argument("--unchanged", action="append", default=[], metavar="LABEL",
                        help="a revision whose pins and die must be those of its earlier release: any change fails")
    parser.add_argument("--same-order", action="append", default=[], metavar="LABEL",
                        help="a revision whose pins must keep the edges, layers and order along each edge of its "
                             "earlier release, on a die of its own: any other change fails")
    parser.add_argument("--out", required=True, help="page to write")
    args = parser.parse_args()

    revisions, faults = [], []
    try:
        for entry in args.revision:
            if len(entry) not in (3, 5, 6):
                sys.exit(f"pin_list: --revision takes 3, 5 or 6 values, not {len(entry)}: {' '.join(entry)}")
            label, def_path, netlist_path = entry[:3]
            rows, die, found = revision_rows(def_path, netlist_path)
            faults += found
            earlier = None
            if len(entry) >= 5:
                earlier_rows, earlier_die, found = revision_rows(entry[3], entry[4])
                faults += found
                name = entry[5] if len(entry) == 6 else args.earlier
                earlier = (name, compare(rows, die, earlier_rows, earlier_die))
            if label in args.same_order:
                if earlier is None:
                    faults.append(f"{label} must keep its pin order but names no earlier release")
                else:
                    moved = order_changes(rows, earlier_rows)
                    if moved:
                        faults.append(f"{label}: {len(moved)} changes of edge, layer or order against {earlier[0]}: "
                                      f"{'; '.join(moved)}")
                    earlier = (earlier[0], None)
            if label in args.unchanged:
                if earlier is None:
                    faults.append(f"{label} must be unchanged but names no earlier release")
                elif earlier[1]:
                    faults.append(f"{label}: {len(earlier[1])} changes against {earlier[0]}: {'; '.join(earlier[1])}")
            revisions.append((label, rows, die, earlier))
    except InputError as error:
        sys.exit(f"pin_list: {error}")
    unknown = set(args.unchanged + args.same_order) - {entry[0] for entry in args.revision}
    faults += [f"--unchanged names no revision: {label}" for label in sorted(unknown)]
    if faults:
        for fault in faults:
            print(f"pin_list: {fault}", file=sys.stderr)
        sys.exit(f"pin_list: {len(faults)} faults, {args.out} not written")

    # Written whole or not at all
    with open(args.out + ".new", "w") as out:
        out.write(page(revisions))
    os.replace(args.out + ".new", args.out)
    for label, rows, _, earlier in revisions:
        if earlier is None:
            changed = ""
        elif earlier[1] is None:
            changed = f", edges, layers and order as in {earlier[0]}"
        else:
            changed = f", {len(earlier[1])} changes against {earlier[0]}"
        print(f"pin_list: {label}: {len(rows)} pins{changed}")


if __name__ == "__main__":
    main()
