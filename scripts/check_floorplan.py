#!/usr/bin/env python3
"""Holds a placed mre DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

MACRO_ORIENTATIONS = {"N", "FN", "S", "FS"}
UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 1.4
ASPECT_TOLERANCE = 0.01
MIN_ROW_UM = 14.0
SIGNAL_TOP_LAYER = 7
PIN_LAYERS = {"M4", "M5"}
CHAIN_SPREAD = 0.01

# Pin sides from the floorplan table, first match wins
PIN_SIDES = [
    ("req_*", "west"), ("pol_*", "west"),
    ("eg*_", "east"),
    ("rel_*", "north"), ("apb_*", "north"), ("clk", "north"), ("rst_n", "north"),
    ("scan_*", "south"),
]
# Floorplan revision B moves egress link 3 to the south edge, under quadrant 3.
PIN_SIDES_REVB = [("eg3_", "south")] + PIN_SIDES


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror}")


def read_lef_sizes(platform):
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise InputError(f"no LEF files under {platform}/lef")
    sizes, blocks = {}, set()
    for path in files:
        name = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes, blocks


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"path": path, "die": [int(v) / scale for v in die.groups()], "rows": [], "components": {}, "pins": {}}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    body = section(text, "PINS")
    for entry in body.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = {
            "special": "+ SPECIAL" in rest,
            "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    if not design["components"] or not design["rows"]:
        raise InputError(f"DEF {path}: no components or rows")
    return design


def core_of(design):
    left = min(x for x, _, _ in design["rows"])
    bottom = min(y for _, y, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    top = max(y for _, y, _ in design["rows"]) + 0.27
    return left, bottom, right, top


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def check_macros(report, design, sizes, blocks, halo):
    macros = {name: c for name, c in design["components"].items() if c["master"] in blocks}
    report.check("macro count", len(macros) == 14, f"{len(macros)} macros")
    turned = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in MACRO_ORIENTATIONS]
    report.check("macro orientation", not turned, "N, FN, S, FS only" if not turned else ", ".join(turned))
    left, bottom, right, top = core_of(design)
    boxes = {name: box_of(c, sizes) for name, c in macros.items() if c["placed"]}
    unplaced = sorted(set(macros) - set(boxes))
    report.check("macros placed", not unplaced, ", ".join(unplaced) or "all fixed")
    outside = [name for name, b in boxes.items()
               if b[0] < left - 1e-6 or b[1] < bottom - 1e-6 or b[2] > right + 1e-6 or b[3] > top + 1e-6]
    report.check("macros inside the core", not outside, ", ".join(outside) or f"core {left:.2f} {bottom:.2f} {right:.2f} {top:.2f}")
    off_grid = [name for name, b in boxes.items()
                if abs((b[0] - left) / 0.054 - round((b[0] - left) / 0.054)) > 1e-3
                or abs((b[1] - bottom) / 0.27 - round((b[1] - bottom) / 0.27)) > 1e-3]
    report.check("macros on the placement grid", not off_grid, ", ".join(off_grid) or "sites of 0.054 um, rows of 0.27 um")
    names = sorted(boxes)
    clashes = [f"{a} / {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check("macros apart", not clashes, ", ".join(clashes[:5]) or "no overlap")
    cells = [(name, box_of(c, sizes)) for name, c in design["components"].items()
             if c["placed"] and c["master"] not in blocks and c["master"] in sizes]
    intruders = []
    for macro, b in boxes.items():
        keepout = (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
        intruders += [f"{name} in the keep-out of {macro}" for name, cell in cells if overlaps(cell, keepout)]
    report.check("macro keep-outs", not intruders, ", ".join(intruders[:5]) or f"no cell within {halo} um")
    return macros


def check_rows(report, design):
    short = [f"{x:.2f},{y:.2f} {width:.2f} um" for x, y, width in design["rows"] if width < MIN_ROW_UM - 1e-6]
    report.check("row lengths", not short, ", ".join(short[:5]) or f"every row at least {MIN_ROW_UM:g} um")


def check_die(report, design, limit):
    west, south, east, north = design["die"]
    area = (east - west) * (north - south)
    report.check("die area", area <= limit + 1e-6, f"{east - west:.2f} x {north - south:.2f} um, {area:.0f} um2 (at most {limit:g})")


def check_utilization(report, floorplan, sizes, blocks, outline, target, tolerance, aspect, aspect_tolerance):
    left, bottom, right, top = core_of(floorplan)
    core = (right - left) * (top - bottom)
    total = 0.0
    for component in floorplan["components"].values():
        master = component["master"]
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = sizes[master]
        total += width * height
    percent = 100 * total / core
    report.check("utilization at the floorplan", abs(percent - target) <= tolerance,
                 f"{percent:.1f}% of {core:.0f} um2 (target {target:g} +- {tolerance:g})")
    if outline:
        ratio = (top - bottom) / (right - left)
        report.check("outline", abs(ratio - aspect) < aspect_tolerance, f"core {right - left:.2f} x {top - bottom:.2f} um, height/width {ratio:.3f}")


def check_pins(report, design, revision_b=False):
    west, bottom, east, top = design["die"]
    sides = {}
    wrong, no_side, layers = [], [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            no_side.append(name)
            continue
        distances = {"west": pin["x"] - west, "east": east - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
        side = min(distances, key=distances.get)
        sides[name] = side
        wanted = next((want for pattern, want in (PIN_SIDES_REVB if revision_b else PIN_SIDES) if fnmatch.fnmatch(name, pattern) or fnmatch.fnmatch(name, pattern + "*")), None)
        if wanted is None:
            no_side.append(name)
        elif wanted != side:
            wrong.append(f"{name} {side}")
        if not set(pin["layers"]) <= PIN_LAYERS:
            layers.append(f"{name} {pin['layers']}")
    report.check("pin sides", not wrong and not no_side, ", ".join((wrong + no_side)[:8]) or f"{len(sides)} pins on their edges")
    report.check("pin layers", not layers, ", ".join(layers[:5]) or "M4 and M5")
    if "clk" in design["pins"] and design["pins"]["clk"]["x"] is not None:
        offset = abs(design["pins"]["clk"]["x"] - (west + east) / 2)
        report.check("clock pin", offset < 0.02 * (east - west), f"{offset:.2f} um from the middle of the north edge")
    egress3 = [p["y"] for n, p in design["pins"].items() if n.startswith("eg3_") and p["y"] is not None]
    if egress3 and not revision_b:
        report.check("egress 3 pins", max(egress3) < bottom + 0.25 * (top - bottom),
                     f"up to {max(egress3):.1f} um, in the south quarter of the east edge")
    egress3 = [p["x"] for n, p in design["pins"].items() if n.startswith("eg3_") and p["x"] is not None]
    if egress3 and revision_b:
        report.check("egress 3 pins", min(egress3) > east - 0.25 * (east - west),
                     f"from {min(egress3):.1f} um, in the east quarter of the south edge")


def check_layers(report, design, config):
    text = read_text(config, "flow settings")
    settings = dict(re.findall(r"^export (\w+) = (.*)$", text, re.M))
    top = settings.get("MAX_ROUTING_LAYER", "")
    number = int(top[1:]) if re.fullmatch(r"M\d+", top) else 99
    report.check("routing layers", number <= SIGNAL_TOP_LAYER, f"signals from {settings.get('MIN_ROUTING_LAYER', '?')} to {top or '?'}")
    high = sorted(layer for layer in design["signal_layers"] if int(layer[1:]) > SIGNAL_TOP_LAYER)
    report.check("signal wiring", not high, ", ".join(high) or "nothing above M7")
    supply_pins = {layer for p in design["pins"].values() if p["special"] for layer in p["layers"]}
    report.check("supply pins", supply_pins == {"M8", "M9"}, ", ".join(sorted(supply_pins)) or "none")


def check_chains(report, design, path):
    try:
        chains = json.loads(read_text(path, "chain description"))["chains"]
    except (ValueError, KeyError) as error:
        raise InputError(f"chain description {path}: {error}")
    lengths = [chain["flops"] for chain in chains]
    report.check("chain count", len(chains) == 8, f"{len(chains)} chains")
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1
    report.check("chain lengths", spread <= CHAIN_SPREAD, f"{min(lengths)} to {max(lengths)} flops")
    # Chain names are the database's, with brackets escaped
    listed = [cell["name"].replace("\\", "") for chain in chains for cell in chain["cells"]]
    missing = [name for name in listed if name not in design["components"]]
    report.check("chain cells placed", not missing, ", ".join(missing[:5]) or f"{len(listed)} cells")
    scan = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    unchained = sorted(scan - set(listed))
    report.check("scan flops in chains", not unchained, ", ".join(unchained[:5]) or f"{len(scan)} scan flops")
    apb = [chain["index"] for chain in chains if any(cell["clock"] == "apb_clk" for cell in chain["cells"])]
    ok = len(apb) == 1
    if ok:
        cells = next(chain for chain in chains if chain["index"] == apb[0])["cells"]
        first = next(i for i, cell in enumerate(cells) if cell["clock"] == "apb_clk")
        ok = cells[first - 1]["kind"] == "lockup" and all(cell["clock"] == "apb_clk" for cell in cells[first:])
    report.check("APB flops", ok, f"at the end of chain {apb[0] if apb else '-'} behind a lockup latch")
    ends = [chain["cells"][-1]["name"].replace("\\", "") for chain in chains if chain["cells"]]
    plain = [name for name in ends if not design["components"].get(name, {}).get("master", "").startswith("SDF")]
    report.check("chain ends", not plain, ", ".join(plain) or "every chain ends on a scan flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--outline", help="outline figures of the flow")
    parser.add_argument("--config", help="the flow's settings (config.mk)")
    parser.add_argument("--chains", help="scan chain description")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--halo", type=float, default=2.0, help="macro keep-out in um")
    parser.add_argument("--revision-b", action="store_true", help="pin sides of floorplan revision B")

    # Figures of the level, mre's by default
    parser.add_argument("--utilization", type=float, default=UTILIZATION_TARGET, metavar="PCT",
                        help="starting utilization of the floorplan in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE, metavar="PCT")
    parser.add_argument("--aspect", type=float, default=ASPECT_TARGET, metavar="RATIO", help="core height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=ASPECT_TOLERANCE, metavar="RATIO")
    parser.add_argument("--max-die-area", type=float, metavar="UM2", help="largest die the level may take")
    args = parser.parse_args()

    # Exit 1 when a check fails and 2 when an input can't be read
    report = Report()
    try:
        sizes, blocks = read_lef_sizes(args.platform)
        design = read_def(args.def_file)
        check_macros(report, design, sizes, blocks, args.halo)
        check_rows(report, design)
        if args.max_die_area is not None:
            check_die(report, design, args.max_die_area)
        check_pins(report, design, args.revision_b)
        if args.floorplan_def:
            outline = json.loads(read_text(args.outline, "outline")) if args.outline else None
            check_utilization(report, read_def(args.floorplan_def), sizes, blocks, outline, args.utilization,
                              args.utilization_tolerance, args.aspect, args.aspect_tolerance)
        if args.config:
            check_layers(report, design, args.config)
        if args.chains:
            check_chains(report, design, args.chains)
    except InputError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2
    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
