#!/usr/bin/env python3
"""Placement picture of a DEF without wiring, standard cells coloured by the unit that owns them."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import PHYSICAL_CELL, InputError, read_text

# Units and their colours, in legend order. Grey stands for the storm unit,
# the APB side and the top with its reset synchronizers, light grey for the
# clock tree, the port buffers and every cell that could not be given a unit.
UNITS = [
    ("request input", "#e6194b", ["u_req_in"]),
    ("resolver", "#4363d8", ["u_resolver"]),
    ("LAG tables", "#9a6324", ["u_lag"]),
    ("expander", "#f58231", ["u_expander"]),
    ("walker", "#3cb44b", ["u_walker"]),
    ("copy router", "#911eb4", ["u_copy_router"]),
    ("quadrant 0", "#42d4f4", ["g_quad[0].u_quadrant"]),
    ("quadrant 1", "#f032e6", ["g_quad[1].u_quadrant"]),
    ("quadrant 2", "#bfef45", ["g_quad[2].u_quadrant"]),
    ("quadrant 3", "#000075", ["g_quad[3].u_quadrant"]),
    ("release", "#ffe119", ["u_release"]),
    ("tables", "#469990", ["u_tables"]),
    ("storm, APB, top", "#808080", ["u_storm", "u_apb", "u_apb_reset", "u_core_reset"]),
]
TOP = len(UNITS) - 1
NEUTRAL = len(UNITS)
NEUTRAL_LABEL, NEUTRAL_COLOUR = "clock tree, ports, other", "#c8c8c8"
MACRO_FILL = "#f2f2f2"
INK = "#000000"
CORE_LINE = "#606060"

# Cells made by synthesis or by repair carry no hierarchy in their names.
# Registers of the top keep their RTL names, and the root clock gates are
# named after the gate instances of the top.
UNNAMED = re.compile(r"^(_\d+_|clockgate\$_\d+|rebuffer\d+|hold\d+|load_slew\d+)$")
TOP_CELL = re.compile(r"^[a-z]\w*(\[\d+\])?\$_[A-Z]|^scan_lockup_\d+$|^(u_\w+_gate|g_quad_gate\[\d+\]\.u_gate)\.u_icg$")

# Short macro names, from the instance names of the floorplan's macro table
MACRO_NAMES = [
    (re.compile(r"u_resolver\.g_flood\[(\d)\]\.u_bank\.u_macro"), "FLOOD {}"),
    (re.compile(r"u_resolver\.g_group\[(\d)\]\.u_bitmap\.u_macro"), "GROUP {} BITMAP"),
    (re.compile(r"u_resolver\.g_group\[(\d)\]\.u_record\.u_macro"), "GROUP {} RECORD"),
    (re.compile(r"u_resolver\.u_isolation\.u_macro"), "ISOLATION"),
    (re.compile(r"u_walker\.u_nodes\.u_macro"), "NODE MEMORY"),
    (re.compile(r"g_quad\[(\d)\]\.u_quadrant\.u_queues\.u_macro"), "QUEUE Q{}"),
]

ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_sizes(lef_dir):
    """Size and class of every macro, and the size of every site, in the LEF files of a folder."""
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {lef_dir}")
    macros, sites = {}, {}
    for path in paths:
        text = read_text(path, "LEF")
        for kind, name, body in re.findall(r"^(MACRO|SITE) (\S+)\s*\n(.*?)^END \2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise InputError(f"LEF {path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            block = re.search(r"^\s*CLASS BLOCK\b", body, re.M) is not None
            if name in macros and macros[name][:2] != (width, height):
                raise InputError(f"LEF {path}: {name} sized {width} x {height}, elsewhere {macros[name][:2]}")
            macros[name] = (width, height, block)
    return macros, sites


def read_def(path):
    """Units, die box, rows, placed components and signal nets of a DEF."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"DEF {path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    die_box = (min(x for x, _ in corners), min(y for _, y in corners),
               max(x for x, _ in corners), max(y for _, y in corners))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        row = ROW.match(line)
        if not row:
            raise InputError(f"DEF {path}: row not read: {line}")
        rows.append((row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(5))))
    if not rows:
        raise InputError(f"DEF {path}: no ROW statements")

    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        placement = PLACEMENT.search(entry)
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF {path}: component entry not read: {' '.join(words[:6])}")
        if not placement:
            raise InputError(f"DEF {path}: component {words[1]} is not placed")
        x, y, orientation = placement.groups()
        components.append((words[1].replace("\\", ""), words[2], int(x), int(y), orientation))
    if len(components) != int(section.group(1)):
        raise InputError(f"DEF {path}: COMPONENTS declares {section.group(1)} entries and holds {len(components)}")

    # Connections of signal nets only: clock nets join every unit
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"DEF {path}: no NETS section")
    entries = re.findall(r"^\s*- \S+(.*?);", section.group(2), re.M | re.S)
    if len(entries) != int(section.group(1)):
        raise InputError(f"DEF {path}: NETS declares {section.group(1)} entries and holds {len(entries)}")
    nets = []
    for entry in entries:
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) != "SIGNAL":
            continue
        connections = CONNECTION.findall(entry.split("+", 1)[0])
        nets.append([(name.replace("\\", ""), pin) for name, pin in connections if name != "PIN"])
    return scale, die_box, rows, components, nets


def unit_of_name(name):
    """Index in UNITS of the unit whose hierarchy prefix the name carries, or None."""
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes):
            return index
    return None


def macro_name(instance):
    for pattern, label in MACRO_NAMES:
        match = pattern.fullmatch(instance)
        if match:
            return label.format(*match.groups())
    raise InputError(f"macro {instance} has no short name")


def attribute_by_connection(cells, nets, max_pins):
    """Gives each cell without a unit the unit it connects to most, spreading out from the named cells.

    A net of n pins adds 1/(n-1) to each pair of its cells. Scan pins are left
    out because the chains are stitched by location across units, and nets of
    more than max_pins pins because resets and enables fan out to every unit."""
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name, pin in net if pin not in ("SI", "SE") and name in cells]
        if len(members) < 2 or len(net) > max_pins:
            continue
        weight = 1.0 / (len(members) - 1)
        for name in members:
            neighbours[name].extend((other, weight) for other in members if other != name)

    open_cells = sorted(name for name, unit in cells.items() if unit is None)
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter()
            for other, weight in neighbours[name]:
                if cells[other] not in (None, NEUTRAL):
                    votes[cells[other]] += weight
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
        if not found:
            break
        cells.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return open_cells


def placed_box(x, y, orientation, size, scale):
    width, height = round(size[0] * scale), round(size[1] * scale)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def draw(out, width, scale, die_box, core_box, groups, macros, note, title="Cells by unit"):
    """Writes the PNG: cells as filled boxes, macros and outlines above them, legend at the right."""
    um = scale
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("units")
    font = db.TextGenerator.default_generator()
    colours = []

    def layer(colour):
        index = layout.layer(len(colours) + 1, 0)
        colours.append((index, colour))
        return top.shapes(index)

    def ring(box, thickness):
        outer = db.Region(db.Box(*box))
        return outer - outer.sized(-thickness)

    def text(shapes, string, x, y, height, turned=False):
        glyphs = font.text(string.upper(), layout.dbu, height / um)
        if turned:
            glyphs.transform(db.Trans(db.Trans.R90))
        span = glyphs.bbox()
        shapes.insert(glyphs.moved(x - span.left, y - span.bottom))

    # Cells, then macros and outlines over them
    swatches = []
    for label, colour, boxes in groups:
        shapes = layer(colour)
        swatches.append((label, shapes))
        for box in boxes:
            shapes.insert(db.Box(*box))
    macro_fill, core_line, ink = layer(MACRO_FILL), layer(CORE_LINE), layer(INK)
    core_line.insert(ring(core_box, um // 5))
    ink.insert(ring(die_box, um // 3))
    for box, name in macros:
        macro_fill.insert(db.Box(*box))
        ink.insert(ring(box, um // 4))
        size = 4.6
        span = font.text(name, layout.dbu, size).bbox()
        size = min(size, size * (box[3] - box[1] - 3 * um) / span.width())
        span = font.text(name, layout.dbu, size).transformed(db.Trans(db.Trans.R90)).bbox()
        text(ink, name, (box[0] + box[2] - span.width()) // 2, (box[1] + box[3] - span.height()) // 2,
             size * um, turned=True)

    # Legend, scale bar and a note at the right of the die
    left = die_box[2] + 6 * um
    swatch, height, pitch = round(4.6 * um), round(4.6 * um), round(8.4 * um)
    y = die_box[3] - 8 * um
    text(ink, title, left, y, round(5.6 * um))
    y -= 3 * um
    for label, shapes in swatches:
        y -= pitch
        shapes.insert(db.Box(left, y, left + swatch, y + swatch))
        text(ink, label, left + swatch + 2 * um, y, height)
    y -= pitch + 2 * um
    macro_fill.insert(db.Box(left, y, left + swatch, y + swatch))
    ink.insert(ring((left, y, left + swatch, y + swatch), um // 4))
    text(ink, "macro", left + swatch + 2 * um, y, height)
    y -= pitch + 4 * um
    ink.insert(db.Box(left, y, left + 20 * um, y + um // 2))
    for end in (left, left + 20 * um - um // 2):
        ink.insert(db.Box(end, y - um, end + um // 2, y + 3 * um // 2))
    text(ink, "20 um", left + 23 * um, y - 3 * um // 2, height)
    y -= 5 * um
    for line in note:
        y -= pitch
        text(ink, line, left, y, round(4 * um))

    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.max_hier()
    for index, colour in colours:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = properties.frame_color = int(colour.lstrip("#"), 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    frame = db.Box(die_box[0] - 3 * um, die_box[1] - 3 * um, top.bbox().right + 3 * um, die_box[3] + 3 * um)
    height_px = round(width * frame.height() / frame.width())
    view.save_image_with_options(out, width, height_px, 0, 2, 0, frame.to_dtype(layout.dbu), False)


def classify(path, components, masters, scale):
    """Cells and their boxes by name, with the unit that the name gives, TOP, NEUTRAL or None."""
    cells, boxes, macros = {}, {}, []
    physical = 0
    for name, master, x, y, orientation in components:
        if master not in masters:
            raise InputError(f"DEF {path}: master {master} of {name} is in no LEF")
        width, height, block = masters[master]
        box = placed_box(x, y, orientation, (width, height), scale)
        if block:
            macros.append((box, macro_name(name)))
            continue
        if PHYSICAL_CELL.match(master):
            physical += 1
            continue
        unit = unit_of_name(name)
        if unit is None and not UNNAMED.match(name):
            if TOP_CELL.search(name):
                unit = TOP
            elif "." in name:
                raise InputError(f"DEF {path}: {name} has a hierarchy prefix of no unit")
            else:
                unit = NEUTRAL
        cells[name] = unit
        boxes[name] = box
    return cells, boxes, macros, physical


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed, routed or final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width of the picture in pixels")
    parser.add_argument("--names-only", action="store_true",
                        help="give a unit only to cells whose names carry one")
    parser.add_argument("--max-pins", type=int, default=16,
                        help="largest net that counts when cells get a unit by connection")
    args = parser.parse_args()

    try:
        masters, sites = read_lef_sizes(args.lef_dir)
        scale, die_box, rows, components, nets = read_def(args.def_file)
        row_boxes = []
        for site, x, y, count, step in rows:
            if site not in sites:
                raise InputError(f"DEF {args.def_file}: row site {site} is in no LEF")
            row_boxes.append((x, y, x + count * step, y + round(sites[site][1] * scale)))
        core_box = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                    max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
        cells, boxes, macros, physical = classify(args.def_file, components, masters, scale)
    except InputError as error:
        print(f"unit_picture: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    # Units by name, then by connection
    by_name = collections.Counter(unit for unit in cells.values() if unit is not None)
    missing = [prefix for index, (_, _, prefixes) in enumerate(UNITS) for prefix in prefixes
               if not any(unit == index and (name == prefix or name.startswith(prefix + "."))
                          for name, unit in cells.items())]
    unnamed = len(cells) - sum(by_name.values())
    if args.names_only:
        left_over = [name for name, unit in cells.items() if unit is None]
    else:
        left_over = attribute_by_connection(cells, nets, args.max_pins)
    cells.update((name, NEUTRAL) for name in left_over)
    total = collections.Counter(cells.values())

    # Counts by colour
    print(f"{'colour':<26} {'by name':>8} {'by nets':>8} {'cells':>8}")
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:<26} {by_name[index]:>8} {total[index] - by_name[index]:>8} {total[index]:>8}")
    print(f"{NEUTRAL_LABEL:<26} {by_name[NEUTRAL]:>8} {'-':>8} {total[NEUTRAL]:>8}")
    print(f"{'all':<26} {sum(by_name.values()):>8} {unnamed - len(left_over):>8} {len(cells):>8}")
    print(f"{unnamed} cells have no unit in their names: {unnamed - len(left_over)} got one by connection "
          f"and {len(left_over)} are drawn as {NEUTRAL_LABEL}")
    print(f"{len(macros)} macros outlined, {physical} taps, fill and decap cells left out")
    if missing:
        print(f"unit_picture: FAIL, unit prefix matches no cell: {', '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    groups = [(label, colour, [boxes[name] for name, unit in cells.items() if unit == index])
              for index, (label, colour, _) in enumerate(UNITS)]
    groups.append((NEUTRAL_LABEL, NEUTRAL_COLOUR, [boxes[name] for name, unit in cells.items() if unit == NEUTRAL]))
    note = ["Unit from cell names,", "or else from nets"] if not args.names_only else ["Unit from cell names"]
    if os.path.exists(args.out):
        os.remove(args.out)
    draw(args.out, args.width, scale, die_box, core_box, groups, macros, note)
    if not os.path.isfile(args.out):
        print(f"unit_picture: FAIL, no picture written to {args.out}", file=sys.stderr)
        sys.exit(2)
    print(f"unit_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
