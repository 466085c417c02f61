#!/usr/bin/env python3
"""Spare-cell clusters of a placed DEF, their reach and capacity by band, and the spares a revision uses."""

import argparse
import collections
import math
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture
from checks_common import PHYSICAL_CELL, STANDARD_CELL, InputError, read_text, run_check

SUFFIX = "_ASAP7_75t_R"
SPARE = re.compile(r"^spare_(\d{2,})_(\w+)$")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW_HEIGHT_UM = 0.27
SAMPLE_UM = 0.54

# Cluster members by name suffix
MEMBERS = {
    "ff0": "SDFHx1", "ff1": "SDFHx1",
    "inv0": "INVx1", "inv1": "INVx1",
    "buf": "BUFx2",
    "nand0": "NAND2x1", "nand1": "NAND2x1",
    "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi0": "AOI22x1", "aoi1": "AOI22x1",
    "oai": "OAI22x1",
    "nand3": "NAND3x1", "nor3": "NOR3x1",
    "xor": "XOR2x2",
    "tie": "TIELOx1",
}
SLOTS = [("ff0",), ("ff1",), ("inv0",), ("inv1",), ("buf",), ("nand0",), ("nand1",), ("nor0",), ("nor1",),
         ("aoi0",), ("aoi1",), ("oai",), ("nand3", "nor3"), ("xor",), ("tie",)]
MASTERS = ["SDFHx1", "INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "NAND3x1", "NOR3x1", "XOR2x2",
           "TIELOx1"]

# Tied inputs and open output of each master. The flop's QN, SI, SE and CLK
# belong to the scan chains and the clock tree, so only D is tied.
PINS = {
    "SDFHx1": (("D",), None),
    "INVx1": (("A",), "Y"),
    "BUFx2": (("A",), "Y"),
    "NAND2x1": (("A", "B"), "Y"),
    "NOR2x1": (("A", "B"), "Y"),
    "AOI22x1": (("A1", "A2", "B1", "B2"), "Y"),
    "OAI22x1": (("A1", "A2", "B1", "B2"), "Y"),
    "NAND3x1": (("A", "B", "C"), "Y"),
    "NOR3x1": (("A", "B", "C"), "Y"),
    "XOR2x2": (("A", "B"), "Y"),
    "TIELOx1": ((), "L"),
}
FLOP_PINS = ("SI", "SE", "CLK", "QN")

Layout = collections.namedtuple("Layout", "path scale origin rows cells nets pins")


# DEF reading
def section(text, path, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"DEF {path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_layout(path):
    """Units, die corner, rows, components and net connections of a DEF, names without backslashes."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA statement")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    origin = (min(x for x, _ in corners), min(y for _, y in corners))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = ROW.fullmatch(line.strip())
        if not row:
            raise InputError(f"DEF {path}: row not read: {line.strip()}")
        name, site, x, y, _, columns, lines, step_x, step_y = row.groups()
        rows.append((name, site, int(x), int(y), int(columns or 1), int(lines or 1), int(step_x or 0),
                     int(step_y or 0)))

    declared, body = section(text, path, "COMPONENTS")
    cells = {}
    for entry in body.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component entry not read: {' '.join(words[:6])}")
        placement = PLACEMENT.search(entry)
        place = (int(placement.group(1)), int(placement.group(2)), placement.group(3)) if placement else None
        cells[words[1].replace("\\", "")] = (words[2], place)
    if len(cells) != declared:
        raise InputError(f"DEF {path}: COMPONENTS declares {declared} entries and holds {len(cells)}")

    # Connections only; the wiring after the first '+' is not read here
    declared, body = section(text, path, "NETS")
    nets, pins = {}, {}
    entries = body.split(";")
    if entries[-1].strip():
        raise InputError(f"DEF {path}: NETS ends inside an entry: {' '.join(entries[-1].split()[:6])}")
    for entry in entries[:-1]:
        head = entry.split("+", 1)[0]
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-" or CONNECTION.sub("", words[2] if len(words) > 2 else "").strip():
            raise InputError(f"DEF {path}: net entry not read: {' '.join(head.split()[:12])}")
        net = words[1].replace("\\", "")
        members = [(component.replace("\\", ""), pin) for component, pin in CONNECTION.findall(head)]
        nets[net] = members
        for member in members:
            pins[member] = net
    if len(nets) != declared:
        raise InputError(f"DEF {path}: NETS declares {declared} entries and holds {len(nets)}")
    return Layout(path, int(units.group(1)), origin, rows, cells, nets, pins)


def spare_cells(layout):
    """Cluster number and member name of every spare-named component."""
    spares = {}
    for name in layout.cells:
        match = SPARE.match(name)
        if match:
            spares[name] = match.groups()
    return spares


def clusters_of(spares):
    clusters = collections.defaultdict(dict)
    for name, (number, member) in spares.items():
        clusters[number][member] = name
    return dict(sorted(clusters.items()))


# Geometry in um from the die's lower-left corner
def centre(layout, name, sizes):
    """Centre of a placed cell, or its placement point where no LEF sizes are given."""
    master, place = layout.cells[name]
    if place is None:
        raise InputError(f"DEF {layout.path}: spare cell {name} is not placed")
    x, y, orientation = place
    if sizes is not None:
        if master not in sizes:
            raise InputError(f"LEF: no SIZE for {master}, the master of {name}")
        x0, y0, x1, y1 = unit_picture.placed_box(x, y, orientation, sizes[master][:2], layout.scale)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
    return (x - layout.origin[0]) / layout.scale, (y - layout.origin[1]) / layout.scale


def cluster_centres(layout, clusters, sizes):
    centres = {}
    for number, members in clusters.items():
        points = [centre(layout, name, sizes) for name in members.values()]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def band_of(point, bands):
    x, y = point
    return next((name for name, x0, y0, x1, y1 in bands if x0 <= x < x1 and y0 <= y < y1), "elsewhere")


def row_samples(layout, sites):
    """Grid points over every row, edges included and at most SAMPLE_UM apart, and the row of each."""
    points, owners = [], []
    for index, (name, site, x, y, columns, lines, step_x, step_y) in enumerate(layout.rows):
        width, height = sites.get(site, (step_x / layout.scale, ROW_HEIGHT_UM))
        x0 = (x - layout.origin[0]) / layout.scale
        y0 = (y - layout.origin[1]) / layout.scale
        x1 = x0 + (columns - 1) * step_x / layout.scale + width
        y1 = y0 + (lines - 1) * step_y / layout.scale + height
        xs = numpy.linspace(x0, x1, math.ceil((x1 - x0) / SAMPLE_UM) + 1)
        ys = numpy.linspace(y0, y1, math.ceil((y1 - y0) / SAMPLE_UM) + 1)
        grid = numpy.stack(numpy.meshgrid(xs, ys), axis=-1).reshape(-1, 2)
        points.append(grid)
        owners.append(numpy.full(len(grid), index))
    return numpy.concatenate(points), numpy.concatenate(owners)


def reach(layout, centres, sites):
    """Distance from every sampled row point to its nearest cluster centre: worst, 99th percentile, where."""
    if not layout.rows:
        raise InputError(f"DEF {layout.path}: no ROW statements")
    points, owners = row_samples(layout, sites)
    if not centres:
        return None, len(points)
    numbers = list(centres)
    targets = numpy.array([centres[number] for number in numbers])
    distance = numpy.empty(len(points))
    nearest = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        squares = ((chunk[:, None, :] - targets[None, :, :]) ** 2).sum(axis=2)
        nearest[start:start + 20000] = squares.argmin(axis=1)
        distance[start:start + 20000] = numpy.sqrt(squares.min(axis=1))
    worst = int(distance.argmax())
    return {
        "worst": float(distance[worst]),
        "p99": float(numpy.percentile(distance, 99)),
        "point": tuple(float(value) for value in points[worst]),
        "row": layout.rows[owners[worst]][0],
        "cluster": numbers[nearest[worst]],
    }, len(points)


# Connections
def other_pins(layout, name, pin):
    """Net of a pin and the other pins on it, ports included."""
    net = layout.pins.get((name, pin))
    if net is None:
        return None, []
    return net, [member for member in layout.nets[net] if member != (name, pin)]


def cluster_problems(layout, number, members):
    tie_net = f"spare_{number}_low"
    problems = []
    for slot in SLOTS:
        present = [member for member in slot if member in members]
        names = " or ".join(f"spare_{number}_{member}" for member in slot)
        if not present:
            problems.append(f"no {names}")
        elif len(present) > 1:
            problems.append(f"both {names}")
    for member, name in sorted(members.items()):
        if member not in MEMBERS:
            problems.append(f"{name} is not a cluster member")
            continue
        master = layout.cells[name][0]
        if master != MEMBERS[member] + SUFFIX:
            problems.append(f"{name} is {master}, not {MEMBERS[member] + SUFFIX}")
            continue
        inputs, output = PINS[MEMBERS[member]]
        for pin in inputs:
            net = layout.pins.get((name, pin))
            if net != tie_net:
                problems.append(f"{name}/{pin} on {net or 'no net'}, not on {tie_net}")
        if member == "tie":
            net = layout.pins.get((name, output))
            if net != tie_net:
                problems.append(f"{name}/{output} drives {net or 'no net'}, not {tie_net}")
        elif output:
            net, others = other_pins(layout, name, output)
            if others:
                problems.append(f"{name}/{output} drives {plural(len(others), 'pin')} on {net}")
    return problems


def flop_notes(layout, members):
    notes = []
    for member in ("ff0", "ff1"):
        name = members.get(member)
        if name and layout.cells[name][0] == MEMBERS[member] + SUFFIX:
            loose = [pin for pin in FLOP_PINS if (name, pin) not in layout.pins]
            if loose:
                notes.append(f"{name}: {', '.join(loose)} on no net")
    return notes


def spare_state(base, revision, number, member, name):
    """Left, used or half-wired, with the connections that differ from the base and the faults.

    A gate is left when every input is on the tie net and the output drives
    nothing, and used when every input is on another net and the output
    drives a pin. A flop is left when D is tied and QN reaches exactly the
    pins that it reached in the base, and used when D is on another net and
    QN reaches every base pin and at least one more. SI, SE and CLK stay on
    their base nets either way, because the flop is in a scan chain and the
    clock tree."""
    inputs, output = PINS[MEMBERS[member]]
    tie_net = f"spare_{number}_low"
    nets = {pin: revision.pins.get((name, pin)) for pin in inputs}
    wired = [pin for pin in inputs if nets[pin] not in (tie_net, None)]
    tied = [pin for pin in inputs if nets[pin] == tie_net]
    floating = [pin for pin in inputs if nets[pin] is None]
    faults = [f"{', '.join(floating)} on no net"] if floating else []
    how = [", ".join(f"{pin} on {nets[pin]}" for pin in wired)] if wired else []

    if MEMBERS[member] == "SDFHx1":
        _, base_loads = other_pins(base, name, "QN")
        net, loads = other_pins(revision, name, "QN")
        new = [load for load in loads if load not in base_loads]
        lost = [load for load in base_loads if load not in loads]
        reaches = bool(new)
        if new:
            how.append(f"QN reaches {plural(len(new), 'new pin')} on {net}")
        reach_text = how[-1] if new else "QN reaches no new pin"
        if lost:
            faults.append(f"QN no longer reaches {', '.join(f'{cell}/{pin}' for cell, pin in lost[:4])}")
        for pin in ("SI", "SE", "CLK"):
            was, now = base.pins.get((name, pin)), revision.pins.get((name, pin))
            if now != was:
                faults.append(f"{pin} on {now or 'no net'}, on {was or 'no net'} in the base")
    else:
        net, loads = other_pins(revision, name, output)
        reaches = bool(loads)
        if loads:
            how.append(f"{output} drives {plural(len(loads), 'pin')} on {net}")
        reach_text = how[-1] if loads else f"{output} open"

    if not faults and not wired and not reaches:
        return "left", how, None
    if not faults and not tied and reaches:
        return "used", how, None
    parts = ([f"{', '.join(wired)} wired"] if wired else []) + ([f"{', '.join(tied)} still tied"] if tied else [])
    return "half-wired", how, f"{name} is half-wired: " + ", ".join(parts + [reach_text] + faults)


def removed_list(path):
    """Spare names, one a line, with '#' comments."""
    names = []
    for number, line in enumerate(read_text(path, "removed list").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if len(words) > 1:
            raise InputError(f"removed list {path}: line {number} not read: {line.strip()}")
        names += words
    return names


# Report text
def short(master):
    return master[:-len(SUFFIX)] if master.endswith(SUFFIX) else master


def table(headers, rows):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def listing(items, empty):
    return [f"- {item}" for item in items] + [""] if items else [empty, ""]


def master_counts(counter):
    return ", ".join(f"{count} {master}" if count > 1 else master
                     for master, count in sorted(counter.items(), key=lambda item: MASTERS.index(item[0])
                                                 if item[0] in MASTERS else len(MASTERS)))


def capacity_rows(names, clusters_by_band, cells_by_band):
    rows = []
    for name in names:
        counts = cells_by_band.get(name, collections.Counter())
        rows.append([name, clusters_by_band.get(name, 0)] + [counts.get(master, 0) for master in MASTERS])
    return rows


def parse_bands(parser, values):
    bands = []
    for name, *corners in values:
        try:
            x0, y0, x1, y1 = (float(value) for value in corners)
        except ValueError:
            parser.error(f"--band {name}: corners must be numbers in um")
        bands.append((name, x0, y0, x1, y1))
    return bands


# Base mode
def base_report(args, bands, sizes, sites):
    layout = read_layout(args.def_file)
    spares = spare_cells(layout)
    clusters = clusters_of(spares)
    centres = cluster_centres(layout, clusters, sizes)
    name = os.path.basename(layout.path)

    problems, notes = [], []
    for number, members in clusters.items():
        problems += [f"spare_{number}: {problem}" for problem in cluster_problems(layout, number, members)]
        notes += flop_notes(layout, members)

    # Share of the placed standard cells
    counted = [cell for cell, (master, place) in layout.cells.items()
               if place and STANDARD_CELL.search(master) and not PHYSICAL_CELL.match(master)]
    spare_count = sum(1 for cell in counted if cell in spares)
    if not counted:
        raise InputError(f"DEF {layout.path}: no placed standard cells")
    share_rows = [["instances", spare_count, len(counted), f"{100.0 * spare_count / len(counted):.2f}%"]]
    if sizes is not None:
        missing = sorted({layout.cells[cell][0] for cell in counted} - set(sizes))
        if missing:
            raise InputError(f"LEF: no SIZE for {', '.join(missing[:6])}")
        area = {cell: sizes[layout.cells[cell][0]][0] * sizes[layout.cells[cell][0]][1] for cell in counted}
        spare_area = sum(value for cell, value in area.items() if cell in spares)
        total_area = sum(area.values())
        share_rows.append(["area (um2)", f"{spare_area:.1f}", f"{total_area:.1f}",
                           f"{100.0 * spare_area / total_area:.2f}%"])

    worst, samples = reach(layout, centres, sites)

    by_master = collections.Counter(short(layout.cells[cell][0]) for cell in spares)
    clusters_by_band = collections.Counter(band_of(point, bands) for point in centres.values())
    cells_by_band = collections.defaultdict(collections.Counter)
    for cell in spares:
        cells_by_band[band_of(centre(layout, cell, sizes), bands)][short(layout.cells[cell][0])] += 1
    band_names = [band[0] for band in bands] + (["elsewhere"] if "elsewhere" in clusters_by_band
                                                or "elsewhere" in cells_by_band else [])

    # Verdict
    if len(clusters) < args.min_clusters:
        problems.insert(0, f"{plural(len(clusters), 'cluster')}, where at least {args.min_clusters} are required")
    if args.max_reach is not None:
        if worst is None:
            problems.append(f"reach not defined without clusters, at most {args.max_reach} um allowed")
        elif worst["worst"] > args.max_reach:
            problems.append(f"reach {worst['worst']:.2f} um, at most {args.max_reach} um allowed")
    for band, required in args.min_band_clusters:
        if clusters_by_band.get(band, 0) < required:
            problems.append(f"band {band}: {plural(clusters_by_band.get(band, 0), 'cluster')}, "
                            f"at least {required} required")

    where = "computed from the LEF sizes" if sizes is not None else "taken at the placement points, as no LEF was given"
    lines = heading(f"Spare cells of {name}", "=")
    lines += [f"{layout.path} holds {len(clusters)} spare clusters with {len(spares)} cells. A cluster's centre is "
              f"the mean of its cells' centres, which are {where}. Coordinates are in um from the die's lower-left "
              f"corner, and a cell or cluster counts in the first band that contains its centre.", ""]

    lines += heading("Clusters", "-")
    cluster_rows = [[f"spare_{number}", f"{centres[number][0]:.2f}", f"{centres[number][1]:.2f}",
                     band_of(centres[number], bands), len(members),
                     master_counts(collections.Counter(short(layout.cells[cell][0]) for cell in members.values()))]
                    for number, members in clusters.items()]
    lines += table(["cluster", "x", "y", "band", "cells", "masters"], cluster_rows) if cluster_rows else \
        ["No spare clusters were found.", ""]

    lines += heading("Cells by master", "-")
    lines += table(["master", "cells"], [[master, by_master[master]] for master in MASTERS if by_master[master]]
                   + [[master, count] for master, count in sorted(by_master.items()) if master not in MASTERS]) \
        if by_master else ["No spare cells were found.", ""]

    lines += heading("Share", "-")
    lines += ["The share counts placed standard cells without TAPCELL, FILLER and DECAP cells, so macros, taps and "
              "fill are left out and tie cells are counted." + ("" if sizes else " No LEF was given, so the area "
                                                                "share is not reported."), ""]
    lines += table(["what", "spare", "all", "share"], share_rows)

    lines += heading("Reach", "-")
    if worst is None:
        lines += [f"With no clusters the reach is not defined ({samples} points sampled on {len(layout.rows)} rows).",
                  ""]
    else:
        lines += [f"The reach is the largest distance from a point of a row to the nearest cluster centre. "
                  f"{samples} points were sampled over {len(layout.rows)} rows, at most {SAMPLE_UM} um apart, which "
                  f"for rows one site high means along their two long edges.", ""]
        lines += table(["measure", "value"], [
            ["worst", f"{worst['worst']:.2f} um"],
            ["99th percentile", f"{worst['p99']:.2f} um"],
            ["worst point", f"({worst['point'][0]:.2f}, {worst['point'][1]:.2f}) in {worst['row']}"],
            ["nearest cluster there", f"spare_{worst['cluster']}"],
        ])

    lines += heading("Capacity by band", "-")
    lines += table(["band", "clusters"] + MASTERS, capacity_rows(band_names, clusters_by_band, cells_by_band))

    lines += heading("Findings", "-")
    lines += listing(problems, "No problems were found.")
    if notes:
        lines += ["Notes, which do not fail the check:", ""] + listing(notes, "")

    summary = [f"spare_report: {plural(len(clusters), 'cluster')}, {plural(len(spares), 'spare cell')}"
               + (f" ({master_counts(by_master)})" if by_master else ""),
               f"spare_report: {share_rows[0][1]} of {share_rows[0][2]} placed standard cells are spares "
               f"({share_rows[0][3]}), without taps, fill and decaps"]
    if len(share_rows) > 1:
        summary.append(f"spare_report: {share_rows[1][1]} of {share_rows[1][2]} um2 of standard-cell area "
                       f"({share_rows[1][3]})")
    if worst is None:
        summary.append(f"spare_report: reach not defined, no clusters ({samples} row points sampled)")
    else:
        summary.append(f"spare_report: reach {worst['worst']:.2f} um (99th percentile {worst['p99']:.2f} um) at "
                       f"({worst['point'][0]:.2f}, {worst['point'][1]:.2f}) in {worst['row']}, nearest "
                       f"spare_{worst['cluster']}")
    summary.append("spare_report: clusters by band: " + ", ".join(
        f"{band} {clusters_by_band.get(band, 0)}" for band in band_names))
    return lines, summary, problems


# Revision mode
def revision_report(args, bands, sizes):
    base = read_layout(args.base)
    revision = read_layout(args.def_file)
    listed = removed_list(args.removed) if args.removed else []
    base_spares, spares = spare_cells(base), spare_cells(revision)
    clusters = clusters_of(base_spares)
    centres = cluster_centres(base, clusters, sizes)

    # Removals and cells that the base lacks
    problems, notes, used, removed = [], [], [], []
    for name in dict.fromkeys(listed):
        if name not in base_spares:
            problems.append(f"{name} is listed as removed but is not a spare of the base")
        elif base_spares[name][1] in ("ff0", "ff1"):
            problems.append(f"{name} is listed as removed, but a spare flop is a clock sink and a scan chain "
                            f"element and must stay")
        elif name in spares:
            problems.append(f"{name} is listed as removed but is still in the revision")
    missing = sorted(set(base_spares) - set(spares) - set(listed))
    added = sorted(set(spares) - set(base_spares))
    if missing:
        problems.append(f"{plural(len(missing), 'spare')} of the base missing in the revision: {shown(missing)}"
                        + (f", and not listed in {args.removed}" if args.removed else ""))
    if added:
        problems.append(f"{plural(len(added), 'spare-named cell')} not in the base: {shown(added)}")

    # Each spare of the base: left, used, half-wired or removed
    left, used_by_cluster, removed_by_cluster = {}, collections.Counter(), collections.Counter()
    for number, members in clusters.items():
        counts = left[number] = collections.Counter()
        for member, name in sorted(members.items()):
            if member not in MEMBERS:
                continue
            master = base.cells[name][0]
            if name not in revision.cells:
                if name in listed:
                    removed.append([name, short(master), f"spare_{number}", band_of(centres[number], bands)])
                    removed_by_cluster[number] += member != "tie"
                    tie_net = f"spare_{number}_low"
                    if member == "tie" and revision.nets.get(tie_net):
                        problems.append(f"{name} is removed, but {tie_net} still holds "
                                        f"{plural(len(revision.nets[tie_net]), 'pin')}")
                continue
            if member == "tie":
                continue
            if revision.cells[name][0] != master:
                notes.append(f"{name} is {revision.cells[name][0]} in the revision and {master} in the base")
            state, how, fault = spare_state(base, revision, number, member, name)
            if state == "left":
                counts[short(master)] += 1
                continue
            used.append([name, short(master), f"spare_{number}", "; ".join(how) or "none"])
            used_by_cluster[number] += 1
            if fault:
                problems.append(fault)

    bands_left = collections.defaultdict(collections.Counter)
    clusters_by_band = collections.Counter()
    used_by_band, removed_by_band = collections.Counter(), collections.Counter()
    for number, counts in left.items():
        band = band_of(centres[number], bands)
        clusters_by_band[band] += 1
        bands_left[band].update(counts)
        used_by_band[band] += used_by_cluster[number]
        removed_by_band[band] += removed_by_cluster[number]
    band_names = [band[0] for band in bands] + (["elsewhere"] if "elsewhere" in clusters_by_band else [])

    lines = heading(f"Spares used in {os.path.basename(revision.path)}", "=")
    lines += [f"{revision.path} is compared with its base {base.path}, and every spare of the base is left, used or "
              f"removed. A spare gate is left when each input is on its cluster's tie net and the output drives "
              f"nothing, and used when each input is on another net and the output drives at least one pin. A spare "
              f"flop is left when D is on the tie net and QN reaches exactly the pins it reached in the base, and "
              f"used when D is on another net and QN reaches every base pin and at least one new one. SI, SE and "
              f"CLK of a flop must stay on their base nets. Any other state is half-wired and fails, as does an "
              f"input on no net.", "",
              "A spare may be missing from the revision only when the removed list names it"
              + (f" ({args.removed})" if args.removed else ", and none was given") + ". Spare flops are clock "
              "sinks and scan chain elements, so they can never be removed. Tie cells are not counted as spares, "
              "and a tie cell may only be removed once nothing is left on its net. Clusters are placed in bands "
              "by their centres in the base.", ""]
    lines += heading("Used spares", "-")
    lines += table(["cell", "master", "cluster", "connections"], used) if used else ["No spare is used.", ""]
    lines += heading("Removed spares", "-")
    lines += table(["cell", "master", "cluster", "band"], removed) if removed else ["No spare is removed.", ""]
    lines += heading("Left by cluster", "-")
    lines += table(["cluster", "band", "left"] + MASTERS[:-1] + ["used", "removed"],
                   [[f"spare_{number}", band_of(centres[number], bands), sum(counts.values())]
                    + [counts.get(master, 0) for master in MASTERS[:-1]]
                    + [used_by_cluster[number], removed_by_cluster[number]] for number, counts in left.items()]) \
        if left else ["The base has no spare clusters.", ""]
    lines += heading("Left by band", "-")
    lines += table(["band", "clusters", "left"] + MASTERS[:-1] + ["used", "removed"],
                   [[band, clusters_by_band.get(band, 0), sum(bands_left[band].values())]
                    + [bands_left[band].get(master, 0) for master in MASTERS[:-1]]
                    + [used_by_band[band], removed_by_band[band]] for band in band_names])
    lines += heading("Findings", "-")
    lines += listing(problems, "No problems were found.")
    if notes:
        lines += ["Notes, which do not fail the check:", ""] + listing(notes, "")

    remaining = sum(sum(counts.values()) for counts in left.values())
    summary = [f"spare_report: {plural(len(used), 'spare')} used"]
    summary += [f"spare_report: used {row[0]} ({row[1]}, {row[2]}): {row[3]}" for row in used]
    summary.append(f"spare_report: {plural(len(removed), 'spare')} removed"
                   + (f": {shown([row[0] for row in removed])}" if removed else ""))
    summary.append(f"spare_report: {plural(remaining, 'spare')} left in {plural(len(left), 'cluster')}")
    summary.append("spare_report: left by band: " + ", ".join(
        f"{band} {sum(bands_left[band].values())}" for band in band_names))
    return lines, summary, problems


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def shown(names):
    return ", ".join(names[:8]) + (", ..." if len(names) > 8 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed DEF, or the revision's DEF with --base")
    parser.add_argument("--base", help="DEF of the base layout; compares DEF with it and lists the spares used")
    parser.add_argument("--band", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a band of the floorplan in um from the die's lower-left corner, first match first")
    parser.add_argument("--min-clusters", type=int, help="fewest clusters the layout may have")
    parser.add_argument("--max-reach", type=float, help="largest distance in um from a row to a cluster centre")
    parser.add_argument("--min-band-clusters", nargs=2, action="append", default=[], metavar=("NAME", "N"),
                        help="fewest clusters that the band NAME may hold")
    parser.add_argument("--removed", metavar="FILE",
                        help="with --base, the spares that the revision may remove, one name a line")
    parser.add_argument("--lef-dir", help="folder of the cell LEF files, for cell centres and the area share")
    parser.add_argument("--out", help="reStructuredText report to write")
    args = parser.parse_args()

    bands = parse_bands(parser, args.band)
    names = {band[0] for band in bands}
    required = []
    for name, count in args.min_band_clusters:
        if name not in names:
            parser.error(f"--min-band-clusters {name}: no such --band")
        if not count.isdigit():
            parser.error(f"--min-band-clusters {name}: {count} is not a count")
        required.append((name, int(count)))
    args.min_band_clusters = required
    if args.base and (args.min_clusters is not None or args.max_reach is not None or required):
        parser.error("--min-clusters, --max-reach and --min-band-clusters apply to the base mode only")
    if args.removed and not args.base:
        parser.error("--removed applies to the revision mode only")
    if args.min_clusters is None:
        args.min_clusters = 0

    def check():
        sizes, sites = (unit_picture.read_lef_sizes(args.lef_dir) if args.lef_dir else (None, {}))
        if args.base:
            lines, summary, problems = revision_report(args, bands, sizes)
        else:
            lines, summary, problems = base_report(args, bands, sizes, sites)
        text = "\n".join(lines).rstrip() + "\n"
        if args.out:
            try:
                with open(args.out, "w") as handle:
                    handle.write(text)
            except OSError as error:
                raise InputError(f"report {args.out}: {error.strerror}")
        else:
            print(text)
        for line in summary:
            print(line)
        for problem in problems:
            print(f"spare_report: {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"spare_report: {verdict}, " + (plural(len(problems), "problem") if problems else "no problems")
              + (f", report in {args.out}" if args.out else ""))
        return not problems

    run_check("spare_report", check)


if __name__ == "__main__":
    main()
