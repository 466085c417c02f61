#!/usr/bin/env python3
"""Standard-cell area of each unit, and of each unit within named bands, in a placed DEF."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture
from checks_common import InputError


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed, routed or final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the cell and macro LEF files")
    parser.add_argument("--band", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a band of the floorplan in um from the die's lower left corner; a cell counts where "
                             "its centre lies, first band first")
    parser.add_argument("--max-pins", type=int, default=16, help="as for scripts/unit_picture.py")
    args = parser.parse_args()

    try:
        masters, _ = unit_picture.read_lef_sizes(args.lef_dir)
        scale, _, _, components, nets = unit_picture.read_def(args.def_file)
        cells, boxes, _, _ = unit_picture.classify(args.def_file, components, masters, scale)
    except InputError as error:
        print(f"unit_areas: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
    left_over = unit_picture.attribute_by_connection(cells, nets, args.max_pins)
    cells.update((name, unit_picture.NEUTRAL) for name in left_over)

    labels = {index: label for index, (label, _, _) in enumerate(unit_picture.UNITS)}
    labels[unit_picture.NEUTRAL] = unit_picture.NEUTRAL_LABEL
    bands = [(name, *(float(value) * scale for value in box)) for name, *box in args.band]
    area = collections.Counter()
    for name, unit in cells.items():
        x0, y0, x1, y1 = boxes[name]
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        band = next((band[0] for band in bands if band[1] <= centre[0] < band[3] and band[2] <= centre[1] < band[4]),
                    "elsewhere")
        area[(labels[unit], band)] += (x1 - x0) * (y1 - y0) / scale / scale

    names = [band[0] for band in bands] + ["elsewhere"]
    print(f"{'unit':<26}" + "".join(f"{name:>12}" for name in names) + f"{'total':>10}")
    for label in list(labels.values()):
        row = [area[(label, name)] for name in names]
        print(f"{label:<26}" + "".join(f"{value:>12.0f}" for value in row) + f"{sum(row):>10.0f}")
    totals = [sum(area[(label, name)] for label in labels.values()) for name in names]
    print(f"{'all':<26}" + "".join(f"{value:>12.0f}" for value in totals) + f"{sum(totals):>10.0f}")


if __name__ == "__main__":
    main()
