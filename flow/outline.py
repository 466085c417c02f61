#!/usr/bin/env python3
"""Die and core outline of mre: the outline frozen at RTL freeze, and the one the netlist would give."""

import argparse
import glob
import json
import math
import os
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.4
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 2.16

# Core frozen at RTL freeze: 52% of the synthesized netlist with scan flops
# and macros at commit bdbfe14. Later netlists keep it, so that constraint and
# repair changes can't move the floorplan.
FROZEN_CORE = (146.34, 204.93)

# Plain flops and the scan twins that replace them after the floorplan
SCAN_TWINS = {
    r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$": r"SDFHx\1_ASAP7_75t_\2",
    r"^DFFLQNx(\d)_ASAP7_75t_(\w+)$": r"SDFLx\1_ASAP7_75t_\2",
}


def read_sizes(lef_files):
    sizes = {}
    kinds = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "CLASS":
                    kinds[name] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, kinds


def count_cells(netlist):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--mk", required=True, help="make include to write")
    parser.add_argument("--json", required=True, help="figures to write")
    parser.add_argument("--core", type=float, nargs=2, default=FROZEN_CORE, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core in um (default: mre's)")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="starting utilization, a fraction")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="core height over width")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(args.platform, "lef", "fake*.lef"))
    sizes, kinds = read_sizes(lefs)
    counts = count_cells(args.netlist)
    if not counts:
        sys.exit(f"{args.netlist}: no cell instances found")

    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    macros = 0
    flops = 0
    for master, count in counts.items():
        if master not in sizes:
            sys.exit(f"{args.netlist}: no LEF size for {master}")
        if kinds.get(master) == "BLOCK":
            macro_area += sizes[master] * count
            macros += count
            continue
        area = sizes[master]
        for pattern, twin in SCAN_TWINS.items():
            if re.match(pattern, master):
                area = sizes[re.sub(pattern, twin, master)]
                flops += count
        cell_area += sizes[master] * count
        scan_area += area * count

    # Cells counted with scan flops in place of plain ones, and macros, at the
    # starting utilization
    core_area = (scan_area + macro_area) / args.utilization
    derived_width = snap(math.sqrt(core_area / args.aspect), SITE_WIDTH * 10)
    derived_height = snap(derived_width * args.aspect, ROW_HEIGHT)
    width, height = args.core
    die = (0.0, 0.0, width + 2 * MARGIN, height + 2 * MARGIN)
    core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)

    figures = {
        "netlist": args.netlist,
        "cell_area_um2": round(cell_area, 3),
        "cell_area_with_scan_um2": round(scan_area, 3),
        "scan_flops": flops,
        "macro_count": macros,
        "macro_area_um2": round(macro_area, 3),
        "utilization_target": args.utilization,
        "derived_core_um": [round(derived_width, 3), round(derived_height, 3)],
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "core_area_um2": round(width * height, 3),
        "utilization_pct": round(100 * (scan_area + macro_area) / (width * height), 2),
        "die_area": [round(v, 3) for v in die],
        "core_area": [round(v, 3) for v in core],
    }
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    with open(args.mk, "w") as out:
        out.write(f"# From {args.netlist}: {scan_area:.1f} um2 of cells with scan flops, {macro_area:.1f} um2 of macros\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
    print(f"cells {cell_area:.1f} um2, with {flops} scan flops {scan_area:.1f} um2, "
          f"{macros} macros {macro_area:.1f} um2, core {width:.3f} x {height:.3f} um "
          f"({figures['utilization_pct']}%), frozen; this netlist at {100 * args.utilization:g}% would give "
          f"{derived_width:.3f} x {derived_height:.3f} um")


if __name__ == "__main__":
    main()
